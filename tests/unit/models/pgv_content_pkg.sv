// Content and checksum models for unit testbenches

package pgv_content_pkg;

  function automatic logic [31:0] content_word(input logic [63:0] seed, input logic [29:0] index);
    int          rotation [6];
    logic [31:0] word;
    rotation = '{7, 13, 19, 5, 11, 23};
    word = {2'b00, index};
    for (int round = 0; round < 6; round++) begin
      word = word ^ ((round % 2 == 1) ? seed[63:32] : seed[31:0]);
      word = word + ((word << rotation[round]) | (word >> (32 - rotation[round])));
    end
    return word;
  endfunction

  function automatic logic [7:0] content_byte(input logic [63:0] seed, input logic [31:0] sequence_number);
    logic [31:0] word;
    word = content_word(seed, sequence_number[31:2]);
    return word[8*sequence_number[1:0] +: 8];
  endfunction

  // Ones' complement sum of a byte stream, first byte of each pair high
  function automatic logic [15:0] stream_checksum(input logic [7:0] bytes [$]);
    logic [31:0] total;
    total = 0;
    for (int index = 0; index < bytes.size(); index += 2) begin
      logic [7:0] low;
      low = (index + 1 < bytes.size()) ? bytes[index+1] : 8'h00;
      total = total + {16'h0000, bytes[index], low};
    end
    while (total[31:16] != 0) begin
      total = {16'h0000, total[15:0]} + {16'h0000, total[31:16]};
    end
    return total[15:0];
  endfunction

endpackage
