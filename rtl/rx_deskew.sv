// Receive lane deskew and link state
module rx_deskew
  import xbar_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic fm_enable,
  input logic [LANES-1:0] lane_valid,
  input logic [16*LANES-1:0] lane_data,
  input logic [LANES-1:0] lane_ctl,
  input logic [LANES-1:0] lane_init_ack,
  input logic [LANES-1:0] lane_half_full,
  input logic [LANES-1:0] lane_stopped,
  output logic [LANES-1:0] lane_pop,
  output logic lane_flush,
  input logic framing_lost,
  input logic alignment_lost,
  input logic gap_lost,
  output logic beat_valid,
  output logic [63:0] beat_data,
  output logic [3:0] beat_ctl,
  output logic port_enabled,
  output logic lanes_aligned,
  output logic fm_link_up,
  output logic link_epoch
);

  logic [3:0] seq [LANES];
  logic all_valid;
  logic all_ack;
  logic seq_equal;
  logic [LANES-1:0] behind;
  logic align_now;
  logic flush_request;
  logic lanes_stopped;
  logic stop_flush;

  logic check_valid;
  logic check_ok;
  logic check_passed;
  logic check_failed;
  logic link_lost;
  logic link_drop;

  // Register the port enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enabled <= 1'b0;
    end else begin
      port_enabled <= fm_enable;
    end
  end

  // Compare the INIT_ACK sequence numbers at the lane heads
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      seq[l] = lane_data[16*l+4 +: 4];
    end
  end

  assign all_valid = &lane_valid;
  assign all_ack = &(lane_valid & lane_init_ack);
  assign seq_equal = seq[0] == seq[1] && seq[1] == seq[2] && seq[2] == seq[3];

  // Lane a is behind lane b when b leads it by 1 to 7, modulo 16
  function automatic logic seq_behind(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] lead;
    lead = b - a;
    seq_behind = lead != 4'd0 && !lead[3];
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      behind[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (m != l && seq_behind(seq[l], seq[m])) begin
          behind[l] = 1'b1;
        end
      end
    end
  end

  assign lanes_stopped = |lane_stopped;
  assign align_now = !lanes_aligned && !lanes_stopped && !stop_flush && all_ack && seq_equal;

  // Pop the lanes: together once aligned, else by the alignment rules
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (lanes_aligned) begin
        lane_pop[l] = all_valid;
      end else begin
        lane_pop[l] = lane_valid[l] && (!lane_init_ack[l] || (all_ack && (seq_equal || behind[l])));
      end
    end
  end

  // Empty every lane once one is half full, and align again on the words that follow
  // A lane that holds its head falls behind its writer and never catches up, because it pops at most the
  // writer's rate. Holds add up behind a lane that delivers no INIT_ACK, or a damaged word on each lane in turn.
  // The request is registered to keep the fill counts off the read pointers' paths.
  // While a lane is flagged as stopped, every lane is emptied in every other cycle and once more as the flag
  // falls, so that no word from before the stop is left to align on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      stop_flush <= 1'b0;
    end else begin
      flush_request <= |lane_half_full && !lane_flush;
      stop_flush <= lanes_stopped && !lane_flush;
    end
  end

  assign lane_flush = stop_flush || (flush_request && !lanes_aligned && !align_now);

  // Check that the first beat read after alignment is still an INIT_ACK beat, and raise the link only then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_ok <= 1'b0;
    end else begin
      check_valid <= lanes_aligned && !fm_link_up && !check_passed && all_valid;
      check_ok <= all_ack && seq_equal;
    end
  end

  assign check_passed = check_valid && check_ok;
  assign check_failed = check_valid && !check_ok;
  assign link_lost = framing_lost || alignment_lost || gap_lost || lanes_stopped;
  assign link_drop = fm_link_up && (link_lost || !port_enabled);

  // Keep the alignment and the link state, and start a new epoch each time the link goes down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_aligned <= 1'b0;
      fm_link_up <= 1'b0;
      link_epoch <= 1'b0;
    end else begin
      lanes_aligned <= align_now || (lanes_aligned && !link_drop && !check_failed && !lanes_stopped);
      fm_link_up <= lanes_aligned && port_enabled && !link_lost && (fm_link_up || check_passed);
      link_epoch <= link_epoch ^ link_drop;
    end
  end

  // Pass aligned beats to the framer while the link is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lanes_aligned && fm_link_up && all_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= lane_data;
    beat_ctl <= lane_ctl;
  end

endmodule
