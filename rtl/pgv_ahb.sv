// AHB-Lite register slave

module pgv_ahb (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         request_valid,
  output logic [1:0]   request_op,
  output logic [1:0]   request_port,
  output logic [7:0]   request_conn,
  output logic [63:0]  request_data,
  input  logic         request_done,
  input  logic         request_error,
  input  logic [127:0] response_data,
  input  logic         core_ready,
  input  logic         busy
);

  localparam logic [31:0] ID_VALUE = 32'h5047_5631;
  localparam logic [1:0]  OP_SEED = 2'd0;
  localparam logic [1:0]  OP_WINDOW = 2'd1;
  localparam logic [1:0]  OP_READ = 2'd2;
  localparam logic [1:0]  OP_READ_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SEED_LOW,
    PHASE_CORE,
    PHASE_ERROR,
    PHASE_ERROR_END
  } phase_t;

  phase_t       phase;
  logic         transfer;
  logic         seed_low_write;
  logic         seed_high_write;
  logic         window_write;
  logic         counter_read;
  logic         id_read;
  logic         status_read;
  logic         seed_low_read;
  logic         holding_read;
  logic         clear_read;
  logic         clear_holding_read;
  logic         needs_core;
  logic         legal;
  logic         is_seed;
  logic         is_window;
  logic         is_counter;
  logic         is_clear;
  logic         is_seed_low;
  logic [31:0]  seed_low;
  logic [31:0]  read_value;
  logic         holding_load;
  logic         holding_clk;
  logic [127:0] holding;
  logic         clear_holding_load;
  logic         clear_holding_clk;
  logic [127:0] clear_holding;
  logic [1:0]   access_op;
  logic [1:0]   access_port;
  logic [7:0]   access_conn;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign is_seed_low = (ahb_haddr[15:2] == 14'h0004);
  assign is_seed = (ahb_haddr[15:13] == 3'b001);
  assign is_window = (ahb_haddr[15:12] == 4'b0100);
  assign is_counter = (ahb_haddr[15:14] == 2'b10);
  assign is_clear = (ahb_haddr[15:14] == 2'b11);

  assign seed_low_write = ahb_hwrite & (is_seed_low | (is_seed & ~ahb_haddr[2]));
  assign seed_high_write = ahb_hwrite & is_seed & ahb_haddr[2];
  assign window_write = ahb_hwrite & is_window;
  assign counter_read = ~ahb_hwrite & is_counter & (ahb_haddr[3:2] == 2'd0);
  assign id_read = ~ahb_hwrite & (ahb_haddr[15:2] == 14'h0000);
  assign status_read = ~ahb_hwrite & (ahb_haddr[15:2] == 14'h0001);
  assign seed_low_read = ~ahb_hwrite & is_seed_low;
  assign holding_read = ~ahb_hwrite & is_counter & (ahb_haddr[3:2] != 2'd0);
  assign clear_read = ~ahb_hwrite & is_clear & (ahb_haddr[3:2] == 2'd0);
  assign clear_holding_read = ~ahb_hwrite & is_clear & (ahb_haddr[3:2] != 2'd0);

  assign needs_core = seed_high_write | window_write | counter_read | clear_read;
  assign legal = (ahb_hsize == 3'd2)
               & (ahb_haddr[1:0] == 2'd0)
               & (seed_low_write | seed_high_write | window_write | counter_read
                  | id_read | status_read | seed_low_read | holding_read
                  | clear_read | clear_holding_read)
               & (~needs_core | core_ready);

  always_comb begin
    access_op = OP_READ;
    access_port = ahb_haddr[13:12];
    access_conn = ahb_haddr[11:4];
    if (is_seed) begin
      access_op = OP_SEED;
      access_port = ahb_haddr[12:11];
      access_conn = ahb_haddr[10:3];
    end else if (is_window) begin
      access_op = OP_WINDOW;
      access_port = ahb_haddr[11:10];
      access_conn = ahb_haddr[9:2];
    end else if (is_clear) begin
      access_op = OP_READ_CLEAR;
    end
  end

  always_comb begin
    read_value = 32'h0000_0000;
    if (id_read) begin
      read_value = ID_VALUE;
    end
    if (status_read) begin
      read_value = {30'h0, busy, core_ready};
    end
    // Take a SEED_LOW write still in its data phase
    if (seed_low_read) begin
      if (phase == PHASE_SEED_LOW) begin
        read_value = ahb_hwdata;
      end else begin
        read_value = seed_low;
      end
    end
    if (holding_read) begin
      read_value = holding[32*ahb_haddr[3:2] +: 32];
    end
    if (clear_holding_read) begin
      read_value = clear_holding[32*ahb_haddr[3:2] +: 32];
    end
  end

  // Transfer phases
  // Drive HREADYOUT low in reset, against the AHB-Lite rule, so that a master offering a transfer between the pin's
  // release and the end of the synchronized reset holds its address phase until the slave can take it. After a bus
  // reset the interconnect selects its default slave, so only a master that has selected this slave sees the level.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'h0000_0000;
    end else begin
      case (phase)
        PHASE_CORE: begin
          if (request_error) begin
            phase <= PHASE_ERROR;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= 32'h0000_0000;
          end else if (request_done) begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            if (request_op[1]) begin
              ahb_hrdata <= response_data[31:0];
            end
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_ERROR_END;
          ahb_hreadyout <= 1'b1;
          ahb_hrdata <= 32'h0000_0000;
        end
        default: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;

          // Read data does not wait for the checks; an ERROR clears it before its last cycle
          if (transfer) begin
            ahb_hrdata <= read_value;
          end else begin
            ahb_hrdata <= 32'h0000_0000;
          end

          if (transfer) begin
            if (!legal) begin
              phase <= PHASE_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (needs_core) begin
              phase <= PHASE_CORE;
              ahb_hreadyout <= 1'b0;
            end else if (seed_low_write) begin
              phase <= PHASE_SEED_LOW;
            end
          end
        end
      endcase
    end
  end

  // Core request, raised for the whole data phase of a core access
  always_ff @(posedge fabric_clk) begin
    if (transfer & (phase != PHASE_CORE) & (phase != PHASE_ERROR)) begin
      request_op <= access_op;
      request_port <= access_port;
      request_conn <= access_conn;
    end
  end

  assign request_valid = (phase == PHASE_CORE);
  always_comb begin
    if (request_op == OP_SEED) begin
      request_data = {ahb_hwdata, seed_low};
    end else begin
      request_data = {32'h0000_0000, ahb_hwdata};
    end
  end

  // SEED_LOW, written at the end of the data phase
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      seed_low <= 32'h0000_0000;
    end else if (phase == PHASE_SEED_LOW) begin
      seed_low <= ahb_hwdata;
    end
  end

  // Counter holding register
  assign holding_load = (phase == PHASE_CORE) & request_done & ~request_error & (request_op == OP_READ);

  pgv_clock_gate u_holding_gate (
    .clk        (fabric_clk),
    .enable     (holding_load),
    .force_open (~fabric_rst_n),
    .scan_en    (scan_en),
    .gclk       (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!fabric_rst_n) begin
      holding <= 128'h0;
    end else begin
      holding <= response_data;
    end
  end

  // Read-and-clear holding register, apart from the STATS one
  assign clear_holding_load = (phase == PHASE_CORE) & request_done & ~request_error & (request_op == OP_READ_CLEAR);

  pgv_clock_gate u_clear_holding_gate (
    .clk        (fabric_clk),
    .enable     (clear_holding_load),
    .force_open (~fabric_rst_n),
    .scan_en    (scan_en),
    .gclk       (clear_holding_clk)
  );

  always_ff @(posedge clear_holding_clk) begin
    if (!fabric_rst_n) begin
      clear_holding <= 128'h0;
    end else begin
      clear_holding <= response_data;
    end
  end

endmodule
