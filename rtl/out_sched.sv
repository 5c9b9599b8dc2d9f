// Output scheduler

module out_sched
  import xbar_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic port_enabled,
  input logic link_up,
  input logic [15:0] cfg_lock_timeout,
  input logic lk_grant,
  input logic lk_deny,
  input logic [7:0] lk_busy,
  input logic [7:0] queue_nonempty,
  input logic [7:0] queue_complete,
  input logic [7:0] queue_partial,
  input logic [7:0] head_start,
  input logic [7:0] head_end,
  input logic [7:0] head_abort,
  input logic [39:0] head_len,
  input logic [7:0] abort_missed,
  input logic egress_space,
  output logic [7:0] pop,
  output logic read_valid,
  output logic [7:0] read_input,
  output logic read_first,
  output logic read_last,
  output logic read_bad,
  output logic abort_word_valid,
  output logic abort_word_header,
  output logic free_valid,
  output logic [7:0] free_input,
  output logic [4:0] free_words,
  output logic egress_reserve,
  output logic flush,
  output logic [7:0] dq_out_valid,
  output logic [4:0] dq_out_words,
  output logic dq_out_desc,
  output logic [7:0] dq_out_sync,
  output logic lk_req_valid,
  output logic [2:0] lk_req_input,
  output logic lk_rel_valid,
  output logic [2:0] lk_rel_input,
  output logic ev_abort,
  output logic lock_held
);

  typedef enum logic [1:0] {
    ABORT_NONE,
    ABORT_HEADER,
    ABORT_PAYLOAD
  } abort_step_t;

  // Link state
  logic port_disabled;
  logic link_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b1;
      port_disabled <= 1'b1;
    end else begin
      flush <= !(port_enabled & link_up);
      port_disabled <= !port_enabled;
    end
  end

  assign link_ok = !flush;

  // Lock answer boundary registers
  logic grant_seen;
  logic deny_seen;
  logic [7:0] busy_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_seen <= 1'b0;
      deny_seen <= 1'b0;
      busy_seen <= '0;
    end else begin
      grant_seen <= lk_grant;
      deny_seen <= lk_deny;
      busy_seen <= lk_busy;
    end
  end

  // Scheduler state
  logic busy;
  logic [7:0] current;
  logic current_locked;
  logic [4:0] words_left;
  logic segment_end;
  logic segment_bad;
  abort_step_t abort_step;
  logic [15:0] wait_count;
  logic [7:0] pointer_mask;
  logic [7:0] after_mask;
  logic [7:0] skip;
  logic [7:0] held;
  logic [7:0] unused;
  logic [7:0] release_pending;
  logic request_open;
  logic request_started;
  logic request_ended;
  logic fresh_start;
  logic [7:0] request_ready;
  logic [7:0] request_partial;
  logic [7:0] request_mask;
  logic [7:0] request_pick;
  logic request_issue;
  logic [7:0] free_pick;
  logic free_pick_disabled;
  logic [7:0] free_mask;

  // Select the current and the picked input's queue head
  logic [4:0] current_len;
  logic [4:0] free_len;
  logic current_nonempty;
  logic current_end;
  logic current_abort;
  logic current_missed;

  always_comb begin
    current_len = '0;
    free_len = '0;
    for (int source = 0; source < PORTS; source++) begin
      current_len = current_len | (current[source] ? head_len[5*source +: 5] : 5'd0);
      free_len = free_len | (free_pick[source] ? head_len[5*source +: 5] : 5'd0);
    end
  end

  assign current_nonempty = |(current & queue_nonempty);
  assign current_end = |(current & head_end);
  assign current_abort = |(current & head_abort);
  assign current_missed = |(current & abort_missed);

  // Decide this cycle's step
  logic run;
  logic drop;
  logic drop_remainder;
  logic segment_active;
  logic word_last;
  logic [7:0] free_candidate;
  logic free_ready;
  logic word_issue;
  logic free_go;
  logic segment_start;
  logic abort_issue;
  logic waiting;
  logic timeout;
  logic notice_abort;
  logic abort_start;
  logic finish;
  logic current_release;

  assign run = busy & link_ok;
  assign drop = busy & !link_ok;
  assign segment_active = words_left != 5'd0;
  assign drop_remainder = drop & segment_active;
  assign word_last = words_left == 5'd1;

  // Free whole segments of a disabled port, and of a packet being skipped
  // A pick stays good for the next cycle, because only its own free changes its queue head then.
  // A pick made while disabled is dropped if the port has just been enabled.
  assign free_candidate = queue_nonempty & (port_disabled ? 8'hFF : (skip & ~head_start));
  assign free_ready = (free_pick != 8'h00) & !(free_pick_disabled & !port_disabled);

  // Read a segment's words back to back, and let a whole free in only between segments or in a stall
  // A packet's first segment goes ahead of a pending whole free, which takes the next gap, so that the
  // first word of a granted packet is read in time.
  assign word_issue = run & segment_active & egress_space;
  assign free_go = free_ready & !drop_remainder & !word_issue & !segment_start;
  assign segment_start = run & !segment_active & (abort_step == ABORT_NONE) & current_nonempty & egress_space
      & (!free_ready | fresh_start);
  assign abort_issue = run & !segment_active & (abort_step != ABORT_NONE) & egress_space;

  // Time a partly stored packet that has nothing left to read
  assign waiting = run & !segment_active & (abort_step == ABORT_NONE) & !current_nonempty;
  assign timeout = waiting & (wait_count >= cfg_lock_timeout);

  // End the packet with an abort segment once its own segments have all left
  assign notice_abort = run & current_missed & !segment_end & (abort_step == ABORT_NONE);
  assign abort_start = timeout | notice_abort;

  assign finish = (word_issue & word_last & segment_end) | (abort_issue & (abort_step == ABORT_PAYLOAD));

  // Eligibility and grant
  logic [7:0] eligible;
  logic [7:0] locked_eligible;
  logic [7:0] locked_mask;
  logic [7:0] grant_mask;
  logic [7:0] rotation_grant;
  logic [7:0] rotation_mask;
  logic [7:0] grant_pick;
  logic [7:0] grant_next_mask;
  logic grant_any;
  logic lock_first;
  logic start_packet;

  assign eligible = {8{link_ok}} & ~skip & (queue_complete | (queue_partial & unused));
  assign locked_eligible = eligible & unused;
  assign lock_first = |locked_eligible;

  // Use the pointer as it will stand once the current packet has ended
  assign grant_mask = busy ? after_mask : pointer_mask;

  round_robin_pick #(
    .WIDTH(PORTS)
  ) u_grant_pick (
    .request(eligible),
    .mask(grant_mask),
    .grant(rotation_grant),
    .next_mask(rotation_mask),
    .any(grant_any)
  );

  assign locked_mask[0] = 1'b0;

  for (genvar position = 1; position < PORTS; position++) begin : g_locked_mask
    assign locked_mask[position] = |unused[position-1:0];
  end

  // Serve an unused lock first
  assign grant_pick = lock_first ? locked_eligible : rotation_grant;
  assign grant_next_mask = lock_first ? locked_mask : rotation_mask;
  assign start_packet = (!busy | finish) & grant_any;

  // Place a granted lock
  // The requested packet can become complete and start without its lock before the grant arrives, at the
  // earliest in the request's own cycle. The lock then goes to that packet while it is being sent. One that an
  // abort cut short can start its last segment before the grant, three cycles later, so a lock that reaches a
  // packet after that is released when the packet ends. It can also end before the grant, and its lock is then
  // released at once, so that the input's next packet does not take it without a request of its own.
  logic [7:0] answer_input;
  logic lock_granted;
  logic [7:0] lock_added;
  logic [7:0] lock_new;
  logic [7:0] lock_spent;
  logic [7:0] lock_lost;
  logic [7:0] lock_idle;
  logic [7:0] started_input;
  logic started_request;
  logic [7:0] lock_to_current;
  logic [7:0] lock_unused;
  logic current_held;

  assign answer_input = 8'h01 << lk_req_input;
  assign lock_granted = grant_seen & request_open;
  assign lock_added = lock_granted ? answer_input : 8'h00;
  assign lock_new = link_ok & !request_ended ? lock_added : 8'h00;
  assign lock_spent = request_ended ? lock_added : 8'h00;
  assign started_input = start_packet ? grant_pick : 8'h00;

  // Give back an unused lock whose input has nothing queued
  assign lock_idle = unused & ~queue_nonempty;

  // Forget a lock that the arbiter has freed because its input was disabled
  assign lock_lost = held & ~busy_seen;

  // Note a start of the requested input, seen from the cycle after it and while that packet is sent
  // A start after the requested packet has ended is the input's next packet, which the request does not cover.
  assign started_request = (request_started | (fresh_start & ((current & answer_input) != 8'h00))) & !request_ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_start <= 1'b0;
      request_started <= 1'b0;
      request_ended <= 1'b0;
    end else begin
      fresh_start <= start_packet;
      request_started <= !request_issue & !drop & !finish & started_request;
      request_ended <= !request_issue & (request_ended | (started_request & (drop | finish)));
    end
  end

  // A lock that reaches the current packet is released at once if its last segment starts in the same cycle.
  assign lock_to_current = started_request ? lock_new : 8'h00;
  assign lock_unused = started_request ? 8'h00 : (lock_new & ~started_input);
  assign current_held = current_locked | (lock_to_current != 8'h00);
  assign current_release = current_held & ((segment_start & current_end) | abort_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      current <= '0;
      current_locked <= 1'b0;
      words_left <= '0;
      segment_end <= 1'b0;
      segment_bad <= 1'b0;
      abort_step <= ABORT_NONE;
      pointer_mask <= '1;
      after_mask <= '1;
    end else if (start_packet) begin
      busy <= 1'b1;
      current <= grant_pick;
      current_locked <= |(grant_pick & ((unused & ~lock_lost) | (started_request ? 8'h00 : lock_new)));
      words_left <= '0;
      segment_end <= 1'b0;
      segment_bad <= 1'b0;
      abort_step <= ABORT_NONE;
      pointer_mask <= grant_mask;
      after_mask <= grant_next_mask;
    end else if (drop | finish) begin
      busy <= 1'b0;
      current_locked <= 1'b0;
      words_left <= '0;
      segment_end <= 1'b0;
      abort_step <= ABORT_NONE;
      pointer_mask <= after_mask;
    end else begin
      if (segment_start) begin
        words_left <= current_len - 5'd1;
        segment_end <= current_end;
        segment_bad <= current_abort;
      end else if (word_issue) begin
        words_left <= words_left - 5'd1;
      end
      if (abort_start) begin
        abort_step <= ABORT_HEADER;
      end else if (abort_issue) begin
        abort_step <= ABORT_PAYLOAD;
      end
      if (current_release | ((current & lock_lost) != 8'h00)) begin
        current_locked <= 1'b0;
      end else if (lock_to_current != 8'h00) begin
        current_locked <= 1'b1;
      end
    end
  end

  // Count waiting cycles, starting at one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 16'd1;
    end else if (waiting) begin
      wait_count <= wait_count + 16'd1;
    end else begin
      wait_count <= 16'd1;
    end
  end

  // Skip the rest of a packet that was cut off
  // Every input skips from the time its port is disabled, because the start of a packet freed then can be
  // followed by its later segments once the port is enabled again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= '0;
    end else begin
      for (int source = 0; source < PORTS; source++) begin
        if (port_disabled | (current[source] & (timeout | (drop & (abort_step == ABORT_NONE) & !segment_end)))) begin
          skip[source] <= 1'b1;
        end else if (queue_nonempty[source] & head_start[source]) begin
          skip[source] <= 1'b0;
        end
      end
    end
  end

  // Pick the next whole free a cycle ahead, passing over the input freed now
  logic [7:0] free_pick_next;
  logic [7:0] free_next_mask;
  logic free_any;

  round_robin_pick #(
    .WIDTH(PORTS)
  ) u_free_pick (
    .request(free_candidate & ~(free_go ? free_pick : 8'h00)),
    .mask(free_mask),
    .grant(free_pick_next),
    .next_mask(free_next_mask),
    .any(free_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick <= '0;
      free_pick_disabled <= 1'b0;
      free_mask <= '1;
    end else begin
      free_pick <= free_pick_next;
      free_pick_disabled <= port_disabled;
      if (free_any) begin
        free_mask <= free_next_mask;
      end
    end
  end

  // Issue reads, abort words and frees
  logic consume;
  logic [7:0] consume_input;
  logic [4:0] consume_words;

  assign read_valid = word_issue | segment_start;
  assign read_input = current;
  assign read_first = segment_start;
  assign read_last = word_issue & word_last;
  assign read_bad = word_issue & word_last & segment_bad;

  assign abort_word_valid = abort_issue;
  assign abort_word_header = abort_step == ABORT_HEADER;
  assign egress_reserve = read_valid | abort_issue;

  assign consume = read_valid | drop_remainder | free_go;
  assign consume_input = free_go ? free_pick : current;
  assign consume_words = free_go ? free_len : (drop_remainder ? words_left : 5'd1);

  assign pop = (segment_start ? current : 8'h00) | (free_go ? free_pick : 8'h00);
  assign free_valid = free_go | drop_remainder;
  assign free_input = consume_input;
  assign free_words = consume_words;

  // Report freed words and descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_out_valid <= '0;
      dq_out_words <= '0;
      dq_out_desc <= 1'b0;
    end else begin
      dq_out_valid <= consume ? consume_input : 8'h00;
      dq_out_words <= consume ? consume_words : 5'd0;
      dq_out_desc <= segment_start | free_go;
    end
  end

  // Locks held, unused and waiting for release
  logic [7:0] release_pick;
  logic [7:0] release_add;
  logic [7:0] release_below;

  // Release one lock a cycle, lowest input first
  assign release_below[0] = 1'b0;

  for (genvar position = 1; position < PORTS; position++) begin : g_release_below
    assign release_below[position] = |release_pending[position-1:0];
  end

  assign release_pick = release_pending & ~release_below;

  // Free every lock while the link is down, including one granted meanwhile, and every lock that no packet needs
  assign release_add = (link_ok ? 8'h00 : (held | lock_added)) | (current_release | (finish & current_held) ? current : 8'h00)
      | lock_spent | lock_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      unused <= '0;
      release_pending <= '0;
      lk_rel_valid <= 1'b0;
      lk_rel_input <= '0;
      dq_out_sync <= '0;
      lock_held <= 1'b0;
    end else begin
      held <= (held | lock_added) & ~release_pick & ~lock_lost;
      unused <= (unused | lock_unused) & ~started_input & ~release_pick & ~lock_lost & ~lock_idle;
      release_pending <= (release_pending | release_add) & ~release_pick & ~lock_lost;
      lk_rel_valid <= |release_pending;
      lk_rel_input <= port_index(release_pick);
      dq_out_sync <= lock_new & (started_request ? {8{!segment_end & (abort_step == ABORT_NONE)}} : queue_nonempty);
      lock_held <= |held;
    end
  end

  // Find the input that round-robin order serves next, and request its lock if its packet is partly stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready <= '0;
      request_partial <= '0;
    end else begin
      request_ready <= ~skip & (queue_complete | queue_partial);
      request_partial <= {8{link_ok}} & queue_partial & ~queue_complete & ~busy_seen;
    end
  end

  // Look from the input after the one being sent, or from the pointer while idle
  assign request_mask = busy ? after_mask : pointer_mask;

  // A request leaves the pointer where it is, so the pick's next mask stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  round_robin_pick #(
    .WIDTH(PORTS)
  ) u_request_pick (
    .request(request_ready),
    .mask(request_mask),
    .grant(request_pick),
    .next_mask(),
    .any()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign request_issue = ((request_pick & request_partial & ~held) != 8'h00) & !request_open & (unused == 8'h00) & link_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_req_valid <= 1'b0;
      lk_req_input <= '0;
      request_open <= 1'b0;
    end else begin
      lk_req_valid <= request_issue;
      if (request_issue) begin
        lk_req_input <= port_index(request_pick);
      end
      request_open <= request_issue | (request_open & !(grant_seen | deny_seen));
    end
  end

  // Count packets ended bad
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_abort <= 1'b0;
    end else begin
      ev_abort <= (segment_start & current_abort) | abort_start;
    end
  end

  // Check the scheduler's invariants
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(current) && (!busy || $onehot(current)));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(unused) && ((unused & ~held) == '0));
  assert property (@(posedge clk) disable iff (!rst_n) $countones(held) <= 2);
  assert property (@(posedge clk) disable iff (!rst_n) (held & ~unused & ~release_pending & ~(current_locked ? current : 8'h00)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (lock_to_current != '0) |-> busy && (current == lock_to_current));
  assert property (@(posedge clk) disable iff (!rst_n) !(segment_start && current_missed));
  assert property (@(posedge clk) disable iff (!rst_n) !(segment_start && current_len < 5'd2));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({read_valid, drop_remainder, free_go}));
  assert property (@(posedge clk) disable iff (!rst_n) (grant_seen || deny_seen) |-> request_open);
  assert property (@(posedge clk) disable iff (!rst_n) free_go |-> $onehot(free_pick & free_candidate));

endmodule
