// Partition ring node
module ring_node (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_in_valid,
  input logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input logic [2:0] port_id,
  input logic clk,
  input logic rst_n,
  input logic core_rst_n,
  input logic scan_en,
  input logic ev_rx_commit,
  input logic ev_rx_drop,
  input logic ev_tx_segment,
  input logic ev_abort,
  input logic port_enabled,
  input logic lock_held,
  input logic link_up,
  input logic lanes_aligned,
  output logic [6:0] cfg_partial_words,
  output logic [15:0] cfg_lock_timeout
);

  localparam logic [7:0] INDEX_ID = 8'd0;
  localparam logic [7:0] INDEX_PARTIAL_WORDS = 8'd1;
  localparam logic [7:0] INDEX_LOCK_TIMEOUT = 8'd2;
  localparam logic [7:0] INDEX_SNAPSHOT = 8'd3;
  localparam logic [7:0] INDEX_RX_SEGMENTS = 8'd4;
  localparam logic [7:0] INDEX_RX_DROPS = 8'd5;
  localparam logic [7:0] INDEX_TX_SEGMENTS = 8'd6;
  localparam logic [7:0] INDEX_ABORTS = 8'd7;
  localparam logic [7:0] INDEX_STATUS = 8'd8;

  typedef struct packed {
    logic [6:0] partial_words;
    logic [15:0] lock_timeout;
    logic [31:0] rx_segments;
    logic [31:0] rx_drops;
    logic [31:0] tx_segments;
    logic [31:0] aborts;
    logic [3:0] status;
  } snapshot_t;

  logic [7:0] index;
  logic [31:0] read_word;
  logic read_ok;
  logic write_ok;
  logic write_ready;
  logic write_start;
  // The writable registers are at most 16 bits wide, so the upper write bytes are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic busy;
  logic done;
  logic core_ready;
  logic core_strobe;
  logic [1:0] held_index;
  logic [15:0] held_data;
  logic hold_enable;
  logic hold_clk;
  snapshot_t holding;
  logic capture_enable;
  logic capture_clk;
  snapshot_t captured;
  logic [3:0] events;
  logic [31:0] rx_segments;
  logic [31:0] rx_drops;
  logic [31:0] tx_segments;
  logic [31:0] aborts;
  logic [15:0] count_low [4];
  logic [15:0] count_high [4];
  logic low_full [4];

  // Pass frames and answer in place
  ring_frame u_frame (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node({1'b0, port_id}),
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
    .write_data(write_data)
  );

  // Select the read word
  always_comb begin
    read_ok = 1'b1;
    case (index)
      INDEX_ID: read_word = {16'h5842, 13'h0, port_id};
      INDEX_PARTIAL_WORDS: read_word = {25'h0, holding.partial_words};
      INDEX_LOCK_TIMEOUT: read_word = {16'h0, holding.lock_timeout};
      INDEX_RX_SEGMENTS: read_word = holding.rx_segments;
      INDEX_RX_DROPS: read_word = holding.rx_drops;
      INDEX_TX_SEGMENTS: read_word = holding.tx_segments;
      INDEX_ABORTS: read_word = holding.aborts;
      INDEX_STATUS: read_word = {28'h0, holding.status};
      default: begin
        read_word = 32'h0;
        read_ok = 1'b0;
      end
    endcase
  end

  assign write_ok = index == INDEX_PARTIAL_WORDS || index == INDEX_LOCK_TIMEOUT || index == INDEX_SNAPSHOT;
  assign write_ready = core_ready && !busy;

  // Hold the write for the core domain
  // These registers have no reset, so a handshake in flight during a ring reset completes with its data.
  always_ff @(posedge ring_clk) begin
    if (write_start) begin
      held_index <= index[1:0];
      held_data <= write_data[15:0];
    end
  end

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

  // Load the holding registers after a snapshot
  assign hold_enable = !ring_rst_n || (done && held_index == INDEX_SNAPSHOT[1:0]);

  clock_gate u_hold_gate (
    .clk(ring_clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!ring_rst_n) begin
      holding <= '0;
    end else begin
      holding <= captured;
    end
  end

  // Apply configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_partial_words <= 7'd32;
      cfg_lock_timeout <= 16'd1024;
    end else if (core_strobe) begin
      if (held_index == INDEX_PARTIAL_WORDS[1:0]) begin
        cfg_partial_words <= held_data[6:0];
      end
      if (held_index == INDEX_LOCK_TIMEOUT[1:0]) begin
        cfg_lock_timeout <= held_data;
      end
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 4'h0;
    end else begin
      events <= {ev_rx_commit, ev_rx_drop, ev_tx_segment, ev_abort};
    end
  end

  // Step each counter in two 16-bit halves
  // The carry into the upper half is registered a step ahead, when the lower half reaches 16'hFFFF, so both
  // halves move at the same edge and every snapshot is exact.
  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low[counter] <= 16'h0;
        count_high[counter] <= 16'h0;
        low_full[counter] <= 1'b0;
      end else if (events[counter]) begin
        count_low[counter] <= count_low[counter] + 16'd1;
        low_full[counter] <= count_low[counter] == 16'hFFFE;
        if (low_full[counter]) begin
          count_high[counter] <= count_high[counter] + 16'd1;
        end
      end
    end

    // Check the registered carry
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (low_full[counter] == (count_low[counter] == 16'hFFFF));
      end
    end
  end

  assign rx_segments = {count_high[3], count_low[3]};
  assign rx_drops = {count_high[2], count_low[2]};
  assign tx_segments = {count_high[1], count_low[1]};
  assign aborts = {count_high[0], count_low[0]};

  // Capture a snapshot for the ring domain
  assign capture_enable = core_strobe && held_index == INDEX_SNAPSHOT[1:0];

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= '{
      partial_words: cfg_partial_words,
      lock_timeout: cfg_lock_timeout,
      rx_segments: rx_segments,
      rx_drops: rx_drops,
      tx_segments: tx_segments,
      aborts: aborts,
      status: {port_enabled, lock_held, link_up, lanes_aligned}
    };
  end

endmodule
