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

  // Bound the synchronization of an output that went down
  // A lock granted just before the output was disabled or its link went down may still send its synchronization,
  // which takes up to this many cycles to reach the line card. Any later one means the output took a lock while down.
  localparam int SYNC_LATE_CYCLES = 32;

  // Place the link epoch in every INIT and INIT_ACK lane word
  localparam int EPOCH_BIT = 8;

  // Count the cycles from the core reset release to the cycle from which the forwarded clocks rise in every cycle
  localparam int TX_CLOCK_START = 5;

  // Bound the link bring-up
  // From the first whole INIT_ACK beat that a line card sends to the first beat after INIT that it receives. A link
  // that comes up sooner after corrupted INIT_ACK beats aligned on one of them. Corrupted beats leave up to eight
  // more words in the lane FIFOs, which delays the bring-up after them.
  localparam int BRINGUP_MIN_CYCLES = 13;
  localparam int BRINGUP_CYCLES = 20;
  localparam int BRINGUP_CORRUPTED_CYCLES = 28;

  // Bound the new INIT burst after a lane fault that took a link down just after it came up
  // From the first beat after INIT that the line card receives to the next INIT.
  localparam int RELINK_CYCLES = 40;

  // Bound the return of a descriptor credit on a quiet plane
  // From the segment's header at its egress line card to the credit at the sending line card.
  localparam int CREDIT_LATE_CYCLES = 8;

  // Name the side word types
  localparam int SIDE_WORD_CREDIT = 0;
  localparam int SIDE_DESC_CREDIT = 1;
  localparam int SIDE_SYNC = 2;
  localparam int SIDE_WORDS_SENT = 0;
  localparam int SIDE_SEGMENTS_SENT = 1;

  // Count failures and cycles
  int failures = 0;
  longint cycle = 0;
  bit quiet_failures = 0;

  function automatic void bench_fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL @%0d %s", cycle, message);
    else if (failures == 41) $display("BENCH FAIL further failures not printed");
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
