// Line card model

package line_card_pkg;
  import link_format_pkg::*;
  import plane_model_pkg::*;

  // Name the injected faults
  localparam int FAULT_CRC = 1;
  localparam int FAULT_LENGTH = 2;
  localparam int FAULT_DEST = 4;
  localparam int FAULT_LENGTH_ZERO = 8;

  // Hold a packet in a virtual output queue
  class card_packet;
    int dest;
    int number;
    int lengths[$];
    int faults[$];
    int sent;
    int hold_at;
    int abandon_at;
    bit timeout_ok;

    function new(int dest, int number);
      this.dest = dest;
      this.number = number;
      sent = 0;
      hold_at = -1;
      abandon_at = -1;
      timeout_ok = 0;
    endfunction
  endclass

  class line_card;

    int port;
    plane_model model;

    // Name the transmit states
    localparam int TX_QUIET = 0;
    localparam int TX_ACK = 1;
    localparam int TX_UP = 2;

    // Name the receive states
    localparam int RX_OFF = 0;
    localparam int RX_WAIT = 1;
    localparam int RX_INIT = 2;
    localparam int RX_UP = 3;

    // Keep the upstream queue state
    int tx_state;
    int ack_seq;
    int words_sent[8];
    int segments_sent[8];
    longint sent_words[8];
    longint sent_descriptors[8];
    bit word_credit_known[8];
    bit desc_credit_known[8];
    int last_word_count[8];
    int last_desc_count[8];
    longint freed_words[8];
    longint freed_descriptors[8];
    card_packet voq[8][$];
    logic [67:0] beats[$];
    int side_pointer;
    int schedule_pointer;
    bit sync_pending[8];
    longint last_open[8];
    bit [1:0] unannounced[8];
    longint count_carried[8][2];
    int next_number[8];
    int next_tag[8];

    // Keep the segment built last until the model has seen the beat ahead of it
    logic [63:0] built_header;
    logic [63:0] built_payload[$];
    logic [15:0] built_groups[$];
    bit built_good;
    bit built_timeout_ok;
    int trailer_carrier;
    bit early_kind;
    longint trailer_cycle;

    // Take the run controls
    bit paused[8];
    bit oversend[8];
    int output_down_cycles[8];
    bit silent;
    bit misaligned;
    bit early_start;
    bit generate_on;
    bit dest_allowed[8];
    int generate_left;
    int min_segments;
    int max_segments;
    int min_length;
    int max_length;
    int queue_target;
    int fault_one_in;
    int trailer_count_of;
    int idle_count_of;
    bit idle_side_off;
    int side_hidden;

    // Gather statistics
    longint credit_stalls;
    bit measure;
    longint measured_cycles;
    longint busy_beats;
    int syncs_seen[8];
    longint sync_seen_cycle[8];
    string sync_carrier[8];
    longint sync_segment_cycle[8];

    // Keep the downstream receiver state
    int rx_state;
    int init_seq;
    int wait_cycles;
    logic [67:0] wait_beat;
    bit drop_allowed;
    bit plane_in_reset;
    bit expect_empty;
    int segment_left;
    int segment_length;
    int payload_index;
    logic [63:0] segment_header;
    logic [63:0] segment_payload[$];
    logic [15:0] nibbles;
    logic [31:0] segment_crc;
    int sides_since_up;
    bit [15:0] credits_seen;
    int credit_seen_at[16];
    int last_change_at;
    longint header_seen_cycle[8];
    longint trailer_seen_cycle[8];
    longint segment_beat_cycle;
    longint desc_freed_cycle[8];
    int ack_faults;
    int ack_fault_count;
    int dead_lane;
    int dead_lane_beats;
    int damaged_lane;
    int damaged_beats;
    bit ack_corrupted;
    longint corrupted_end;
    longint bringup_start;
    longint lanes_restarted;
    bit init_epoch;
    bit ack_lane_fault;
    bit ack_side_fault;
    int ack_side_faults;
    bit relink_pending;
    longint relink_up_cycle;
    longint relink_ack_start;
    int relink_faults;
    int relink_segments;
    int segments_from[8];
    int link_mismatch;
    bit status_up;
    bit rise_epoch;
    bit fall_pending;
    longint fall_cycle;
    longint error_pulses;
    longint link_downs;
    bit down_at_packet_end;
    longint up_cycle;
    longint up_length;

    function new(int port, plane_model model);
      this.port = port;
      this.model = model;
      tx_state = TX_QUIET;
      ack_seq = 0;
      side_pointer = 0;
      schedule_pointer = 0;
      silent = 0;
      misaligned = 0;
      early_start = 0;
      trailer_carrier = -1;
      early_kind = 0;
      trailer_count_of = -1;
      idle_count_of = -1;
      idle_side_off = 0;
      side_hidden = -1;
      trailer_cycle = 0;
      generate_on = 0;
      generate_left = 0;
      min_segments = 1;
      max_segments = 1;
      min_length = 2;
      max_length = 31;
      queue_target = 3;
      fault_one_in = 0;
      credit_stalls = 0;
      measure = 0;
      measured_cycles = 0;
      busy_beats = 0;
      rx_state = RX_OFF;
      init_seq = 0;
      wait_cycles = 0;
      wait_beat = '0;
      drop_allowed = 0;
      plane_in_reset = 0;
      expect_empty = 1;
      segment_left = 0;
      segment_length = 0;
      payload_index = 0;
      segment_header = '0;
      segment_beat_cycle = -1;
      nibbles = '0;
      segment_crc = '0;
      sides_since_up = 0;
      credits_seen = '0;
      last_change_at = 0;
      ack_faults = 0;
      ack_fault_count = 0;
      dead_lane = 0;
      dead_lane_beats = 0;
      damaged_lane = 0;
      damaged_beats = 0;
      ack_corrupted = 0;
      corrupted_end = 0;
      bringup_start = 0;
      lanes_restarted = -1;
      init_epoch = 0;
      ack_lane_fault = 0;
      ack_side_fault = 0;
      ack_side_faults = 0;
      relink_pending = 0;
      relink_up_cycle = 0;
      relink_ack_start = -1;
      relink_faults = 0;
      relink_segments = 0;
      link_mismatch = 0;
      status_up = 0;
      rise_epoch = 0;
      fall_pending = 0;
      fall_cycle = 0;
      error_pulses = 0;
      link_downs = 0;
      down_at_packet_end = 0;
      up_cycle = 0;
      up_length = -1;
      for (int dest = 0; dest < 8; dest++) begin
        paused[dest] = 0;
        oversend[dest] = 0;
        output_down_cycles[dest] = 0;
        dest_allowed[dest] = 0;
        next_number[dest] = 0;
        next_tag[dest] = 0;
        last_open[dest] = -100000;
        unannounced[dest] = 2'b00;
        count_carried[dest] = '{-1, -1};
        syncs_seen[dest] = 0;
        sync_seen_cycle[dest] = 0;
        sync_carrier[dest] = "";
        sync_segment_cycle[dest] = -1;
        header_seen_cycle[dest] = 0;
        trailer_seen_cycle[dest] = 0;
        desc_freed_cycle[dest] = 0;
        segments_from[dest] = 0;
      end
      foreach (credit_seen_at[slot]) credit_seen_at[slot] = 0;
      forget_link();
    endfunction

    // Forget counts and credits
    function void forget_link();
      for (int dest = 0; dest < 8; dest++) begin
        words_sent[dest] = 0;
        segments_sent[dest] = 0;
        sent_words[dest] = 0;
        sent_descriptors[dest] = 0;
        word_credit_known[dest] = 0;
        desc_credit_known[dest] = 0;
        last_word_count[dest] = 0;
        last_desc_count[dest] = 0;
        freed_words[dest] = 0;
        freed_descriptors[dest] = 0;
        sync_pending[dest] = 0;
      end
    endfunction

    // Compute free space from credits
    function int words_free(int dest);
      return XPOINT_WORDS - int'(sent_words[dest] - freed_words[dest]);
    endfunction

    function int descriptors_free(int dest);
      return XPOINT_DESCRIPTORS - int'(sent_descriptors[dest] - freed_descriptors[dest]);
    endfunction

    // Report a link that is up with every credit known
    function bit link_ready();
      if (tx_state != TX_UP || rx_state != RX_UP) return 0;
      for (int dest = 0; dest < 8; dest++) if (!word_credit_known[dest] || !desc_credit_known[dest]) return 0;
      return 1;
    endfunction

    // Report a packet sent in part
    function bit packet_open(int dest);
      return voq[dest].size() > 0 && voq[dest][0].sent > 0;
    endfunction

    // Report empty queues
    function bit queues_empty();
      for (int dest = 0; dest < 8; dest++) if (voq[dest].size() > 0) return 0;
      return beats.size() == 0;
    endfunction

    // Count queued packets
    function int queued();
      int count;
      count = 0;
      for (int dest = 0; dest < 8; dest++) count += voq[dest].size();
      return count;
    endfunction

    // Queue a packet of given segment lengths
    function card_packet add_packet(int dest, int lengths[$]);
      card_packet packet;
      int number;
      number = next_number[dest];
      packet = new(dest, number);
      next_number[dest] = (next_number[dest] + 1) & 255;
      foreach (lengths[segment]) begin
        packet.lengths.push_back(lengths[segment]);
        packet.faults.push_back(0);
      end
      voq[dest].push_back(packet);
      return packet;
    endfunction

    // Queue a packet of random segment lengths
    function card_packet add_random_packet(int dest, int segments);
      int lengths[$];
      card_packet packet;
      for (int segment = 0; segment < segments; segment++)
        lengths.push_back(min_length + int'($urandom_range(max_length - min_length)));
      packet = add_packet(dest, lengths);

      // Corrupt a few segments when asked
      if (fault_one_in > 0) begin
        for (int segment = 0; segment < segments; segment++) begin
          if ($urandom_range(fault_one_in - 1) == 0) packet.faults[segment] = FAULT_CRC;
          else if ($urandom_range(2 * fault_one_in - 1) == 0) packet.faults[segment] = FAULT_DEST;
        end
      end
      return packet;
    endfunction

    // Refill the queues
    function void refill();
      int choices[$];
      int dest;
      if (!generate_on) return;
      for (int pick = 0; pick < 8; pick++) if (dest_allowed[pick]) choices.push_back(pick);
      if (choices.size() == 0) return;
      while (generate_left != 0 && queued() < queue_target) begin
        dest = choices[$urandom_range(choices.size() - 1)];
        void'(add_random_packet(dest, min_segments + int'($urandom_range(max_segments - min_segments))));
        if (generate_left > 0) generate_left--;
      end
    endfunction

    // Set the traffic generator
    function void set_traffic(bit [7:0] dests, int packets, int segments_low, int segments_high, int length_low, int length_high);
      for (int dest = 0; dest < 8; dest++) dest_allowed[dest] = dests[dest];
      generate_left = packets;
      min_segments = segments_low;
      max_segments = segments_high;
      min_length = length_low;
      max_length = length_high;
      generate_on = 1;
    endfunction

    // Send the next beat
    function logic [67:0] transmit();
      logic [67:0] beat;
      int dest;

      for (int open_dest = 0; open_dest < 8; open_dest++) if (packet_open(open_dest)) last_open[open_dest] = cycle;
      refill();

      if (tx_state == TX_ACK) begin
        beat = training_beat(KIND_INIT_ACK, ack_seq, init_epoch);
        ack_seq = (ack_seq + 1) & 15;
        if (ack_faults > 0) begin
          beat = corrupt_ack(beat, int'(beat[5:4]));
          ack_faults--;
          ack_corrupted = 1;
          corrupted_end = cycle + 1;
          bringup_start = cycle + 1;
        end

        // Keep one lane from carrying INIT_ACK words
        if (dead_lane_beats > 0) begin
          beat[16 * dead_lane + 12] = !beat[16 * dead_lane + 12];
          dead_lane_beats--;
          ack_corrupted = 1;
          corrupted_end = cycle + 1;
          bringup_start = cycle + 1;
        end

        // Damage one lane of every other beat
        // The clean beats between them are whole INIT_ACK beats, on which the link may come up, so only the damaged
        // ones move the end of the corruption, and the 13-cycle minimum stays counted from the start of INIT_ACK.
        if (damaged_beats > 0) begin
          if (damaged_beats % 2 == 0) begin
            beat[16 * damaged_lane + 12] = !beat[16 * damaged_lane + 12];
            corrupted_end = cycle + 1;
          end
          damaged_beats--;
          ack_corrupted = 1;
        end

        // Turn lane 0 of an INIT_ACK beat into a side word once the link is up
        // The beat reaches the receiver with the link up. An INIT_ACK beat carries no side word, so its words-sent
        // count of 5, a gap on an output that has received nothing, must not reach the judge.
        if (ack_side_fault && status_up) begin
          beat[15:0] = make_side(SIDE_WORDS_SENT, (port + 1) % 8, 5);
          ack_side_fault = 0;
          ack_side_faults++;
        end

        // Clear a control bit on a link that has just come up
        // The plane takes the link down on this beat, and the INIT_ACK beats behind it are of the old epoch, so
        // the segments sent before the next INIT must not be stored.
        if (ack_lane_fault) begin
          beat[64] = 1'b0;
          ack_lane_fault = 0;
          relink_pending = 1;
          relink_faults++;
          model.error_max[port] += 1;
        end
        return beat;
      end
      // Send a queued beat, and show the model a trailer as it leaves
      // A line card that starts early builds its next segment here, and the trailer carries that segment's count.
      if (beats.size() > 0) begin
        beat = beats.pop_front();
        if (beats.size() == 0 && trailer_carrier >= 0) begin
          dest = early_ready() ? pick_dest() : -1;
          if (dest >= 0) begin
            build_segment(dest);
            beat[15:0] = early_side(dest);
          end
          model.trailer_beat(port, trailer_carrier, beat[15:0]);
          announce(beat[15:0], trailer_carrier);
          trailer_carrier = -1;
          trailer_cycle = cycle;
          if (dest >= 0) show_segment();
        end
        return beat;
      end

      // Send one control beat with a lane out of place, which takes the link down
      // A header with len 1 follows at once, which the receiver must ignore because it has already lost alignment.
      if (tx_state == TX_UP && misaligned) begin
        misaligned = 0;
        model.input_misaligned(port);
        beats.push_back({4'hF, KIND_HEADER, 3'(port), 5'd1, 52'h0});
        return {4'b0111, KIND_IDLE, 44'h0, next_side(cycle)};
      end

      // Start the next segment, one beat early when asked
      if (tx_state == TX_UP && !silent) begin
        dest = pick_dest();

        // Put a chosen words-sent count on one IDLE beat right ahead of the segment
        if (dest >= 0 && idle_count_of >= 0) begin
          beat = {4'hF, KIND_IDLE, 44'h0, make_side(SIDE_WORDS_SENT, idle_count_of, words_sent[idle_count_of])};
          idle_count_of = -1;
          build_segment(dest);
          model.idle_beat(port, beat[15:0]);
          announce(beat[15:0], -1);
          show_segment();
          return beat;
        end
        if (dest >= 0 && early_start) begin
          build_segment(dest);
          beat = {4'hF, KIND_IDLE, 44'h0, early_side(dest)};
          model.idle_beat(port, beat[15:0]);
          show_segment();
          return beat;
        end
        if (dest >= 0) begin
          build_segment(dest);
          show_segment();
          return beats.pop_front();
        end
      end

      // Send an IDLE beat, with the valid bit of its side word clear when asked
      beat = {4'hF, KIND_IDLE, 44'h0, idle_side_off ? 16'h0 : next_side(cycle)};
      if (tx_state == TX_UP) begin
        model.idle_beat(port, beat[15:0]);
        if (!idle_side_off) announce(beat[15:0], -1);
      end
      return beat;
    endfunction

    // Choose the queue of the next segment, or -1
    function int pick_dest();
      int dest;
      bit waiting;
      dest = -1;
      waiting = 0;

      // Serve a synchronized packet first while it has credits for its next segment
      // A packet held by the run ignores the request, as a line card stalled in mid-packet would.
      for (int sync_dest = 0; sync_dest < 8; sync_dest++) begin
        if (!sync_pending[sync_dest]) continue;
        if (!packet_open(sync_dest) || voq[sync_dest][0].hold_at == voq[sync_dest][0].sent) begin
          sync_pending[sync_dest] = 0;
          continue;
        end
        if (can_send(sync_dest)) return sync_dest;
      end

      // Take the next queue round robin
      for (int step = 0; step < 8; step++) begin
        int candidate;
        candidate = (schedule_pointer + step) % 8;
        if (!ready(candidate)) continue;
        if (can_send(candidate)) begin
          schedule_pointer = (candidate + 1) % 8;
          return candidate;
        end
        waiting = 1;
      end
      if (waiting && measure) credit_stalls++;
      return -1;
    endfunction

    // Check that the segment after a trailer may start one beat early
    function bit early_ready();
      return early_start && tx_state == TX_UP && !silent && !misaligned;
    endfunction

    // Carry a sent count of a segment just started, ahead of its header
    // The count includes that segment, so the plane must drop the side word when the header for the same output follows.
    function logic [15:0] early_side(int dest);
      early_kind = !early_kind;
      return early_kind ? make_side(SIDE_SEGMENTS_SENT, dest, segments_sent[dest]) : make_side(SIDE_WORDS_SENT, dest, words_sent[dest]);
    endfunction

    // Corrupt one field of one lane of an INIT_ACK beat
    // The lane follows seq, so no seq value arrives whole on all four lanes, and the field changes every four beats.
    function logic [67:0] corrupt_ack(logic [67:0] beat, int lane);
      case ((ack_fault_count / 4) % 5)
        0: beat[16 * lane + 12] = !beat[16 * lane + 12];
        1: beat[16 * lane + 8] = !beat[16 * lane + 8];
        2: beat[16 * lane + 2] = !beat[16 * lane + 2];
        3: beat[16 * lane] = !beat[16 * lane];
        default: beat[64 + lane] = 1'b0;
      endcase
      ack_fault_count++;
      return beat;
    endfunction

    // Check that a queue has a segment to send
    function bit ready(int dest);
      card_packet packet;
      if (voq[dest].size() == 0) return 0;
      packet = voq[dest][0];
      if (packet.sent == 0 && paused[dest]) return 0;
      return packet.hold_at != packet.sent;
    endfunction

    // Check the credits for the next segment
    function bit can_send(int dest);
      card_packet packet;
      packet = voq[dest][0];
      if (!word_credit_known[dest] || !desc_credit_known[dest]) return 0;
      if (oversend[dest]) return 1;
      return words_free(dest) >= packet.lengths[packet.sent] && descriptors_free(dest) >= 1;
    endfunction

    // Rotate through the sent counts
    // Note the cycle in which the carrier of a count that a dropped segment left behind is complete on the link. A
    // negative cycle marks a side word that is never sent, the one of a payload group cut short.
    function logic [15:0] next_side(longint complete);
      logic [15:0] word;
      int dest;
      if (side_hidden >= 0 && (side_pointer >> 1) == side_hidden) side_pointer = (side_pointer + 2) & 15;
      dest = side_pointer >> 1;
      if (side_pointer[0]) word = make_side(SIDE_SEGMENTS_SENT, dest, segments_sent[dest]);
      else word = make_side(SIDE_WORDS_SENT, dest, words_sent[dest]);
      if (tx_state == TX_UP && complete >= 0 && count_carried[dest][side_pointer[0]] == 0) count_carried[dest][side_pointer[0]] = complete;
      side_pointer = (side_pointer + 1) & 15;
      return word;
    endfunction

    // Note a sent count that the plane will judge
    // A side word that names its own segment's output is ignored, and the header's counts stand for it.
    function void announce(logic [15:0] word, int carrier);
      if (int'(word[12:10]) != carrier) unannounced[word[12:10]][word[13]] = 1'b0;
    endfunction

    // Build the next segment of a queue
    function void build_segment(int dest);
      card_packet packet;
      int length;
      int faults;
      logic [63:0] header;
      logic [63:0] payload[$];
      logic [31:0] crc;
      logic [15:0] side;
      logic [15:0] trailer_side;
      bit start;
      bit last;

      packet = voq[dest][0];
      built_groups.delete();
      length = packet.lengths[packet.sent];
      faults = packet.faults[packet.sent];
      if (relink_pending) relink_segments++;
      start = packet.sent == 0;
      last = packet.sent == packet.lengths.size() - 1;
      words_sent[dest] = (words_sent[dest] + length) & 255;
      segments_sent[dest] = (segments_sent[dest] + 1) & 255;
      sent_words[dest] += length;
      sent_descriptors[dest] += 1;

      // Build header and payload
      header = {KIND_HEADER, 3'(dest), 5'(length), start, last, 8'(packet.number), 8'(words_sent[dest]), 8'(segments_sent[dest]),
                3'(port), 7'(next_tag[dest]), next_side(cycle)};
      next_tag[dest] = (next_tag[dest] + 1) & 127;
      for (int word = 1; word < length; word++) payload.push_back({$urandom, $urandom});
      crc = 32'hFFFFFFFF;
      crc = crc_word(crc, header);
      foreach (payload[word]) crc = crc_word(crc, payload[word]);
      crc = ~crc;

      // Inject faults; a dropped segment's credits wait for the next count the plane reads
      unannounced[dest] = faults != 0 ? 2'b11 : 2'b00;
      if (faults & FAULT_CRC) crc = crc ^ 32'h0001_0000;
      if (faults & FAULT_DEST) header[59:57] = header[59:57] ^ 3'b011;
      if (faults & FAULT_LENGTH) header[56:52] = 5'd1;
      if (faults & FAULT_LENGTH_ZERO) header[56:52] = 5'd0;

      // Queue the beats
      // A header with a bad length is sent twice in a row, and the receiver must ignore the second, because it has
      // already lost framing.
      beats.push_back({4'hF, header});
      for (int word = 0; word < payload.size(); word++) begin
        if (word % 4 == 0) side = next_side(word / 4 < payload.size() / 4 ? cycle + word + 4 : -1);
        if (word % 4 == 0 && word / 4 < payload.size() / 4) built_groups.push_back(side);
        if (word == 0 && (faults & (FAULT_LENGTH | FAULT_LENGTH_ZERO))) beats.push_back({4'hF, header});
        else if (word / 4 < payload.size() / 4) beats.push_back({side[15 - 4 * (word % 4) -: 4], payload[word]});
        else beats.push_back({4'h0, payload[word]});
      end
      trailer_side = next_side(cycle + payload.size() + 1);
      if (trailer_count_of >= 0) begin
        trailer_side = make_side(SIDE_WORDS_SENT, trailer_count_of, words_sent[trailer_count_of]);
        trailer_count_of = -1;
      end
      beats.push_back({4'hF, crc, 16'h0, trailer_side});

      built_header = header;
      built_payload = payload;
      built_good = faults == 0;
      built_timeout_ok = packet.timeout_ok;
      if (faults != 0) count_carried[dest] = '{0, 0};

      packet.sent++;
      if (packet.sent == packet.lengths.size() || packet.sent == packet.abandon_at) begin
        void'(voq[dest].pop_front());
        sync_pending[dest] = 0;
      end
    endfunction

    // Show the plane's receiver the side words and the segment built last, in the order of their beats
    // The plane reads the segment's destination from the header as sent, a corrupted one included. The trailer's side
    // word goes to the model as the trailer leaves.
    function void show_segment();
      trailer_carrier = header_dest(built_header);
      model.header_beat(port, built_header);
      announce(built_header[15:0], trailer_carrier);
      foreach (built_groups[group]) begin
        model.group_side_word(port, trailer_carrier, built_groups[group]);
        announce(built_groups[group], trailer_carrier);
      end
      model.receive_segment(port, built_header, built_payload, built_good, built_timeout_ok);
    endfunction

    // Answer INIT
    function void enter_init();
      tx_state = TX_ACK;
      bringup_start = cycle;
      relink_pending = 0;
      ack_lane_fault = 0;
      beats.delete();
      trailer_carrier = -1;
      model.input_link_down(port);
      forget_link();
      for (int dest = 0; dest < 8; dest++) if (packet_open(dest)) void'(voq[dest].pop_front());
    endfunction

    // Wait for INIT after a core reset
    function void plane_reset();
      rx_state = RX_WAIT;
      status_up = 0;
      fall_pending = 0;
      expect_empty = 1;
      wait_cycles = 0;
      segment_left = 0;
      wait_beat = 'x;
    endfunction

    // Recognize training beats
    function bit is_training(logic [67:0] beat, logic [3:0] kind);
      return beat[67:64] == 4'hF && beat[63:60] == kind;
    endfunction

    function bit training_ok(logic [67:0] beat, logic [3:0] kind);
      return beat == training_beat(kind, int'(beat[7:4]), beat[EPOCH_BIT]);
    endfunction

    // Decode a beat from the transmit lanes
    function void receive(logic [67:0] beat);
      logic [3:0] control;
      logic [63:0] data;
      longint corrupted_from;
      control = beat[67:64];
      data = beat[63:0];
      if (measure) measured_cycles++;

      // Expect INIT of the other epoch soon after fm_link_up falls
      if (fall_pending && is_training(beat, KIND_INIT)) begin
        if (beat[EPOCH_BIT] != rise_epoch) fall_pending = 0;
        else if (cycle - fall_cycle >= EPOCH_TURN_CYCLES) begin
          bench_fail($sformatf("port %0d: INIT of epoch %0d still arrives %0d cycles after fm_link_up fell", port, rise_epoch, cycle - fall_cycle));
          fall_pending = 0;
        end
      end

      case (rx_state)
        RX_OFF: return;

        // Hold the reset value until INIT
        RX_WAIT: begin
          if (is_training(beat, KIND_INIT)) begin
            if (!training_ok(beat, KIND_INIT)) bench_fail($sformatf("port %0d: malformed INIT beat %h", port, beat));
            if (beat[EPOCH_BIT]) bench_fail($sformatf("port %0d: first INIT after a core reset has epoch 1", port));
            rx_state = RX_INIT;
            init_seq = int'(beat[7:4]);
            init_epoch = beat[EPOCH_BIT];
            model.egress_link_down(port, 0, -1, -1);
            if (tx_state != TX_ACK) begin
              enter_init();
              relink_ack_start = cycle;
            end
            bringup_start = cycle;
            return;
          end
          if (wait_cycles > 0 && beat !== wait_beat)
            bench_fail($sformatf("port %0d: transmit lanes change to %h before INIT", port, beat));
          wait_beat = beat;
          wait_cycles++;
          if (plane_in_reset) wait_cycles = 1;
          if (wait_cycles == 24) bench_fail($sformatf("port %0d: no INIT within 24 cycles of reset", port));
        end

        // Count INIT seq until the link is up
        RX_INIT: begin
          if (is_training(beat, KIND_INIT)) begin
            if (!training_ok(beat, KIND_INIT)) bench_fail($sformatf("port %0d: malformed INIT beat %h", port, beat));
            else if (int'(beat[7:4]) != ((init_seq + 1) & 15))
              bench_fail($sformatf("port %0d: INIT seq %0d after %0d", port, beat[7:4], init_seq));
            else if (beat[EPOCH_BIT] != init_epoch)
              bench_fail($sformatf("port %0d: INIT epoch changed to %0d while the link stayed down", port, beat[EPOCH_BIT]));
            init_seq = int'(beat[7:4]);
            return;
          end
          // Time a bring-up after corrupted INIT_ACK beats from the last of them
          // The bench also restarts the timing itself when it enables a port or starts its lanes. A corrupted flag
          // left from before then counts from that restart, as it did before the end of the corruption was kept.
          corrupted_from = corrupted_end > bringup_start ? corrupted_end : bringup_start;
          if (ack_faults > 0 || (ack_corrupted && cycle - bringup_start < BRINGUP_MIN_CYCLES))
            bench_fail($sformatf("port %0d: link came up on INIT_ACK beats with a corrupted lane", port));
          else if (ack_corrupted && cycle - corrupted_from > BRINGUP_CORRUPTED_CYCLES)
            bench_fail($sformatf("port %0d: link came up %0d cycles after its last corrupted INIT_ACK beat", port,
                                 cycle - corrupted_from));
          else if (!ack_corrupted && cycle - bringup_start > BRINGUP_CYCLES)
            bench_fail($sformatf("port %0d: link came up %0d cycles after INIT_ACK started", port, cycle - bringup_start));
          if (ack_corrupted)
            $display("%0d: port %0d: link up %0d cycles after the last corrupted INIT_ACK beat", cycle, port, cycle - corrupted_from);

          // Check that a link whose lane clocks restarted aligned on words captured after the restart
          if (lanes_restarted >= 0 && cycle - lanes_restarted < BRINGUP_MIN_CYCLES)
            bench_fail($sformatf("port %0d: link came up %0d cycles after its lane clocks restarted, before words captured since could align",
                                 port, cycle - lanes_restarted));
          lanes_restarted = -1;

          // Check that a link that went down waited for the new INIT_ACK beats
          if (relink_ack_start >= 0 && cycle - relink_ack_start < BRINGUP_MIN_CYCLES)
            bench_fail($sformatf("port %0d: link came up %0d cycles after INIT_ACK restarted, before those beats could reach the plane",
                                 port, cycle - relink_ack_start));
          relink_ack_start = -1;
          ack_corrupted = 0;
          rx_state = RX_UP;
          up_cycle = cycle;
          sides_since_up = 0;
          credits_seen = '0;
          last_change_at = 0;
          foreach (credit_seen_at[slot]) credit_seen_at[slot] = 0;
          if (tx_state == TX_ACK) begin
            tx_state = TX_UP;
            if (relink_pending) relink_up_cycle = cycle;
            else model.input_link_up(port);
          end
          receive_up(control, data, beat);
        end

        // Expect INIT again soon after a lane fault in the INIT_ACK beats
        RX_UP: begin
          if (relink_pending && cycle - relink_up_cycle > RELINK_CYCLES) begin
            bench_fail($sformatf("port %0d: link stayed up after a lane fault in its INIT_ACK beats", port));
            relink_pending = 0;
            model.input_link_up(port);
          end
          receive_up(control, data, beat);
        end
        default: ;
      endcase
    endfunction

    // Restart bring-up on INIT while the link is up
    // The plane toggles the epoch each time the link goes down.
    function void link_went_down(logic [67:0] beat);
      int transit_source;
      int transit_tag;
      transit_source = segment_left > 0 ? int'(segment_header[25:23]) : -1;
      transit_tag = int'(segment_header[22:16]);
      down_at_packet_end = segment_left == 0 ? model.egress_packet[port] == null : segment_left <= 6 && segment_header[50];
      link_downs++;
      up_length = cycle - up_cycle;
      expect_empty = 0;
      segment_left = 0;
      rx_state = RX_INIT;
      init_seq = int'(beat[7:4]);
      if (beat[EPOCH_BIT] == init_epoch)
        bench_fail($sformatf("port %0d: INIT epoch stayed %0d when the link went down", port, init_epoch));
      init_epoch = beat[EPOCH_BIT];
      model.egress_link_down(port, 1, transit_source, transit_tag);
      enter_init();
      relink_ack_start = cycle;
    endfunction

    // Decode a beat while the link is up
    function void receive_up(logic [3:0] control, logic [63:0] data, logic [67:0] beat);
      logic [31:0] crc;
      int group_end;

      // Accept control beats between segments
      if (segment_left == 0) begin
        if (is_training(beat, KIND_INIT)) begin
          if (!training_ok(beat, KIND_INIT)) bench_fail($sformatf("port %0d: malformed INIT beat %h", port, beat));
          if (!drop_allowed) bench_fail($sformatf("port %0d: link went down", port));
          link_went_down(beat);
          return;
        end
        if (control != 4'hF) begin
          bench_fail($sformatf("port %0d: control bits %b outside a segment (beat %h)", port, control, data));
          return;
        end
        if (data[63:60] == KIND_IDLE) begin
          plane_side(data[15:0], "an IDLE beat");
          return;
        end
        if (data[63:60] != KIND_HEADER) begin
          bench_fail($sformatf("port %0d: beat of kind %0d outside a segment (%h)", port, data[63:60], data));
          return;
        end
        segment_length = header_len(data);
        if (segment_length < 2) begin
          bench_fail($sformatf("port %0d: header with len %0d (%h)", port, segment_length, data));
          return;
        end
        if (measure) busy_beats++;
        model.tx_started[port]++;
        header_seen_cycle[data[25:23]] = cycle;
        segment_beat_cycle = cycle;
        segments_from[data[25:23]]++;
        segment_header = data;
        segment_payload.delete();
        segment_left = segment_length;
        payload_index = 0;
        segment_crc = crc_word(32'hFFFFFFFF, data);
        plane_side(data[15:0], "a header");
        return;
      end

      // Drop a segment cut by INIT
      if (is_training(beat, KIND_INIT) && training_ok(beat, KIND_INIT)) begin
        if (!drop_allowed) bench_fail($sformatf("port %0d: link went down inside a segment", port));
        link_went_down(beat);
        return;
      end
      if (measure) busy_beats++;
      segment_beat_cycle = cycle;

      // Collect payload and side words
      if (segment_left > 1) begin
        segment_payload.push_back(data);
        segment_crc = crc_word(segment_crc, data);
        group_end = 4 * ((segment_length - 1) / 4);
        if (payload_index < group_end) begin
          nibbles[15 - 4 * (payload_index % 4) -: 4] = control;
          if (payload_index % 4 == 3) plane_side(nibbles, "a payload group");
        end else if (control != 4'h0) begin
          bench_fail($sformatf("port %0d: control bits %b in a cut side word group", port, control));
        end
        payload_index++;
        segment_left--;
        return;
      end

      // Check the trailer
      segment_left = 0;
      crc = ~segment_crc;
      if (control != 4'hF || data[31:16] != 16'h0) begin
        bench_fail($sformatf("port %0d: malformed trailer %b %h", port, control, data));
      end
      trailer_seen_cycle[segment_header[25:23]] = cycle;
      plane_side(data[15:0], "a trailer");
      if (data[63:32] == crc) begin
        model.egress_segment(port, segment_header, segment_payload, 0);
      end else if (data[63:32] == ~crc) begin
        model.egress_segment(port, segment_header, segment_payload, 1);
      end else begin
        bench_fail($sformatf("port %0d: trailer CRC %h, expected %h (header %h)", port, data[63:32], crc, segment_header));
        model.egress_segment(port, segment_header, segment_payload, 0);
      end
    endfunction

    // Read a side word from the plane
    function void plane_side(logic [15:0] word, string carrier);
      int dest;
      int count;
      if (!side_valid(word)) begin
        bench_fail($sformatf("port %0d: side word %h from the plane is not valid", port, word));
        return;
      end
      dest = int'(word[12:10]);
      count = int'(word[9:2]);
      sides_since_up++;
      check_rotation(word);
      case (int'(word[14:13]))
        SIDE_WORD_CREDIT: begin
          credits_seen[2 * dest] = 1;
          word_credit(dest, count);
        end
        SIDE_DESC_CREDIT: begin
          credits_seen[2 * dest + 1] = 1;
          desc_credit(dest, count);
        end
        SIDE_SYNC: begin
          if (count != 0) bench_fail($sformatf("port %0d: synchronization side word with count %0d", port, count));
          sync_request(dest, carrier);
        end
        default: bench_fail($sformatf("port %0d: side word %h of type 3", port, word));
      endcase
      if (sides_since_up == 24 && credits_seen != 16'hFFFF)
        bench_fail($sformatf("port %0d: credits seen after link up %b", port, credits_seen));
    endfunction

    // Check that unchanged credits are repeated in turn
    // Once 40 side words have carried no change, each of the 16 credits must have come within the last 16.
    function void check_rotation(logic [15:0] word);
      int dest;
      int slot;
      bit changed;
      dest = int'(word[12:10]);
      slot = 2 * dest + int'(word[13]);
      case (int'(word[14:13]))
        SIDE_WORD_CREDIT: changed = !word_credit_known[dest] || int'(word[9:2]) != last_word_count[dest];
        SIDE_DESC_CREDIT: changed = !desc_credit_known[dest] || int'(word[9:2]) != last_desc_count[dest];
        default: changed = 1;
      endcase
      if (word[14:13] != 2'(SIDE_SYNC)) credit_seen_at[slot] = sides_since_up;
      if (changed) last_change_at = sides_since_up;
      if (sides_since_up - last_change_at < 40) return;
      foreach (credit_seen_at[slot_index]) begin
        if (sides_since_up - credit_seen_at[slot_index] > 16) begin
          bench_fail($sformatf("port %0d: %s credit for output %0d not repeated in %0d side words without a change", port,
                               slot_index % 2 ? "descriptor" : "word", slot_index / 2, sides_since_up - credit_seen_at[slot_index]));
          last_change_at = sides_since_up;
          break;
        end
      end
    endfunction

    // Take a word credit
    function void word_credit(int dest, int count);
      int delta;
      if (!word_credit_known[dest]) begin
        if (expect_empty ? count != 0 : count != 0 && count < 128)
          bench_fail($sformatf("port %0d: first word credit for output %0d is %0d", port, dest, count));
        freed_words[dest] = count == 0 ? 0 : count - 256;
        last_word_count[dest] = count;
        word_credit_known[dest] = 1;
        return;
      end
      delta = (count - last_word_count[dest]) & 255;
      if (delta > sent_words[dest] - freed_words[dest]) begin
        bench_fail($sformatf("port %0d: word credit for output %0d frees %0d words with %0d outstanding",
                             port, dest, delta, sent_words[dest] - freed_words[dest]));
        return;
      end
      freed_words[dest] += delta;
      last_word_count[dest] = count;
    endfunction

    // Take a descriptor credit
    function void desc_credit(int dest, int count);
      int delta;
      if (!desc_credit_known[dest]) begin
        if (expect_empty ? count != 0 : count != 0 && count < 256 - XPOINT_DESCRIPTORS)
          bench_fail($sformatf("port %0d: first descriptor credit for output %0d is %0d", port, dest, count));
        freed_descriptors[dest] = count == 0 ? 0 : count - 256;
        last_desc_count[dest] = count;
        desc_credit_known[dest] = 1;
        return;
      end
      delta = (count - last_desc_count[dest]) & 255;
      if (delta > sent_descriptors[dest] - freed_descriptors[dest]) begin
        bench_fail($sformatf("port %0d: descriptor credit for output %0d frees %0d with %0d outstanding",
                             port, dest, delta, sent_descriptors[dest] - freed_descriptors[dest]));
        return;
      end
      freed_descriptors[dest] += delta;
      last_desc_count[dest] = count;
      if (delta > 0) desc_freed_cycle[dest] = cycle;
    endfunction

    // Take a synchronization request
    function void sync_request(int dest, string carrier);
      syncs_seen[dest]++;
      sync_seen_cycle[dest] = cycle;
      sync_carrier[dest] = carrier;
      sync_segment_cycle[dest] = segment_beat_cycle;
      if (output_down_cycles[dest] > SYNC_LATE_CYCLES)
        bench_fail($sformatf("port %0d: synchronization for output %0d %0d cycles after its port was disabled or its link went down",
                             port, dest, output_down_cycles[dest]));
      if (cycle - last_open[dest] > 1000)
        bench_fail($sformatf("port %0d: synchronization for output %0d with no packet open", port, dest));
      if (packet_open(dest)) sync_pending[dest] = 1;
    endfunction

    // Compare fm_link_up with the link and count fm_error
    // A link that was up toggles its epoch when it goes down, so after fm_link_up falls it may rise again only once
    // INIT of the other epoch has arrived.
    function void status(bit link_up, bit error);
      bit seen_up;
      if (link_up && !status_up) begin
        if (fall_pending)
          bench_fail($sformatf("port %0d: fm_link_up rose again with no INIT of a new epoch since it fell at cycle %0d", port, fall_cycle));
        fall_pending = 0;
        rise_epoch = init_epoch;
      end else if (!link_up && status_up) begin
        fall_pending = 1;
        fall_cycle = cycle;
      end
      status_up = link_up;
      seen_up = rx_state == RX_UP;
      if (link_up != seen_up) link_mismatch++;
      else link_mismatch = 0;
      if (link_mismatch == 12)
        bench_fail($sformatf("port %0d: fm_link_up is %0d while the link is %s", port, link_up, seen_up ? "up" : "down"));
      if (error) begin
        error_pulses++;
        if (model.trace_errors) $display("%0d: port %0d: fm_error cycle %0d", cycle, port, error_pulses);
      end
    endfunction

  endclass

endpackage
