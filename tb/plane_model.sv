// Reference model of the plane

package plane_model_pkg;
  import link_format_pkg::*;

  // Track one packet of a flow
  class packet_record;
    int source;
    int dest;
    int number;
    int committed;
    int delivered;
    bit aborted;
    int abort_committed;
    bit timeout_ok;
    bit abort_seen;
    bit abort_segment;
    bit may_vanish;
    int words;

    function new(int source, int dest, int number);
      this.source = source;
      this.dest = dest;
      this.number = number;
      committed = 0;
      delivered = 0;
      aborted = 0;
      abort_committed = 0;
      timeout_ok = 0;
      abort_seen = 0;
      abort_segment = 0;
      may_vanish = 0;
      words = 0;
    endfunction
  endclass

  // Bound the packets that one egress link loss may take
  // Apart from the packet cut on the link, only packets read into the egress FIFO are lost. A read needs a free
  // entry, so every such packet but the last was read whole within the FIFO's words.
  class link_loss;
    int dest;
    longint at;
    int budget;
    int lost_words;
    int largest;
    int lost_packets;

    function new(int dest, longint at, int budget);
      this.dest = dest;
      this.at = at;
      this.budget = budget;
      lost_words = 0;
      largest = 0;
      lost_packets = 0;
    endfunction
  endclass

  // Hold one committed segment
  class stored_segment;
    logic [63:0] words[$];
    int tag;
    int index;
    int epoch;
    bit start;
    bit last;
    bit may_vanish;
    link_loss losses[$];
    packet_record packet;
  endclass

  class plane_model;

    // Keep flow state, indexed 8 * input + output
    stored_segment flow[64][$];
    packet_record open_packet[64];
    bit follows_abort[64];
    int aborted_number[64];
    bit vanish_continuations[64];
    int rx_words[64];
    int rx_segments[64];
    int held_words[64];
    int held_descriptors[64];
    int discards[64];

    // Keep port state
    bit input_up[8];
    logic [15:0] held_side[8];
    bit side_held[8];
    bit output_blocked[8];
    bit output_window[8];
    int epoch;

    // Follow each egress link
    packet_record egress_packet[8];
    int egress_source[8];
    bit round_robin[8];
    int last_start[8];
    int packet_starts[64];

    // Predict the counters
    int rx_commits[8];
    int rx_drops[8];
    int tx_segments[8];
    int tx_started[8];
    int aborts_sent[8];
    bit disturbed[8];

    // Bound the fm_error cycles
    int error_min[8];
    int error_max[8];
    bit trace_errors;

    function new();
      epoch = 0;
      trace_errors = 0;
      for (int index = 0; index < 64; index++) begin
        open_packet[index] = null;
        follows_abort[index] = 0;
        aborted_number[index] = -1;
        vanish_continuations[index] = 0;
        rx_words[index] = 0;
        rx_segments[index] = 0;
        held_words[index] = 0;
        held_descriptors[index] = 0;
        discards[index] = 0;
        packet_starts[index] = 0;
      end
      for (int port = 0; port < 8; port++) begin
        input_up[port] = 0;
        side_held[port] = 0;
        output_blocked[port] = 0;
        output_window[port] = 0;
        egress_packet[port] = null;
        egress_source[port] = 0;
        round_robin[port] = 0;
        last_start[port] = -1;
        clear_counts(port);
      end
    endfunction

    // Clear the counters of a port
    function void clear_counts(int port);
      rx_commits[port] = 0;
      rx_drops[port] = 0;
      tx_segments[port] = 0;
      tx_started[port] = 0;
      aborts_sent[port] = 0;
      disturbed[port] = 0;
      error_min[port] = 0;
      error_max[port] = 0;
    endfunction

    // Empty every buffer on core reset
    function void core_reset();
      epoch++;
      for (int index = 0; index < 64; index++) begin
        open_packet[index] = null;
        follows_abort[index] = 0;
        vanish_continuations[index] = 0;
        held_words[index] = 0;
        held_descriptors[index] = 0;
      end
      for (int port = 0; port < 8; port++) begin
        input_up[port] = 0;
        side_held[port] = 0;
        output_window[port] = 0;
        egress_packet[port] = null;
        clear_counts(port);
      end
    endfunction

    // Abort an open packet
    function void abort(int index);
      packet_record record;
      record = open_packet[index];
      record.aborted = 1;
      record.abort_committed = record.committed;
      open_packet[index] = null;
      follows_abort[index] = 1;
      aborted_number[index] = record.number;
    endfunction

    // Restart the received counts at link up
    function void input_link_up(int port);
      input_up[port] = 1;
      side_held[port] = 0;
      for (int dest = 0; dest < 8; dest++) begin
        rx_words[8 * port + dest] = 0;
        rx_segments[8 * port + dest] = 0;
      end
    endfunction

    // Abort every open packet when a link goes down
    function void input_link_down(int port);
      int aborted;
      side_held[port] = 0;
      if (!input_up[port]) return;
      input_up[port] = 0;
      aborted = 0;
      for (int dest = 0; dest < 8; dest++) begin
        if (open_packet[8 * port + dest] != null) begin
          abort(8 * port + dest);
          aborted++;
        end
      end
      error_max[port] += aborted;
    endfunction

    // Take the link down after a control beat out of alignment
    function void input_misaligned(int port);
      if (!input_up[port]) return;
      error_max[port] += 1;
      input_link_down(port);
    endfunction

    // Expect one fm_error cycle for each segment that breaks a rule, or one for each rule
    function void count_errors(int port, int rules, string rule);
      if (rules > 0) error_min[port] += 1;
      error_max[port] += rules;
      if (trace_errors && rules > 0) $display("%0d: port %0d: %s, fm_error %0d to %0d", cycle, port, rule, error_min[port], error_max[port]);
    endfunction

    // Free a gap in the sent counts, returning 1 for a gap and 2 when the link goes down
    function int judge_gap(int port, int index, int gap_words, int gap_segments);
      if (gap_words == 0 && gap_segments == 0) return 0;
      if (gap_words > 128 || gap_segments > 64) begin
        input_link_down(port);
        return 2;
      end
      rx_words[index] = (rx_words[index] + gap_words) & 255;
      rx_segments[index] = (rx_segments[index] + gap_segments) & 255;
      if (open_packet[index] != null) abort(index);
      return 1;
    endfunction

    // Judge a segment as the receiver will
    function void receive_segment(int port, logic [63:0] header, logic [63:0] payload[$], bit crc_good, bit timeout_ok);
      int dest;
      int length;
      int index;
      int rules;
      int gap;
      int number;
      bit start;
      bit last;
      packet_record record;
      stored_segment segment;

      if (!input_up[port]) return;
      dest = header_dest(header);
      length = header_len(header);
      index = 8 * port + dest;
      start = header[51];
      last = header[50];
      rules = 0;

      // Drop a segment that loses framing
      if (length < 2) begin
        rx_drops[port]++;
        count_errors(port, 1, "bad length");
        input_link_down(port);
        return;
      end

      // Drop a segment with a bad CRC
      if (!crc_good) begin
        rx_drops[port]++;
        count_errors(port, 1, $sformatf("bad CRC for output %0d", dest));
        if (open_packet[index] != null && open_packet[index].number == header_packet(header)) abort(index);
        return;
      end

      // Free a gap that the sent counts show
      gap = judge_gap(port, index, (int'(header[41:34]) - rx_words[index] - length) & 255,
                      (int'(header[33:26]) - rx_segments[index] - 1) & 255);
      if (gap == 2) begin
        count_errors(port, 1, "gap too large");
        return;
      end
      rules += gap;

      // Discard a segment with no room, aborting the packet that it continues
      if (output_blocked[dest] && (held_words[index] + length > XPOINT_WORDS || held_descriptors[index] >= XPOINT_DESCRIPTORS)) begin
        rx_words[index] = (rx_words[index] + length) & 255;
        rx_segments[index] = (rx_segments[index] + 1) & 255;
        rx_drops[port]++;
        discards[index]++;
        if (!start && open_packet[index] != null) abort(index);
        count_errors(port, rules + 1, $sformatf("no room at output %0d", dest));
        return;
      end
      rx_words[index] = (rx_words[index] + length) & 255;
      rx_segments[index] = (rx_segments[index] + 1) & 255;

      // Discard a continuation with no open packet, silently when its own packet was aborted
      if (!start && open_packet[index] == null) begin
        rx_drops[port]++;
        discards[index]++;
        if (!(follows_abort[index] && aborted_number[index] == header_packet(header))) rules++;
        count_errors(port, rules, $sformatf("continuation to output %0d discarded", dest));
        return;
      end

      // Abort an open packet on a new start
      if (start && open_packet[index] != null) begin
        abort(index);
        rules++;
      end
      count_errors(port, rules, $sformatf("gap or new start at output %0d", dest));

      // Commit the segment
      rx_commits[port]++;
      if (output_blocked[dest]) begin
        held_words[index] += length;
        held_descriptors[index]++;
      end
      if (start) begin
        // Pass the number through a variable: Verilator 5.046 gives 0 for a function call as a constructor argument.
        number = header_packet(header);
        record = new(port, dest, number);
        record.timeout_ok = timeout_ok;
        record.may_vanish = output_window[dest];
        follows_abort[index] = 0;
        vanish_continuations[index] = 0;
        open_packet[index] = last ? null : record;
      end else begin
        record = open_packet[index];
        if (last) open_packet[index] = null;
      end
      segment = new();
      segment.words.push_back({header[63:16], 16'h0});
      foreach (payload[word]) segment.words.push_back(payload[word]);
      segment.tag = int'(header[22:16]);
      segment.index = record.committed;
      segment.epoch = epoch;
      segment.start = start;
      segment.last = last;
      segment.may_vanish = output_window[dest] || record.may_vanish || (!start && vanish_continuations[index]);
      segment.packet = record;
      record.committed++;
      record.words += length;
      flow[index].push_back(segment);
    endfunction

    // Judge a sent count, returning 1 for a gap and 2 when the link goes down
    function int judge_side_word(int port, logic [15:0] word);
      int index;
      if (!input_up[port] || !side_valid(word)) return 0;
      index = 8 * port + int'(word[12:10]);
      if (word[14:13] == 2'(SIDE_WORDS_SENT)) return judge_gap(port, index, (int'(word[9:2]) - rx_words[index]) & 255, 0);
      if (word[14:13] == 2'(SIDE_SEGMENTS_SENT)) return judge_gap(port, index, 0, (int'(word[9:2]) - rx_segments[index]) & 255);
      return 0;
    endfunction

    // Bound the side word of a header with len below 2
    // The receiver may judge it before it loses framing, or not at all. The link down aborts the packet that its gap
    // would abort, so only an fm_error cycle for a gap with no open packet is in doubt.
    function void side_word_at_loss(int port, logic [15:0] word);
      int index;
      int gap;
      if (!input_up[port] || !side_valid(word)) return;
      index = 8 * port + int'(word[12:10]);
      if (word[14:13] == 2'(SIDE_WORDS_SENT)) gap = (int'(word[9:2]) - rx_words[index]) & 255;
      else if (word[14:13] == 2'(SIDE_SEGMENTS_SENT)) gap = (int'(word[9:2]) - rx_segments[index]) & 255;
      else gap = 0;
      if (gap != 0 && open_packet[index] == null) error_max[port] += 1;
    endfunction

    // Judge the held side word with the beat after it
    // A header for the output that the word names carries counts that include the word's, so the word is dropped.
    function int release_side_word(int port, int header_dest);
      side_held[port] = 0;
      if (header_dest == int'(held_side[port][12:10])) return 0;
      return judge_side_word(port, held_side[port]);
    endfunction

    // Judge the held side word at an IDLE beat, and hold the IDLE beat's own
    function void idle_beat(int port, logic [15:0] word);
      if (side_held[port] && release_side_word(port, -1) != 0)
        count_errors(port, 1, $sformatf("sent count gap at output %0d", int'(held_side[port][12:10])));
      held_side[port] = word;
      side_held[port] = 1;
    endfunction

    // Take the side words judged at a header: the held one and the header's own
    // Both may raise fm_error in the same cycle. A header with len below 2 is in alignment, so the held word is judged
    // with it and its gap takes a cycle of its own ahead of the bad length's.
    function void header_beat(int port, logic [63:0] header);
      int dest;
      int rules;
      dest = header_dest(header);
      if (header_len(header) < 2) begin
        if (side_held[port] && release_side_word(port, dest) != 0)
          count_errors(port, 1, $sformatf("sent count gap at output %0d ahead of a bad length", int'(held_side[port][12:10])));
        if (dest != int'(header[12:10])) side_word_at_loss(port, header[15:0]);
        return;
      end
      rules = 0;
      if (side_held[port] && release_side_word(port, dest) != 0) rules++;
      if (dest != int'(header[12:10]) && judge_side_word(port, header[15:0]) != 0) rules++;
      count_errors(port, rules, "sent count gap at a header");
    endfunction

    // Take the side word of a whole payload group
    function void group_side_word(int port, int dest, logic [15:0] word);
      if (dest == int'(word[12:10])) return;
      if (judge_side_word(port, word) != 0) count_errors(port, 1, $sformatf("sent count gap at output %0d in a payload group", int'(word[12:10])));
    endfunction

    // Hold the side word of a trailer for the next beat, unless it names the segment's own output
    function void trailer_beat(int port, int dest, logic [15:0] word);
      if (dest == int'(word[12:10])) return;
      held_side[port] = word;
      side_held[port] = 1;
    endfunction

    // Block or release an output
    function void set_blocked(int dest, bit blocked);
      output_blocked[dest] = blocked;
      if (!blocked) begin
        for (int port = 0; port < 8; port++) begin
          held_words[8 * port + dest] = 0;
          held_descriptors[8 * port + dest] = 0;
        end
      end
    endfunction

    // Let a disabled output free its column
    function void output_disabled(int dest, bit window);
      output_window[dest] = window;
      if (!window) return;
      disturbed[dest] = 1;
      error_max[dest] += 8;
      for (int port = 0; port < 8; port++) begin
        for (int entry = 0; entry < flow[8 * port + dest].size(); entry++) flow[8 * port + dest][entry].may_vanish = 1;
        if (open_packet[8 * port + dest] != null) open_packet[8 * port + dest].may_vanish = 1;
        vanish_continuations[8 * port + dest] = 1;
      end
    endfunction

    // Let a downed link drop the packet in progress and the packets read behind it
    // The packet cut on the link loses its rest. If it was stored whole and its later segments fit in the egress
    // FIFO, the output may have read ahead into the head packets of its column, as many as the FIFO's words hold
    // with the last one read in part, and each such packet is lost whole. The model cannot see which, so it lets the
    // head packets of every flow go and charges each one that goes to a loss that it fits.
    function void egress_link_down(int dest, bit was_up, int transit_source, int transit_tag);
      packet_record cut;
      link_loss loss;
      int budget;
      cut = egress_packet[dest];
      egress_packet[dest] = null;
      if (was_up) disturbed[dest] = 1;

      // Take the packet whose first segment was on the link as the one cut
      if (cut == null && transit_source >= 0)
        for (int entry = 0; entry < flow[8 * transit_source + dest].size(); entry++)
          if (flow[8 * transit_source + dest][entry].tag == transit_tag) begin
            cut = flow[8 * transit_source + dest][entry].packet;
            break;
          end

      // Drop the segments of earlier core resets
      for (int port = 0; port < 8; port++)
        while (flow[8 * port + dest].size() > 0 && flow[8 * port + dest][0].epoch != epoch) void'(flow[8 * port + dest].pop_front());

      // Let the rest of the cut packet go, and size the read-ahead
      // The cut packet is lost by this loss alone, so an earlier loss that let it go as a head packet is struck off.
      // Charged there, it would count against that loss's read-ahead although it was sent after it.
      budget = EGRESS_FIFO_WORDS;
      if (cut != null) begin
        int index;
        bit in_transit;
        index = 8 * cut.source + dest;
        if (open_packet[index] == cut) begin
          vanish_continuations[index] = 1;
          budget = 0;
        end
        in_transit = 1;
        for (int entry = 0; entry < flow[index].size(); entry++) begin
          if (flow[index][entry].packet != cut) continue;
          flow[index][entry].may_vanish = 1;
          flow[index][entry].losses.delete();
          if (!in_transit) budget -= flow[index][entry].words.size();
          in_transit = 0;
        end
      end
      if (trace_errors)
        $display("%0d: egress %0d: link loss, %s, up to %0d words read ahead", cycle, dest,
                 cut == null ? "no packet cut" : $sformatf("packet %0d from input %0d cut", cut.number, cut.source), budget < 0 ? 0 : budget);
      if (budget <= 0) return;
      loss = new(dest, cycle, budget);

      // Let the head packets of each flow go, up to the FIFO's words
      // Packets that an earlier loss already let go may have gone then, so they take no room in this one.
      for (int port = 0; port < 8; port++) begin
        int index;
        int words_before;
        packet_record candidate;
        bit earlier;
        index = 8 * port + dest;
        words_before = 0;
        candidate = null;
        earlier = 0;
        for (int entry = 0; entry < flow[index].size(); entry++) begin
          stored_segment segment;
          segment = flow[index][entry];
          if (segment.packet == cut || (segment.may_vanish && segment.losses.size() == 0)) continue;
          if (segment.packet != candidate) begin
            if (candidate != null && !earlier) words_before += candidate.words;
            if (words_before >= budget) break;
            candidate = segment.packet;
            earlier = segment.may_vanish;
          end
          segment.may_vanish = 1;
          segment.losses.push_back(loss);
        end
        if (candidate != null && open_packet[index] == candidate) vanish_continuations[index] = 1;
      end
    endfunction

    // Charge a packet that went missing to the earliest link loss that it fits
    function void segment_lost(stored_segment segment);
      int words;
      int last;
      if (segment.losses.size() == 0 || segment.index != 0) return;
      words = segment.packet.words;
      last = segment.losses.size() - 1;
      for (int item = 0; item <= last; item++) begin
        link_loss loss;
        loss = segment.losses[item];
        if (item < last && loss.lost_words + words - (words > loss.largest ? words : loss.largest) + 1 > loss.budget) continue;
        loss.lost_packets++;
        loss.lost_words += words;
        if (trace_errors)
          $display("%0d: egress %0d: packet %0d from input %0d (%0d words) lost at the link loss of cycle %0d", cycle, loss.dest,
                   segment.packet.number, segment.packet.source, words, loss.at);
        if (words > loss.largest) loss.largest = words;
        if (loss.lost_words - loss.largest + 1 > loss.budget)
          bench_fail($sformatf("egress %0d: the link loss at cycle %0d took %0d packets of %0d words, more than the egress FIFO can have read (%0d words)",
                               loss.dest, loss.at, loss.lost_packets, loss.lost_words, loss.budget));
        break;
      end
    endfunction

    // Check a segment on an egress link
    function void egress_segment(int dest, logic [63:0] header, logic [63:0] payload[$], bit inverted);
      int source;
      int tag;
      int index;
      int found;
      bit start;
      bit last;
      stored_segment segment;
      packet_record record;

      start = header[51];
      last = header[50];
      tx_segments[dest]++;

      // Check an abort segment
      if (inverted && last) begin
        aborts_sent[dest]++;
        if (start || header_len(header) != 2 || payload.size() != 1 || payload[0] != 64'h0)
          bench_fail($sformatf("egress %0d: abort segment malformed, header %h", dest, header));
        record = egress_packet[dest];
        if (record == null) begin
          bench_fail($sformatf("egress %0d: abort segment with no packet in progress", dest));
          return;
        end
        if (header_packet(header) != record.number)
          bench_fail($sformatf("egress %0d: abort segment for packet %0d, packet %0d from input %0d in progress",
                               dest, header_packet(header), record.number, record.source));
        if (record.aborted && record.delivered == record.abort_committed) begin
        end else if (record.timeout_ok) begin
          index = 8 * record.source + dest;
          for (int entry = 0; entry < flow[index].size(); entry++) begin
            if (flow[index][entry].start) break;
            flow[index][entry].may_vanish = 1;
          end
          if (open_packet[index] == record) vanish_continuations[index] = 1;
        end else begin
          bench_fail($sformatf("egress %0d: abort segment for packet %0d from input %0d, which was not aborted (%0d of %0d segments sent)",
                               dest, record.number, record.source, record.delivered, record.committed));
        end
        record.abort_seen = 1;
        record.abort_segment = 1;
        egress_packet[dest] = null;
        return;
      end

      // Find the segment in its flow
      source = int'(header[25:23]);
      tag = int'(header[22:16]);
      index = 8 * source + dest;
      if (header_dest(header) != dest)
        bench_fail($sformatf("egress %0d: header names output %0d", dest, header_dest(header)));
      found = -1;
      for (int entry = 0; entry < flow[index].size(); entry++) begin
        if (flow[index][entry].tag == tag) begin
          found = entry;
          break;
        end
      end
      if (found < 0) begin
        bench_fail($sformatf("egress %0d: segment from input %0d tag %0d was never committed (header %h)", dest, source, tag, header));
        egress_packet[dest] = null;
        return;
      end
      for (int entry = 0; entry < found; entry++) begin
        if (!flow[index][0].may_vanish)
          bench_fail($sformatf("egress %0d: segment %0d of packet %0d from input %0d is missing",
                               dest, flow[index][0].index, flow[index][0].packet.number, source));
        else segment_lost(flow[index][0]);
        void'(flow[index].pop_front());
      end
      segment = flow[index].pop_front();
      record = segment.packet;

      // Compare the words
      if (header[63:16] != segment.words[0][63:16])
        bench_fail($sformatf("egress %0d: header %h, expected %h", dest, header[63:16], segment.words[0][63:16]));
      if (payload.size() + 1 != segment.words.size()) begin
        bench_fail($sformatf("egress %0d: %0d payload words, expected %0d", dest, payload.size(), segment.words.size() - 1));
      end else begin
        foreach (payload[word]) begin
          if (payload[word] != segment.words[word + 1]) begin
            bench_fail($sformatf("egress %0d: input %0d packet %0d segment %0d word %0d is %h, expected %h",
                                 dest, source, record.number, segment.index, word + 1, payload[word], segment.words[word + 1]));
            break;
          end
        end
      end

      // Check packet contiguity and, where every input is eligible, strict rotation
      if (start) begin
        if (round_robin[dest] && last_start[dest] >= 0 && source != (last_start[dest] + 1) % 8)
          bench_fail($sformatf("egress %0d: packet from input %0d follows one from input %0d while every input was eligible",
                               dest, source, last_start[dest]));
        last_start[dest] = source;
        packet_starts[index]++;
        if (egress_packet[dest] != null)
          bench_fail($sformatf("egress %0d: packet %0d from input %0d starts inside packet %0d from input %0d",
                               dest, record.number, source, egress_packet[dest].number, egress_packet[dest].source));
      end else if (egress_packet[dest] != record) begin
        bench_fail($sformatf("egress %0d: segment %0d of packet %0d from input %0d arrives outside its packet",
                             dest, segment.index, record.number, source));
      end
      if (segment.index != record.delivered)
        bench_fail($sformatf("egress %0d: packet %0d from input %0d sends segment %0d after %0d segments",
                             dest, record.number, source, segment.index, record.delivered));
      record.delivered = segment.index + 1;

      // End the packet
      if (inverted) begin
        aborts_sent[dest]++;
        if (!(record.aborted && segment.index == record.abort_committed - 1))
          bench_fail($sformatf("egress %0d: segment %0d of packet %0d from input %0d has an inverted CRC but was not the last of an aborted packet",
                               dest, segment.index, record.number, source));
        record.abort_seen = 1;
        egress_packet[dest] = null;
      end else if (last) begin
        egress_packet[dest] = null;
      end else begin
        egress_packet[dest] = record;
      end
    endfunction

    // Count segments still to leave
    function int pending(int dest);
      int count;
      count = 0;
      for (int port = 0; port < 8; port++)
        for (int entry = 0; entry < flow[8 * port + dest].size(); entry++)
          if (!flow[8 * port + dest][entry].may_vanish) count++;
      return count;
    endfunction

    // Check that every segment has left
    function void check_drained(int dest, string phase);
      int missing;
      missing = 0;
      for (int port = 0; port < 8; port++) begin
        for (int entry = 0; entry < flow[8 * port + dest].size(); entry++) begin
          if (flow[8 * port + dest][entry].may_vanish) segment_lost(flow[8 * port + dest][entry]);
          if (!flow[8 * port + dest][entry].may_vanish) begin
            if (missing < 3)
              bench_fail($sformatf("%s: segment %0d of packet %0d from input %0d to output %0d never left",
                                   phase, flow[8 * port + dest][entry].index, flow[8 * port + dest][entry].packet.number, port, dest));
            missing++;
          end
        end
        flow[8 * port + dest].delete();
      end
      if (egress_packet[dest] != null)
        bench_fail($sformatf("%s: packet %0d from input %0d left open on egress %0d",
                             phase, egress_packet[dest].number, egress_packet[dest].source, dest));
    endfunction

  endclass

endpackage
