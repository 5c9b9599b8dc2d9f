// Receive framer
module rx_frame
  import xbar_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic link_up,
  input logic beat_valid,
  input logic [63:0] beat_data,
  input logic [3:0] beat_ctl,
  output logic word_valid,
  output logic word_first,
  output logic trailer_valid,
  output logic crc_good,
  output logic side_valid,
  output logic [11:0] side_data,
  output logic control_valid,
  output logic [63:0] frame_data,
  output logic framing_lost,
  output logic alignment_lost
);

  logic in_segment;
  logic [4:0] words_left;
  logic lost;

  logic beat_taken;
  logic control_beat;
  logic [3:0] kind;
  logic [4:0] header_len;
  logic is_header;
  logic is_idle;
  logic known_kind;
  logic short_header;
  logic start_segment;
  logic payload_word;
  logic trailer_beat;
  logic side_carrier;

  logic [1:0] group_index;
  logic group_full;
  logic [11:0] group_nibbles;

  logic stage_word;
  logic stage_first;
  logic stage_trailer;
  logic stage_carrier;
  logic stage_control;
  logic stage_group_end;
  logic [3:0] stage_ctl;
  logic [63:0] stage_data;
  logic [15:0] stage_side;
  logic stage_side_ok;
  logic [31:0] stage_crc_term;
  logic [31:0] crc;
  logic [31:0] crc_feedback;

  // Classify the beat
  assign beat_taken = beat_valid && link_up && !lost;
  assign control_beat = beat_ctl == 4'hF;
  assign kind = beat_data[HDR_KIND_LSB +: 4];
  assign header_len = beat_data[56:52];
  assign is_header = control_beat && kind == KIND_HEADER;
  assign is_idle = control_beat && kind == KIND_IDLE;
  assign known_kind = kind == KIND_IDLE || kind == KIND_HEADER || kind == KIND_INIT || kind == KIND_INIT_ACK;
  assign short_header = is_header && header_len < 5'd2;
  assign start_segment = beat_taken && !in_segment && is_header && !short_header;
  assign payload_word = beat_taken && in_segment && words_left != 5'd0;
  assign trailer_beat = beat_taken && in_segment && words_left == 5'd0;
  assign side_carrier = start_segment || trailer_beat || (beat_taken && !in_segment && is_idle);

  // Track the segment
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      in_segment <= 1'b0;
      words_left <= 5'd0;
    end else if (start_segment) begin
      in_segment <= 1'b1;
      words_left <= header_len - 5'd1;
    end else if (payload_word) begin
      words_left <= words_left - 5'd1;
    end else if (trailer_beat) begin
      in_segment <= 1'b0;
    end
  end

  // Report lost framing and alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_lost <= 1'b0;
      alignment_lost <= 1'b0;
    end else begin
      framing_lost <= beat_taken && !in_segment && short_header;
      alignment_lost <= beat_taken && !in_segment && !(control_beat && known_kind);
    end
  end

  // Ignore beats from a loss until the link has gone down
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      lost <= 1'b0;
    end else if (beat_taken && !in_segment && (short_header || !(control_beat && known_kind))) begin
      lost <= 1'b1;
    end
  end

  // Collect the side word of each whole group of four payload beats from the control bits
  always_ff @(posedge clk) begin
    if (start_segment) begin
      group_index <= 2'd0;
    end else if (payload_word) begin
      group_index <= group_index + 2'd1;
    end
    if (payload_word && group_index == 2'd0) begin
      group_full <= words_left >= 5'd4;
    end
    if (payload_word && group_index != 2'd3) begin
      group_nibbles <= {group_nibbles[7:0], beat_ctl};
    end
  end

  // Stage the beat and its CRC term
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_word <= 1'b0;
      stage_first <= 1'b0;
      stage_trailer <= 1'b0;
      stage_carrier <= 1'b0;
      stage_control <= 1'b0;
      stage_group_end <= 1'b0;
    end else begin
      stage_word <= start_segment || payload_word;
      stage_first <= start_segment;
      stage_trailer <= trailer_beat;
      stage_carrier <= side_carrier;
      // Mark IDLE, INIT and INIT_ACK beats, since each takes a held side word
      stage_control <= beat_taken && !in_segment && control_beat && known_kind && !is_header;
      stage_group_end <= payload_word && group_index == 2'd3 && group_full;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= beat_data;
    stage_ctl <= beat_ctl;
    stage_crc_term <= crc32_data_term(beat_data);
  end

  // Check the side word of an IDLE, header or trailer beat, or of a whole payload group
  assign stage_side = stage_group_end ? {group_nibbles, stage_ctl} : stage_data[15:0];
  assign stage_side_ok = stage_side[15] && (stage_side[14:13] == SIDE_WORDS_SENT || stage_side[14:13] == SIDE_SEGMENTS_SENT) && stage_side[1:0] == side_check(stage_side[15:2]);

  // Accumulate the CRC
  assign crc_feedback = crc32_state_term(stage_first ? 32'hFFFF_FFFF : crc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'd0;
    end else if (stage_word) begin
      crc <= crc_feedback ^ stage_crc_term;
    end
  end

  // Hand the checked stream to the write logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      trailer_valid <= 1'b0;
      crc_good <= 1'b0;
      side_valid <= 1'b0;
      control_valid <= 1'b0;
    end else begin
      word_valid <= stage_word;
      word_first <= stage_first;
      trailer_valid <= stage_trailer;
      crc_good <= stage_trailer && stage_data[63:32] == ~crc;
      side_valid <= (stage_carrier || stage_group_end) && stage_side_ok;
      control_valid <= stage_control;
    end
  end

  always_ff @(posedge clk) begin
    frame_data <= stage_data;
    side_data <= {stage_side[14:13] == SIDE_SEGMENTS_SENT, stage_side[12:2]};
  end

endmodule
