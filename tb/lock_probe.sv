// Lock timing probe

`timescale 1ns/1ps

module xbar_lock_tb;
  import link_format_pkg::*;

  xbar_tb bench ();

  // Take the lock and read pins of every partition
  logic [7:0] request_valid;
  logic [2:0] request_input[8];
  logic [7:0] release_valid;
  logic [2:0] release_input[8];
  logic [7:0] grant;
  logic [7:0] deny;
  logic [7:0] read_enable[8];
  logic [7:0] sync_out[8];

  `define LOCK_PINS(p) \
    assign request_valid[p] = bench.dut.u_port``p.lk_req_valid; \
    assign request_input[p] = bench.dut.u_port``p.lk_req_input; \
    assign release_valid[p] = bench.dut.u_port``p.lk_rel_valid; \
    assign release_input[p] = bench.dut.u_port``p.lk_rel_input; \
    assign grant[p] = bench.dut.u_port``p.lk_grant; \
    assign deny[p] = bench.dut.u_port``p.lk_deny; \
    assign read_enable[p] = bench.dut.u_port``p.xr_en; \
    assign sync_out[p] = bench.dut.u_port``p.dq_out_sync;

  `LOCK_PINS(0)
  `LOCK_PINS(1)
  `LOCK_PINS(2)
  `LOCK_PINS(3)
  `LOCK_PINS(4)
  `LOCK_PINS(5)
  `LOCK_PINS(6)
  `LOCK_PINS(7)

  // Follow each partition's requests and grants
  longint request_edge[8][$];
  int request_for[8][$];
  bit request_alone[8][$];
  longint last_read[8];
  longint last_request[8][8];
  longint grant_edge[8];
  int grant_input[8];
  longint requested_at[8];

  // Follow the lock of output 4 on input 7 in the late_grant run
  int late_trial = -1;
  longint first_read = -1;
  longint late_requests[$];
  int syncs_allowed = 0;
  longint syncs_allowed_until = -1;
  longint late_grant_edge = -1;

  initial begin
    lock_probe_on = 1;
    foreach (last_read[port]) begin
      last_read[port] = -1000;
      grant_edge[port] = -1;
      for (int input_index = 0; input_index < 8; input_index++) last_request[port][input_index] = -1000;
    end
  end

  // Sample mid-cycle, where the pins hold what the last rising edge registered
  always @(negedge bench.core_clk) begin
    if (bench.core_rst_n !== 1'b1) begin
      foreach (request_edge[port]) begin
        request_edge[port].delete();
        request_for[port].delete();
        request_alone[port].delete();
        grant_edge[port] = -1;
      end
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (request_valid[port] === 1'b1) last_request[port][request_input[port]] = cycle;
        if (read_enable[port] !== 8'h00) last_read[port] = cycle;
      end

      for (int port = 0; port < 8; port++) begin
        // Queue a request, alone when no other partition asks for that input within two edges
        if (request_valid[port] === 1'b1) begin
          request_edge[port].push_back(cycle);
          request_for[port].push_back(int'(request_input[port]));
          request_alone[port].push_back(1'b1);
        end
        for (int item = 0; item < request_edge[port].size(); item++) begin
          for (int other = 0; other < 8; other++)
            if (other != port && cycle - last_request[other][request_for[port][item]] <= 2 &&
                last_request[other][request_for[port][item]] >= request_edge[port][item] - 2)
              request_alone[port][item] = 0;
        end

        // Match an answer to the oldest request
        // The partition registers the answer one edge after it reaches its pins.
        if (grant[port] === 1'b1 || deny[port] === 1'b1) begin
          if (request_edge[port].size() == 0) begin
            bench_fail($sformatf("lock probe: partition %0d got a %s with no request open", port, grant[port] ? "grant" : "deny"));
          end else begin
            longint asked;
            int input_index;
            bit alone;
            asked = request_edge[port].pop_front();
            input_index = request_for[port].pop_front();
            alone = request_alone[port].pop_front();
            if (alone) begin
              lock_answers++;
              if (int'(cycle + 1 - asked) > lock_answer_worst) lock_answer_worst = int'(cycle + 1 - asked);
            end

            // Time a grant on an idle output: no read since 16 edges before its request, and its egress between packets
            if (grant[port] === 1'b1 && last_read[port] < asked - 16 && bench.model.egress_packet[port] == null &&
                bench.cards[port].segment_left == 0) begin
              grant_edge[port] = cycle;
              grant_input[port] = input_index;
              requested_at[port] = asked;
            end
          end
        end
        if (request_edge[port].size() > 0 && cycle - request_edge[port][0] > 16) begin
          bench_fail($sformatf("lock probe: partition %0d got no answer to its request for input %0d", port, request_for[port][0]));
          void'(request_edge[port].pop_front());
          void'(request_for[port].pop_front());
          void'(request_alone[port].pop_front());
        end

        // Time the first read of a granted input
        // The read enable is registered at the boundary, the macro captures the address one edge later, and the
        // partition registers the word at its boundary one edge after that, which is the first register of the output
        // partition to hold it.
        if (grant_edge[port] >= 0 && cycle > grant_edge[port]) begin
          if (read_enable[port][grant_input[port]] === 1'b1) begin
            grant_beats++;
            if (int'(cycle + 2 - grant_edge[port]) > grant_beat_worst) grant_beat_worst = int'(cycle + 2 - grant_edge[port]);
            grant_edge[port] = -1;
          end else if (read_enable[port] !== 8'h00 || (release_valid[port] === 1'b1 && release_input[port] == 3'(grant_input[port])) ||
                       cycle - grant_edge[port] > 32) begin
            grant_edge[port] = -1;
          end
        end
      end

      // Check the grants of output 4 on input 7 in the late_grant run
      // A grant that reaches the pins after the first read of the trial, for a request that stood there before it,
      // came after the only segment of its packet started. It may send no synchronization request, and the lock
      // must be released. Any other grant may send one within 6 edges.
      if (bench.test_name == "late_grant") begin
        if (bench.late_grant_trial != late_trial) begin
          late_trial = bench.late_grant_trial;
          first_read = -1;
          late_requests.delete();
          syncs_allowed = 0;
          late_grant_edge = -1;
        end
        if (first_read < 0 && read_enable[4][7] === 1'b1) first_read = cycle;
        if (request_valid[4] === 1'b1 && request_input[4] == 3'd7) late_requests.push_back(cycle);
        if ((grant[4] === 1'b1 || deny[4] === 1'b1) && late_requests.size() > 0) begin
          longint asked;
          asked = late_requests.pop_front();
          if (grant[4] === 1'b1 && first_read >= 0 && asked < first_read && cycle >= first_read) begin
            late_grants++;
            late_grant_edge = cycle;
            $display("%0d: lock probe: grant of input 7 to output 4 %0d edges after the first read of its trial", cycle, cycle - first_read);
          end else if (grant[4] === 1'b1) begin
            syncs_allowed++;
            syncs_allowed_until = cycle + 6;
          end
        end
        if (sync_out[4][7] === 1'b1) begin
          if (syncs_allowed > 0 && cycle <= syncs_allowed_until) syncs_allowed--;
          else bench_fail("lock probe: output 4 sent input 7 a synchronization request for a grant that came after its packet's only segment started");
        end
        if (late_grant_edge >= 0) begin
          if (release_valid[4] === 1'b1 && release_input[4] == 3'd7) begin
            late_grant_edge = -1;
          end else if (cycle - late_grant_edge > 8) begin
            bench_fail("lock probe: output 4 kept the lock on input 7 granted after its packet's only segment started");
            late_grant_edge = -1;
          end
        end
      end
    end
  end

endmodule
