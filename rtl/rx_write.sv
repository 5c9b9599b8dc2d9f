// Receive write and accounting
module rx_write
  import xbar_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic link_up,
  input logic word_valid,
  input logic word_first,
  input logic trailer_valid,
  input logic crc_good,
  input logic side_valid,
  input logic [11:0] side_data,
  input logic control_valid,
  input logic [63:0] frame_data,
  input logic framing_lost,
  input logic [7:0] dq_in_valid,
  input logic [39:0] dq_in_words,
  input logic [7:0] dq_in_desc,
  output logic [63:0] xw_data,
  output logic [6:0] xw_addr,
  output logic [7:0] xw_en,
  output logic [7:0] cm_out_valid,
  output logic [7:0] cm_out_info,
  output logic [63:0] freed_words,
  output logic [63:0] freed_desc,
  output logic [7:0] words_changed,
  output logic [7:0] desc_changed,
  output logic gap_lost,
  output logic fm_error,
  output logic ev_rx_commit,
  output logic ev_rx_drop
);

  // Per-output state
  logic [7:0] space_words [PORTS];
  logic [3:0] held_desc [PORTS];
  logic [7:0] received_words [PORTS];
  logic [7:0] received_segments [PORTS];
  logic [7:0] freed_words_count [PORTS];
  logic [7:0] freed_desc_count [PORTS];
  logic [6:0] commit_pointer [PORTS];
  logic [7:0] packet_number [PORTS];
  logic [PORTS-1:0] open_packet;
  logic [PORTS-1:0] packet_aborted;

  // Link edges
  logic link_up_prev;
  logic link_rise;
  logic link_fall;

  // Free reports
  logic [7:0] free_valid;
  logic [4:0] free_words [PORTS];
  logic [7:0] free_desc;

  // Events
  logic header_event;
  logic payload_event;
  logic trailer_event;
  logic control_event;
  logic side_event;

  // Header fields
  logic [2:0] header_dest;
  logic [4:0] header_len;
  logic [7:0] header_packet;
  logic [PORTS-1:0] header_onehot;
  logic [PORTS-1:0] fits_vector;
  logic header_fits;

  // Segment in flight
  logic [PORTS-1:0] seg_onehot;
  logic [4:0] seg_len;
  logic seg_start;
  logic seg_end;
  logic [7:0] seg_packet;
  logic seg_fits;
  logic [6:0] seg_address;
  logic [7:0] seg_words_sent;
  logic [7:0] seg_segments_sent;
  logic [7:0] seg_received_words;
  logic [7:0] seg_received_segments;
  logic seg_open;
  logic seg_packet_match;
  logic seg_aborted;

  // Gap against the sent counts
  logic [7:0] gap_words;
  logic [7:0] gap_segments;
  logic [7:0] gap_words_with_segment;
  logic [7:0] gap_segments_with_segment;
  logic [7:0] gap_words_next;
  logic [7:0] gap_segments_next;
  logic gap_next;
  logic keep_open_next;

  // Trailer verdict
  logic gap;
  logic gap_too_big;
  logic keep_open;
  logic discard;
  logic silent_discard;
  logic start_over_open;
  logic cut_open;
  logic trailer_good;
  logic commit;
  logic trailer_abort;
  logic trailer_error;
  logic trailer_drop;

  // Side words, one held for the next beat
  logic [PORTS-1:0] own_onehot;
  logic side_arrival;
  logic side_direct;
  logic side_hold;
  logic side_take;
  logic held_valid;
  logic [11:0] held_word;
  logic [11:0] side_fields;
  logic side_segments;
  logic [2:0] side_dest;
  logic [7:0] side_count;
  logic [PORTS-1:0] side_onehot;
  logic [PORTS-1:0] side_gap_vector;
  logic [PORTS-1:0] side_abort_vector;
  logic side_error;
  logic framing_late;
  logic framing_error;

  // Freed extras, applied a cycle after their event
  logic [PORTS-1:0] extra_onehot;
  logic [7:0] extra_words;
  logic [7:0] extra_desc;
  logic extra_side_words;
  logic extra_side_segments;

  // Notice requests and the one held notice
  logic [PORTS-1:0] request_abort;
  logic request_commit;
  logic [PORTS-1:0] request_commit_onehot;
  logic [6:0] request_commit_info;
  logic pending_valid;
  logic pending_abort;
  logic [PORTS-1:0] pending_mask;
  logic [6:0] pending_info;
  logic send_abort;
  logic [PORTS-1:0] send_mask;
  logic [6:0] send_info;
  logic keep_valid;
  logic keep_abort;
  logic [PORTS-1:0] keep_mask;
  logic [6:0] keep_info;

  // Track link edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_prev <= 1'b0;
    end else begin
      link_up_prev <= link_up;
    end
  end

  assign link_rise = link_up && !link_up_prev;
  assign link_fall = !link_up && link_up_prev;

  // Register the free reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      free_desc <= '0;
    end else begin
      free_valid <= dq_in_valid;
      free_desc <= dq_in_valid & dq_in_desc;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      free_words[j] <= dq_in_words[5*j +: 5];
    end
  end

  // Decode events
  assign header_event = link_up && word_valid && word_first;
  assign payload_event = link_up && word_valid && !word_first;
  assign trailer_event = link_up && trailer_valid;
  assign control_event = link_up && control_valid;

  assign header_dest = frame_data[HDR_DEST_LSB +: 3];
  assign header_len = frame_data[HDR_LEN_LSB +: 5];
  assign header_packet = frame_data[HDR_PACKET_LSB +: 8];
  assign header_onehot = PORTS'(1) << header_dest;

  // Skip a side word that names the destination of the segment carrying it
  // The line card can count that segment in the word before its trailer is judged, which would show a false gap.
  assign own_onehot = header_event ? header_onehot : (payload_event || trailer_event ? seg_onehot : '0);
  assign side_arrival = link_up && side_valid && !own_onehot[side_data[10:8]];

  // Judge side words in order, those of IDLE beats and trailers with the next beat
  // A trailer's cycle takes the freed extras, so its side word waits for the next beat. An IDLE side word
  // waits as well, so that a header that follows a side word at once always meets it in the header's cycle.
  // Every beat in alignment takes a held word, also an IDLE beat whose own side word is not usable. A header
  // with len below 2 takes it in the cycle of framing_late, when the link is already down and frame_data holds
  // that header.
  assign side_direct = side_arrival && !held_valid && (header_event || payload_event);
  assign side_hold = side_arrival && !side_direct;
  assign side_take = ((held_valid && (header_event || payload_event || control_event || framing_late || side_arrival))
      || side_direct) && !trailer_event;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      held_valid <= 1'b0;
    end else if (side_hold) begin
      held_valid <= 1'b1;
    end else if (side_take) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_hold) begin
      held_word <= side_data;
    end
  end

  assign side_fields = held_valid ? held_word : side_data;
  assign side_segments = side_fields[11];
  assign side_dest = side_fields[10:8];
  assign side_count = side_fields[7:0];

  // Skip a side word that a header for its destination follows at once, since the header's counts include it
  // The header's cycle takes that destination's received counts into the segment's context.
  assign side_onehot = side_take ? (PORTS'(1) << side_dest) & ~(header_event || framing_late ? header_onehot : '0) : '0;
  assign side_event = side_onehot != '0;

  // Check room for the new segment
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      fits_vector[j] = (space_words[j][7:5] != 3'd0 || space_words[j][4:0] >= header_len) && held_desc[j] < 4'(DESCRIPTORS);
    end
  end

  assign header_fits = |(fits_vector & header_onehot);

  // Capture the segment context
  always_ff @(posedge clk) begin
    if (header_event) begin
      seg_onehot <= header_onehot;
      seg_len <= header_len;
      seg_start <= frame_data[HDR_START];
      seg_end <= frame_data[HDR_END];
      seg_packet <= header_packet;
      seg_words_sent <= frame_data[HDR_WORDS_SENT_LSB +: 8];
      seg_segments_sent <= frame_data[HDR_SEGMENTS_SENT_LSB +: 8];
      seg_received_words <= received_words[header_dest];
      seg_received_segments <= received_segments[header_dest];
      seg_open <= open_packet[header_dest];
      seg_packet_match <= packet_number[header_dest] == header_packet;
      seg_aborted <= packet_aborted[header_dest];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_fits <= 1'b0;
    end else if (header_event) begin
      seg_fits <= header_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (header_event) begin
      seg_address <= commit_pointer[header_dest] + 7'd1;
    end else if (payload_event) begin
      seg_address <= seg_address + 7'd1;
    end
  end

  // Judge the segment while its payload arrives
  // The verdict is registered from the header's context, so it is ready from the second cycle after the header.
  // The shortest segment brings its trailer exactly then.
  assign gap_words_next = seg_words_sent - seg_received_words - {3'd0, seg_len};
  assign gap_segments_next = seg_segments_sent - seg_received_segments - 8'd1;
  assign gap_next = gap_words_next != 8'd0 || gap_segments_next != 8'd0;
  assign keep_open_next = seg_open && !gap_next;

  always_ff @(posedge clk) begin
    gap_words_with_segment <= seg_words_sent - seg_received_words;
    gap_segments_with_segment <= seg_segments_sent - seg_received_segments;
    gap_words <= gap_words_next;
    gap_segments <= gap_segments_next;
    gap <= gap_next;
    gap_too_big <= gap_words_next > 8'd128 || gap_segments_next > 8'd64;
    keep_open <= keep_open_next;
    discard <= !seg_fits || (!seg_start && !keep_open_next);
  end

  // Write each stored word as it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xw_en <= '0;
    end else if (header_event) begin
      xw_en <= header_fits ? header_onehot : '0;
    end else if (payload_event) begin
      xw_en <= seg_fits ? seg_onehot : '0;
    end else begin
      xw_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    xw_addr <= header_event ? commit_pointer[header_dest] : seg_address;
    xw_data <= frame_data;
  end

  // Judge the segment at its trailer
  assign silent_discard = seg_fits && !seg_start && !gap && !seg_open && seg_aborted && seg_packet_match;
  assign start_over_open = seg_fits && seg_start && keep_open;
  assign cut_open = !seg_fits && !seg_start && keep_open;
  assign trailer_good = trailer_event && crc_good && !gap_too_big;
  assign commit = trailer_good && !discard;
  assign trailer_abort = trailer_event && (crc_good ? !gap_too_big && ((seg_open && gap) || start_over_open || cut_open) : seg_open && seg_packet_match);
  assign trailer_error = trailer_event && (!crc_good || gap_too_big || gap || (discard && !silent_discard) || start_over_open);
  assign trailer_drop = trailer_event && (!crc_good || gap_too_big || discard);

  // Compare side word counts with the received counts
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      side_gap_vector[j] = side_count != (side_segments ? received_segments[j] : received_words[j]);
    end
  end

  assign side_abort_vector = side_onehot & side_gap_vector & open_packet;
  assign side_error = |(side_onehot & side_gap_vector);

  // Hold the freed extras of a gap or a discard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_onehot <= '0;
      extra_side_words <= 1'b0;
      extra_side_segments <= 1'b0;
    end else begin
      extra_onehot <= trailer_good ? seg_onehot : side_onehot;
      extra_side_words <= side_event && !side_segments;
      extra_side_segments <= side_event && side_segments;
    end
  end

  always_ff @(posedge clk) begin
    if (trailer_event) begin
      extra_words <= discard ? gap_words_with_segment : gap_words;
      extra_desc <= discard ? gap_segments_with_segment : gap_segments;
    end else begin
      extra_words <= side_segments ? 8'd0 : side_count - received_words[side_dest];
      extra_desc <= side_segments ? side_count - received_segments[side_dest] : 8'd0;
    end
  end

  // Take the link down on a gap it cannot explain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_lost <= 1'b0;
    end else begin
      gap_lost <= (trailer_event && crc_good && gap_too_big) || (extra_side_words && extra_words > 8'd128) || (extra_side_segments && extra_desc > 8'd64);
    end
  end

  // Update the state of each output
  for (genvar j = 0; j < PORTS; j++) begin : g_output
    logic [4:0] freed_now;
    logic [7:0] space_freed;
    logic commit_here;
    logic abort_here;

    assign freed_now = free_valid[j] ? free_words[j] : 5'd0;
    assign space_freed = space_words[j] + {3'd0, freed_now};
    assign commit_here = commit && seg_onehot[j];
    assign abort_here = (trailer_abort && seg_onehot[j]) || side_abort_vector[j];

    // Count space and descriptors held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        space_words[j] <= 8'(WORDS);
        held_desc[j] <= 4'd0;
      end else begin
        space_words[j] <= commit_here ? space_freed - {3'd0, seg_len} : space_freed;
        held_desc[j] <= held_desc[j] + {3'd0, commit_here} - {3'd0, free_desc[j]};
      end
    end

    // Move the commit pointer past a committed segment
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit_pointer[j] <= 7'd0;
      end else if (commit_here) begin
        commit_pointer[j] <= seg_address;
      end
    end

    // Count what was received
    always_ff @(posedge clk) begin
      if (!rst_n || link_rise) begin
        received_words[j] <= 8'd0;
        received_segments[j] <= 8'd0;
      end else if (trailer_good && seg_onehot[j]) begin
        received_words[j] <= seg_words_sent;
        received_segments[j] <= seg_segments_sent;
      end else if (side_onehot[j]) begin
        if (side_segments) begin
          received_segments[j] <= side_count;
        end else begin
          received_words[j] <= side_count;
        end
      end
    end

    // Count freed words and descriptors, re-based when the link comes up
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        freed_words_count[j] <= 8'd0;
        freed_desc_count[j] <= 8'd0;
      end else if (link_rise) begin
        freed_words_count[j] <= space_freed ^ 8'h80;
        freed_desc_count[j] <= {7'd0, free_desc[j]} - {4'd0, held_desc[j]};
      end else begin
        freed_words_count[j] <= freed_words_count[j] + {3'd0, freed_now} + (extra_onehot[j] ? extra_words : 8'd0);
        freed_desc_count[j] <= freed_desc_count[j] + {7'd0, free_desc[j]} + (extra_onehot[j] ? extra_desc : 8'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words_changed[j] <= 1'b0;
        desc_changed[j] <= 1'b0;
      end else begin
        words_changed[j] <= link_rise || freed_now != 5'd0 || (extra_onehot[j] && extra_words != 8'd0);
        desc_changed[j] <= link_rise || free_desc[j] || (extra_onehot[j] && extra_desc != 8'd0);
      end
    end

    assign freed_words[8*j +: 8] = freed_words_count[j];
    assign freed_desc[8*j +: 8] = freed_desc_count[j];

    // Track the open packet
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_packet[j] <= 1'b0;
        packet_aborted[j] <= 1'b0;
      end else if (link_fall) begin
        open_packet[j] <= 1'b0;
        packet_aborted[j] <= packet_aborted[j] || open_packet[j];
      end else if (commit_here) begin
        open_packet[j] <= !seg_end;
        packet_aborted[j] <= packet_aborted[j] && !seg_start;
      end else if (abort_here) begin
        open_packet[j] <= 1'b0;
        packet_aborted[j] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (commit_here && seg_start) begin
        packet_number[j] <= seg_packet;
      end
    end

    // Check the accounting
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (space_words[j] <= 8'(WORDS));
        assert (held_desc[j] <= 4'(DESCRIPTORS));
      end
    end
  end

  // Request notices in event order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_abort <= '0;
      request_commit <= 1'b0;
    end else begin
      request_abort <= link_fall ? open_packet : (trailer_abort ? seg_onehot : '0) | side_abort_vector;
      request_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    request_commit_onehot <= seg_onehot;
    request_commit_info <= {seg_start, seg_end, seg_len};
  end

  // Send the oldest notice, merging aborts, and hold at most one
  always_comb begin
    send_abort = 1'b0;
    send_mask = '0;
    send_info = '0;
    keep_valid = 1'b0;
    keep_abort = 1'b0;
    keep_mask = '0;
    keep_info = '0;
    if (pending_valid && pending_abort) begin
      send_abort = 1'b1;
      send_mask = pending_mask | request_abort;
      keep_valid = request_commit;
      keep_mask = request_commit_onehot;
      keep_info = request_commit_info;
    end else if (pending_valid) begin
      send_mask = pending_mask;
      send_info = pending_info;
      if (request_abort != '0) begin
        keep_valid = 1'b1;
        keep_abort = 1'b1;
        keep_mask = request_abort;
      end else begin
        keep_valid = request_commit;
        keep_mask = request_commit_onehot;
        keep_info = request_commit_info;
      end
    end else if (request_abort != '0) begin
      send_abort = 1'b1;
      send_mask = request_abort;
      keep_valid = request_commit;
      keep_mask = request_commit_onehot;
      keep_info = request_commit_info;
    end else if (request_commit) begin
      send_mask = request_commit_onehot;
      send_info = request_commit_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_abort <= 1'b0;
      pending_mask <= '0;
      pending_info <= '0;
      cm_out_valid <= '0;
      cm_out_info <= '0;
    end else begin
      pending_valid <= keep_valid;
      pending_abort <= keep_abort;
      pending_mask <= keep_mask;
      pending_info <= keep_info;
      cm_out_valid <= send_mask;
      cm_out_info <= {send_abort, send_info};
    end
  end

  // Count events and errors
  // Lost framing arrives with the verdict on the beat before its header, and the held side word that the header
  // judges follows a cycle later. Count the drop a cycle late and the error two cycles late, so that each gives its
  // own fm_error cycle and drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_late <= 1'b0;
      framing_error <= 1'b0;
      ev_rx_commit <= 1'b0;
      ev_rx_drop <= 1'b0;
      fm_error <= 1'b0;
    end else begin
      framing_late <= framing_lost;
      framing_error <= framing_late;
      ev_rx_commit <= commit;
      ev_rx_drop <= trailer_drop || framing_late;
      fm_error <= trailer_error || side_error || framing_error;
    end
  end

  // Check the notice order, the commit rule and the verdict's timing
  assert property (@(posedge clk) disable iff (!rst_n) trailer_event |-> !$past(header_event));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pending_valid && !pending_abort && request_abort != '0 && request_commit));
      assert (!commit || (trailer_valid && crc_good && seg_fits));
      assert (!(held_valid && side_hold && trailer_event));
    end
  end

endmodule
