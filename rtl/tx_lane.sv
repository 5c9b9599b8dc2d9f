// Transmit beat builder and lane flops
module tx_lane
  import xbar_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [LANES-1:0] clk_tx,
  input logic link_up,
  input logic link_epoch,
  input logic eg_valid,
  input logic [63:0] eg_data,
  input logic eg_first,
  input logic eg_last,
  input logic eg_bad,
  output logic eg_pop,
  input logic [7:0] dq_in_sync,
  input logic [63:0] freed_words,
  input logic [63:0] freed_desc,
  input logic [7:0] words_changed,
  input logic [7:0] desc_changed,
  output logic [LANES-1:0] tx_clk,
  output logic [63:0] tx_data,
  output logic [LANES-1:0] tx_ctl,
  output logic ev_tx_segment
);

  localparam int SLOTS = 2 * PORTS;

  // Beat choice
  logic in_segment;
  logic trailer_due;
  logic segment_bad;
  logic [4:0] payload_left;
  logic [1:0] group_index;
  logic group_full;
  logic [3:0] init_seq;
  logic send_init;
  logic send_header;
  logic send_payload;
  logic send_trailer;
  logic send_idle;
  logic payload_carries;

  // Stage 1: pick the side word
  logic t1_init;
  logic t1_header;
  logic t1_payload;
  logic t1_trailer;
  logic t1_idle;
  logic t1_carrier;
  logic t1_carries;
  logic [1:0] t1_nibble;
  logic t1_bad;
  logic [3:0] t1_seq;
  logic t1_epoch;
  logic [63:0] t1_data;

  logic link_up_prev;
  logic [PORTS-1:0] sync_request;
  logic [PORTS-1:0] sync_pending;
  logic [SLOTS-1:0] credit_pending;
  logic [SLOTS-1:0] credit_mask;
  logic [SLOTS-1:0] credit_changed;
  logic [SLOTS-1:0] credit_masked;
  logic pick_sync;
  logic [2:0] sync_index;
  logic [3:0] credit_slot;
  logic [PORTS-1:0] sync_clear;
  logic [SLOTS-1:0] credit_clear;

  // Stage 2: build the side word
  logic t2_init;
  logic t2_header;
  logic t2_payload;
  logic t2_trailer;
  logic t2_idle;
  logic t2_carrier;
  logic t2_carries;
  logic [1:0] t2_nibble;
  logic t2_bad;
  logic [3:0] t2_seq;
  logic t2_epoch;
  logic [63:0] t2_data;
  logic t2_sync;
  logic [3:0] t2_slot;
  logic [2:0] side_output;
  logic [7:0] side_count;
  logic [15:0] side_built;

  // Stage 3: assemble the beat
  logic t3_init;
  logic t3_header;
  logic t3_payload;
  logic t3_trailer;
  logic t3_idle;
  logic t3_carrier;
  logic t3_carries;
  logic [1:0] t3_nibble;
  logic t3_bad;
  logic [3:0] t3_seq;
  logic t3_epoch;
  logic [63:0] t3_data;
  logic [15:0] t3_side;
  logic [15:0] group_side;
  logic [15:0] beat_side;
  logic [63:0] beat_data;
  logic [3:0] beat_ctl;

  // Stage 4: CRC and trailer
  logic t4_stored;
  logic t4_first;
  logic t4_trailer;
  logic t4_bad;
  logic [63:0] t4_data;
  logic [3:0] t4_ctl;
  logic [31:0] t4_crc_term;
  logic [31:0] crc;

  // Stage 5: beat for the lane flops
  logic [63:0] t5_data;
  logic [3:0] t5_ctl;

  // Choose the beat: INIT while down, then segments, then IDLE
  assign send_init = !link_up;
  assign send_trailer = link_up && in_segment && trailer_due;
  assign send_payload = link_up && in_segment && !trailer_due;
  assign send_header = link_up && !in_segment && eg_valid;
  assign send_idle = link_up && !in_segment && !eg_valid;
  assign eg_pop = send_header || (send_payload && eg_valid);
  assign payload_carries = group_index == 2'd0 ? payload_left >= 5'd4 : group_full;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      in_segment <= 1'b0;
      trailer_due <= 1'b0;
    end else if (send_header) begin
      in_segment <= 1'b1;
      trailer_due <= eg_last;
    end else if (send_payload) begin
      trailer_due <= eg_last;
    end else if (send_trailer) begin
      in_segment <= 1'b0;
      trailer_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      payload_left <= eg_data[HDR_LEN_LSB +: 5] - 5'd1;
      group_index <= 2'd0;
    end else if (send_payload) begin
      payload_left <= payload_left - 5'd1;
      group_index <= group_index + 2'd1;
    end
    if (send_payload && group_index == 2'd0) begin
      group_full <= payload_left >= 5'd4;
    end
    if (eg_pop) begin
      segment_bad <= eg_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seq <= 4'd0;
    end else if (send_init) begin
      init_seq <= init_seq + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_init <= 1'b0;
      t1_header <= 1'b0;
      t1_payload <= 1'b0;
      t1_trailer <= 1'b0;
      t1_idle <= 1'b0;
      t1_carrier <= 1'b0;
      t1_carries <= 1'b0;
      ev_tx_segment <= 1'b0;
    end else begin
      t1_init <= send_init;
      t1_header <= send_header;
      t1_payload <= send_payload;
      t1_trailer <= send_trailer;
      t1_idle <= send_idle;
      t1_carrier <= send_header || send_trailer || send_idle || (send_payload && group_index == 2'd0 && payload_carries);
      t1_carries <= send_payload && payload_carries;
      ev_tx_segment <= send_trailer;
    end
  end

  always_ff @(posedge clk) begin
    t1_nibble <= group_index;
    t1_bad <= segment_bad;
    t1_seq <= init_seq;
    t1_epoch <= link_epoch;
    t1_data <= eg_data;
  end

  // Collect synchronization requests while the link is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_request <= '0;
      link_up_prev <= 1'b0;
    end else begin
      sync_request <= dq_in_sync;
      link_up_prev <= link_up;
    end
  end

  // Pick the side word: a waiting synchronization, then a changed credit, then the next credit
  function automatic logic [3:0] lowest_slot(input logic [SLOTS-1:0] vector);
    lowest_slot = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (vector[s]) begin
        lowest_slot = 4'(s);
      end
    end
  endfunction

  function automatic logic [2:0] lowest_output(input logic [PORTS-1:0] vector);
    lowest_output = 3'd0;
    for (int j = PORTS - 1; j >= 0; j--) begin
      if (vector[j]) begin
        lowest_output = 3'(j);
      end
    end
  endfunction

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      credit_changed[2*j] = words_changed[j];
      credit_changed[2*j+1] = desc_changed[j];
    end
  end

  assign credit_masked = credit_pending & credit_mask;
  assign pick_sync = sync_pending != '0;
  assign sync_index = lowest_output(sync_pending);

  always_comb begin
    if (credit_masked != '0) begin
      credit_slot = lowest_slot(credit_masked);
    end else if (credit_pending != '0) begin
      credit_slot = lowest_slot(credit_pending);
    end else begin
      credit_slot = lowest_slot(credit_mask);
    end
  end

  assign sync_clear = t1_carrier && pick_sync ? PORTS'(1) << sync_index : '0;
  assign credit_clear = t1_carrier && !pick_sync ? SLOTS'(1) << credit_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      sync_pending <= '0;
    end else begin
      sync_pending <= (sync_pending & ~sync_clear) | sync_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      credit_mask <= '1;
    end else begin
      if (link_up && !link_up_prev) begin
        credit_pending <= '1;
      end else begin
        credit_pending <= (credit_pending & ~credit_clear) | credit_changed;
      end
      if (t1_carrier && !pick_sync) begin
        credit_mask <= SLOTS'('1) << (credit_slot + 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_init <= 1'b0;
      t2_header <= 1'b0;
      t2_payload <= 1'b0;
      t2_trailer <= 1'b0;
      t2_idle <= 1'b0;
      t2_carrier <= 1'b0;
      t2_carries <= 1'b0;
    end else begin
      t2_init <= t1_init;
      t2_header <= t1_header;
      t2_payload <= t1_payload;
      t2_trailer <= t1_trailer;
      t2_idle <= t1_idle;
      t2_carrier <= t1_carrier;
      t2_carries <= t1_carries;
    end
  end

  always_ff @(posedge clk) begin
    t2_nibble <= t1_nibble;
    t2_bad <= t1_bad;
    t2_seq <= t1_seq;
    t2_epoch <= t1_epoch;
    t2_data <= t1_data;
    t2_sync <= pick_sync;
    t2_slot <= pick_sync ? {sync_index, 1'b0} : credit_slot;
  end

  // Build the side word from the current count
  assign side_output = t2_slot[3:1];
  assign side_count = t2_slot[0] ? freed_desc[8*side_output +: 8] : freed_words[8*side_output +: 8];
  assign side_built = t2_sync ? side_word(SIDE_SYNC, side_output, 8'd0) : side_word(t2_slot[0] ? SIDE_DESC_CREDIT : SIDE_WORD_CREDIT, side_output, side_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_init <= 1'b0;
      t3_header <= 1'b0;
      t3_payload <= 1'b0;
      t3_trailer <= 1'b0;
      t3_idle <= 1'b0;
      t3_carrier <= 1'b0;
      t3_carries <= 1'b0;
    end else begin
      t3_init <= t2_init;
      t3_header <= t2_header;
      t3_payload <= t2_payload;
      t3_trailer <= t2_trailer;
      t3_idle <= t2_idle;
      t3_carrier <= t2_carrier;
      t3_carries <= t2_carries;
    end
  end

  always_ff @(posedge clk) begin
    t3_nibble <= t2_nibble;
    t3_bad <= t2_bad;
    t3_seq <= t2_seq;
    t3_epoch <= t2_epoch;
    t3_data <= t2_data;
    t3_side <= side_built;
  end

  // Hold the side word of a payload group for its four beats
  always_ff @(posedge clk) begin
    if (t3_payload && t3_carrier) begin
      group_side <= t3_side;
    end
  end

  // Assemble the beat
  always_comb begin
    if (t3_carrier) begin
      beat_side = t3_side;
    end else if (t3_carries) begin
      beat_side = group_side;
    end else begin
      beat_side = 16'd0;
    end
  end

  always_comb begin
    beat_data = 64'd0;
    beat_ctl = 4'h0;
    if (t3_init) begin
      // Take the epoch of the cycle of the choice, because the link can go up and down within this pipeline.
      for (int l = 0; l < LANES; l++) begin
        beat_data[16*l +: 16] = {KIND_INIT, 3'h0, t3_epoch, t3_seq, 2'b00, 2'(l)};
      end
      beat_ctl = 4'hF;
    end else if (t3_idle) begin
      beat_data = {KIND_IDLE, 44'd0, beat_side};
      beat_ctl = 4'hF;
    end else if (t3_header) begin
      beat_data = {t3_data[63:16], beat_side};
      beat_ctl = 4'hF;
    end else if (t3_payload) begin
      beat_data = t3_data;
      beat_ctl = beat_side[4'd15 - {t3_nibble, 2'b00} -: 4];
    end else if (t3_trailer) begin
      beat_data = {48'd0, beat_side};
      beat_ctl = 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_stored <= 1'b0;
      t4_first <= 1'b0;
      t4_trailer <= 1'b0;
    end else begin
      t4_stored <= t3_header || t3_payload;
      t4_first <= t3_header;
      t4_trailer <= t3_trailer;
    end
  end

  always_ff @(posedge clk) begin
    t4_bad <= t3_bad;
    t4_data <= beat_data;
    t4_ctl <= beat_ctl;
    t4_crc_term <= crc32_data_term(beat_data);
  end

  // Accumulate the CRC of the stored words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'd0;
    end else if (t4_stored) begin
      crc <= crc32_state_term(t4_first ? 32'hFFFF_FFFF : crc) ^ t4_crc_term;
    end
  end

  // Put the CRC into the trailer, inverted on purpose for a bad segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t5_data <= 64'd0;
      t5_ctl <= 4'h0;
    end else begin
      t5_data <= t4_trailer ? {t4_bad ? crc : ~crc, t4_data[31:0]} : t4_data;
      t5_ctl <= t4_ctl;
    end
  end

  // Launch each lane from its own clock
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < 16; b++) begin : g_data
      tx_launch u_launch (
        .clk(clk_tx[l]),
        .rst_n(rst_n),
        .d(t5_data[16*l + b]),
        .q(tx_data[16*l + b])
      );
    end

    tx_launch u_launch_ctl (
      .clk(clk_tx[l]),
      .rst_n(rst_n),
      .d(t5_ctl[l]),
      .q(tx_ctl[l])
    );

    clock_forward u_forward (
      .clk(clk_tx[l]),
      .rst_n(rst_n),
      .clk_out(tx_clk[l])
    );
  end

  // Check the egress stream
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!send_header || eg_first);
      assert (!send_payload || eg_valid);
      assert (!(send_payload && eg_valid) || eg_last == (payload_left == 5'd1));
    end
  end

endmodule
