// Ecru-PGV testbench package

package pgv_tb_pkg;

  localparam int PORTS = 4;
  localparam int CONNS = 256;
  localparam int ROTATIONS [6] = '{7, 13, 19, 5, 11, 23};
  localparam logic [31:0] REACH = 32'h00ff_ffff;

  // Window state with every range end held as a full sequence number
  typedef struct packed {
    logic [31:0] inorder_edge;
    logic [31:0] start1;
    logic [31:0] end1;
    logic [31:0] start2;
    logic [31:0] end2;
  } window_t;

  typedef struct packed {
    window_t     state;
    logic [15:0] new_bytes;
    logic [15:0] retx_bytes;
    logic        not_recorded;
  } window_result_t;

  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] new_bytes;
    logic [15:0] retx_bytes;
    logic [2:0]  status;
    logic        mismatch;
    logic [15:0] offset;
    logic [15:0] csum;
  } verdict_t;

  // Content function

  function automatic logic [31:0] rotate_left(logic [31:0] word, int amount);
    return (word << amount) | (word >> (32 - amount));
  endfunction

  function automatic logic [31:0] content_word(logic [63:0] seed, logic [31:0] index);
    logic [31:0] word;
    word = {2'b00, index[29:0]};
    for (int round = 0; round < 6; round++) begin
      word = word ^ ((round % 2 == 1) ? seed[63:32] : seed[31:0]);
      word = word + rotate_left(word, ROTATIONS[round]);
    end
    return word;
  endfunction

  function automatic logic [7:0] content_byte(logic [63:0] seed, logic [31:0] seq_number);
    logic [31:0] word;
    word = content_word(seed, {2'b00, seq_number[31:2]});
    return word[8 * seq_number[1:0] +: 8];
  endfunction

  // Checksum

  function automatic logic [15:0] checksum_fold(logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] checksum_bytes(logic [7:0] bytes [$]);
    logic [31:0] sum;
    sum = 0;
    for (int index = 0; index < bytes.size(); index++) begin
      if (index % 2 == 0) sum += {16'h0, bytes[index], 8'h00};
      else sum += {24'h0, bytes[index]};
      if (sum[31]) sum = {16'h0, checksum_fold(sum)};
    end
    return checksum_fold(sum);
  endfunction

  function automatic logic [15:0] content_checksum(logic [63:0] seed, logic [31:0] seq, int len);
    logic [7:0] bytes [$];
    for (int offset = 0; offset < len; offset++) bytes.push_back(content_byte(seed, seq + offset));
    return checksum_bytes(bytes);
  endfunction

  // Modular sequence order

  function automatic bit seq_before(logic [31:0] x, logic [31:0] y);
    logic [31:0] difference;
    difference = x - y;
    return difference[31];
  endfunction

  function automatic bit seq_not_after(logic [31:0] x, logic [31:0] y);
    return !seq_before(y, x);
  endfunction

  function automatic logic [31:0] seq_min(logic [31:0] x, logic [31:0] y);
    return seq_before(x, y) ? x : y;
  endfunction

  function automatic logic [31:0] seq_max(logic [31:0] x, logic [31:0] y);
    return seq_before(x, y) ? y : x;
  endfunction

  // Window tracker

  function automatic logic [15:0] range_overlap(logic [31:0] s, logic [31:0] e, logic [31:0] a, logic [31:0] b);
    logic [31:0] length;
    if (a == b || !seq_before(s, b) || !seq_before(a, e)) return 16'h0;
    length = seq_min(e, b) - seq_max(s, a);
    return length[15:0];
  endfunction

  function automatic window_t window_empty(logic [31:0] inorder_edge);
    window_t state;
    state = '0;
    state.inorder_edge = inorder_edge;
    return state;
  endfunction

  function automatic window_result_t window_apply(window_t state, logic [31:0] s, logic [15:0] len);
    window_result_t result;
    logic [31:0] e;
    logic [31:0] edge_now;
    logic [31:0] behind;
    logic [15:0] retx;
    bit has1, has2, touch1, touch2;

    e = s + {16'h0, len};
    edge_now = state.inorder_edge;
    has1 = state.start1 != state.end1;
    has2 = state.start2 != state.end2;

    // Classify against the state before the segment
    if (!seq_before(s, edge_now)) behind = 0;
    else if (seq_before(e, edge_now) || e == edge_now) behind = {16'h0, len};
    else behind = edge_now - s;
    retx = behind[15:0] + range_overlap(s, e, state.start1, state.end1) + range_overlap(s, e, state.start2, state.end2);
    result.retx_bytes = retx;
    result.new_bytes = len - retx;
    result.not_recorded = 0;
    result.state = state;
    if (len == 0) return result;

    // Update
    if (seq_not_after(s, edge_now) && seq_before(edge_now, e)) begin
      if (has2 && seq_not_after(state.start2, e)) begin
        result.state = window_empty(seq_max(e, state.end2));
      end else if (has1 && seq_not_after(state.start1, e)) begin
        result.state = window_empty(seq_max(e, state.end1));
        result.state.start1 = state.start2;
        result.state.end1 = state.end2;
      end else begin
        result.state.inorder_edge = e;
      end
    end else if (seq_before(edge_now, s)) begin
      if (seq_before(edge_now + REACH, e)) begin
        result.not_recorded = 1;
      end else begin
        touch1 = has1 && seq_not_after(s, state.end1) && seq_not_after(state.start1, e);
        touch2 = has2 && seq_not_after(s, state.end2) && seq_not_after(state.start2, e);
        if (touch1 && touch2) begin
          result.state.start1 = seq_min(s, state.start1);
          result.state.end1 = seq_max(e, state.end2);
          result.state.start2 = 0;
          result.state.end2 = 0;
        end else if (touch1) begin
          result.state.start1 = seq_min(s, state.start1);
          result.state.end1 = seq_max(e, state.end1);
        end else if (touch2) begin
          result.state.start2 = seq_min(s, state.start2);
          result.state.end2 = seq_max(e, state.end2);
        end else if (!has1) begin
          result.state.start1 = s;
          result.state.end1 = e;
        end else if (seq_before(e, state.start1)) begin
          result.not_recorded = has2;
          result.state.start2 = state.start1;
          result.state.end2 = state.end1;
          result.state.start1 = s;
          result.state.end1 = e;
        end else if (!has2) begin
          result.state.start2 = s;
          result.state.end2 = e;
        end else if (seq_before(e, state.start2)) begin
          result.not_recorded = 1;
          result.state.start2 = s;
          result.state.end2 = e;
        end else begin
          result.not_recorded = 1;
        end
      end
    end
    return result;
  endfunction

  function automatic string window_text(window_t state);
    return $sformatf("E=%08h R1=[%08h,%08h) R2=[%08h,%08h)", state.inorder_edge, state.start1, state.end1, state.start2, state.end2);
  endfunction

  // Beats of a stream-aligned TX descriptor and of a packed RX segment

  function automatic int tx_beats(logic [31:0] seq, int len);
    int total;
    total = (int'(seq[3:0]) + len + 15) / 16;
    return total < 1 ? 1 : total;
  endfunction

  function automatic int rx_beats(int len);
    return len == 0 ? 1 : (len + 15) / 16;
  endfunction

  // Random numbers, one stream per user so that runs repeat in any simulator

  class Random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function logic [63:0] next64();
      logic [31:0] high;
      high = next();
      return {high, next()};
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      logic [31:0] span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Segments seen at the RX port, as the front end must parse them

  class RxSegment;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [7:0]  bytes [$];
    int          beats;
    bit          rx_error;
    bit          length_error;
    longint      first_edge;
    longint      last_edge;
    longint      first_ps;
    longint      last_ps;
  endclass

  // TX descriptors taken by the port

  class TxDescriptor;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    longint      accept_edge;
    longint      accept_ps;
    int          beats;
    int          beat_index;
    logic [63:0] seeds [$];
    bit          alive [$];
    logic [15:0] sums [$];
  endclass

  // One AHB-Lite transfer of the bench's master

  class AhbTransfer;
    logic [15:0] address;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    longint      address_ps;
    longint      address_edge;
    longint      done_ps;
    longint      done_edge;

    function new(logic [15:0] address, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
      this.address = address;
      this.write = write;
      this.wdata = wdata;
      this.size = size;
      this.trans = trans;
    endfunction
  endclass

endpackage
