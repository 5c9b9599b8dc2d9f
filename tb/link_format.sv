// Link format

package link_format_pkg;

  // Name the beat kinds
  localparam logic [3:0] KIND_IDLE = 4'h1;
  localparam logic [3:0] KIND_HEADER = 4'h2;
  localparam logic [3:0] KIND_INIT = 4'h3;
  localparam logic [3:0] KIND_INIT_ACK = 4'h4;

  // Size the crosspoint
  localparam int XPOINT_WORDS = 128;
  localparam int XPOINT_DESCRIPTORS = 12;

  // Size the egress FIFO, in words
  localparam int EGRESS_FIFO_WORDS = 24;

  // Bound the synchronization of an output that went down
  // A lock granted just before the output was disabled or its link went down may still send its synchronization,
  // which takes up to this many cycles to reach the line card. Any later one means the output took a lock while down.
  localparam int SYNC_LATE_CYCLES = 32;

  // Place the link epoch in every INIT and INIT_ACK lane word
  localparam int EPOCH_BIT = 8;

  // Count the cycles from the core reset release to the cycle from which the forwarded clocks rise in every cycle
  localparam int TX_CLOCK_START = 5;

  // Bound the link bring-up
  // From the first whole INIT_ACK beat that a line card sends to the first beat after INIT that it receives. After
  // corrupted INIT_ACK beats the upper bound counts from the beat after the last corrupted one, because they leave up
  // to eight more words in the lane FIFOs, which delays the bring-up after them. A link that comes up sooner than
  // the minimum after a corrupted beat aligned on it.
  localparam int BRINGUP_MIN_CYCLES = 13;
  localparam int BRINGUP_CYCLES = 20;
  localparam int BRINGUP_CORRUPTED_CYCLES = 28;

  // Bound the turn of the epoch after fm_link_up falls
  // From the cycle in which fm_link_up is seen low to the first INIT beat of the other epoch at the line card. The
  // new INIT passes the transmit pipeline and lane flops (4 cycles) and the bench's decode (1), less the registers
  // behind fm_link_up, so 8 leaves a few cycles of margin.
  localparam int EPOCH_TURN_CYCLES = 8;

  // Bound the new INIT burst after a lane fault that took a link down just after it came up
  // From the first beat after INIT that the line card receives to the next INIT.
  localparam int RELINK_CYCLES = 40;

  // Bound the return of a descriptor credit on a quiet plane
  // From the segment's header at its egress line card to the credit at the sending line card.
  localparam int CREDIT_LATE_CYCLES = 8;

  // Bound the return of a dropped segment's credits
  // From the beat that completes the line card's next sent count for the segment's output to the credit at that
  // line card: the link and the receive pipeline, four beats for a carrier, and the transmit pipeline.
  localparam int DROPPED_CREDIT_CYCLES = 32;

  // Bound the judgement of a side word held from a trailer or IDLE beat
  // From the trailer leaving the line card to the fm_error cycle of a gap that its side word shows, when the beat that
  // follows carries no valid side word: the link and lanes (up to 3 cycles), lane FIFO and deskew (7), framer and
  // judge (4) and the two registers behind fm_error, with a few cycles of margin.
  localparam int HELD_SIDE_CYCLES = 24;

  // Bound the loss of a link whose lane clock stops
  // From the first cycle in which one lane's clock is stopped to the line card's first INIT of the new epoch. A
  // stop of 3 cycles or more must take the link down.
  localparam int LANE_STOP_CYCLES = 40;

  // Name the side word types
  localparam int SIDE_WORD_CREDIT = 0;
  localparam int SIDE_DESC_CREDIT = 1;
  localparam int SIDE_SYNC = 2;
  localparam int SIDE_WORDS_SENT = 0;
  localparam int SIDE_SEGMENTS_SENT = 1;

  // Bound the lock timing
  // From the edge that registers a lock request at the partition boundary to the edge that registers its answer
  // there, without contention, and from a grant at the partition's pins to the edge that registers the granted
  // segment's first word at the output partition's boundary.
  localparam int LOCK_ANSWER_CYCLES = 4;
  localparam int GRANT_BEAT_CYCLES = 6;

  // Bound the lock handover at the line cards
  // From the header of the holder's last segment at its line card to the waiting output's synchronization at the
  // input's line card. The gap is exactly the first figure on an input link without payload. On one with payload it
  // may reach the second, because the request waits up to three beats for a carrier and the line card has a payload
  // group's side word whole only at its fourth beat. Both come from *Fragaria-XBAR specification*, "Lock arbiter".
  localparam int HANDOVER_SYNC_CYCLES = 8;
  localparam int HANDOVER_SYNC_PAYLOAD_CYCLES = 14;

  // Keep the lock timing figures, which only the build with the lock probe measures
  bit lock_probe_on = 0;
  int lock_answers = 0;
  int lock_answer_worst = 0;
  int grant_beats = 0;
  int grant_beat_worst = 0;
  int late_grants = 0;

  // Count failures and cycles
  int failures = 0;
  longint cycle = 0;
  bit quiet_failures = 0;

  function automatic void bench_fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL @%0d %s", cycle, message);
    else if (failures == 41) $display("BENCH FAIL further failures not printed");
  endfunction

  // Print the lock timing figures of a run and hold them to their bounds
  function automatic void lock_figures(bit required);
    if (!lock_probe_on) return;
    if (lock_answers > 0) begin
      $display("FIGURE lock_answer_cycles %0d", lock_answer_worst);
      $display("lock probe: %0d uncontended lock requests, the slowest answered in %0d cycles", lock_answers, lock_answer_worst);
      if (lock_answer_worst > LOCK_ANSWER_CYCLES)
        bench_fail($sformatf("lock probe: an uncontended lock request took %0d cycles to its answer", lock_answer_worst));
    end else if (required) begin
      bench_fail("lock probe: the run made no uncontended lock request");
    end
    if (grant_beats > 0) begin
      $display("FIGURE grant_to_beat_cycles %0d", grant_beat_worst);
      $display("lock probe: %0d grants on an idle output, the slowest first word registered %0d cycles after its grant",
               grant_beats, grant_beat_worst);
      if (grant_beat_worst > GRANT_BEAT_CYCLES)
        bench_fail($sformatf("lock probe: a granted segment's first word was registered %0d cycles after the grant", grant_beat_worst));
    end else if (required) begin
      bench_fail("lock probe: the run granted no lock on an idle output");
    end
  endfunction

  // Build the CRC-32 table
  logic [31:0] crc_table[256];
  bit crc_ready = 0;

  function automatic void crc_setup();
    logic [31:0] value;
    for (int entry = 0; entry < 256; entry++) begin
      value = 32'(entry);
      for (int step = 0; step < 8; step++) value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      crc_table[entry] = value;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      value = (value >> 8) ^ crc_table[(value[7:0] ^ word[8*byte_index +: 8])];
    return value;
  endfunction

  // Build and check side words
  function automatic logic [1:0] side_check(logic [15:0] word);
    return {^word[15:8], ^word[7:2]};
  endfunction

  function automatic logic [15:0] make_side(int kind, int output_index, int count);
    logic [15:0] word;
    word = {1'b1, 2'(kind), 3'(output_index), 8'(count), 2'b00};
    word[1:0] = side_check(word);
    return word;
  endfunction

  function automatic bit side_valid(logic [15:0] word);
    return word[15] && word[1:0] == side_check(word);
  endfunction

  // Build training beats
  function automatic logic [67:0] training_beat(logic [3:0] kind, int seq, bit epoch);
    logic [67:0] beat;
    beat[67:64] = 4'hF;
    for (int lane = 0; lane < 4; lane++) begin
      beat[16*lane +: 16] = {kind, 4'h0, 4'(seq), 2'b00, 2'(lane)};
      beat[16*lane + EPOCH_BIT] = epoch;
    end
    return beat;
  endfunction

  // Read header fields
  function automatic int header_len(logic [63:0] header);
    return int'(header[56:52]);
  endfunction

  function automatic int header_dest(logic [63:0] header);
    return int'(header[59:57]);
  endfunction

  function automatic int header_packet(logic [63:0] header);
    return int'(header[49:42]);
  endfunction

endpackage
