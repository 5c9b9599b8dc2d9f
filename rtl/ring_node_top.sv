// Top ring node
module ring_node_top (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_in_valid,
  input logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input logic clk,
  input logic rst_n,
  input logic core_rst_n,
  input logic scan_en,
  input logic [31:0] lock_state
);

  localparam logic [3:0] NODE_TOP = 4'd8;

  localparam logic [7:0] INDEX_ID = 8'd0;
  localparam logic [7:0] INDEX_SNAPSHOT = 8'd3;
  localparam logic [7:0] INDEX_LOCK_STATE = 8'd9;

  logic [7:0] index;
  logic [31:0] read_word;
  logic read_ok;
  logic write_ok;
  logic write_ready;
  logic write_start;
  logic busy;
  logic done;
  logic core_ready;
  logic core_strobe;
  logic hold_enable;
  logic hold_clk;
  logic [31:0] holding;
  logic capture_clk;
  logic [31:0] captured;

  // Pass frames and answer in place
  // Only SNAPSHOT is writable here, so the write data is left open and its flops are removed by synthesis.
  /* verilator lint_off PINCONNECTEMPTY */
  ring_frame u_frame (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node(NODE_TOP),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .index(index),
    .read_word(read_word),
    .read_ok(read_ok),
    .write_ok(write_ok),
    .write_ready(write_ready),
    .write_start(write_start),
    .write_data()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Select the read word
  always_comb begin
    read_ok = 1'b1;
    case (index)
      INDEX_ID: read_word = 32'h58420100;
      INDEX_LOCK_STATE: read_word = holding;
      default: begin
        read_word = 32'h0;
        read_ok = 1'b0;
      end
    endcase
  end

  assign write_ok = index == INDEX_SNAPSHOT;
  assign write_ready = core_ready && !busy;

  // Hand the snapshot to the core clock
  ring_handshake u_handshake (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(write_start),
    .busy(busy),
    .done(done),
    .core_ready(core_ready),
    .core_clk(clk),
    .core_rst_n(rst_n),
    .core_rst_n_in(core_rst_n),
    .core_strobe(core_strobe)
  );

  // Capture the lock state
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(core_strobe),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= lock_state;
  end

  // Load the holding register
  assign hold_enable = !ring_rst_n || done;

  clock_gate u_hold_gate (
    .clk(ring_clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!ring_rst_n) begin
      holding <= 32'h0;
    end else begin
      holding <= captured;
    end
  end

endmodule
