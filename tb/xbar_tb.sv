// Fragaria-XBAR testbench

`timescale 1ns/1ps

module xbar_tb;
  import link_format_pkg::*;
  import plane_model_pkg::*;
  import line_card_pkg::*;

  // Connect the plane
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  logic [31:0] rx_clk = '0;
  wire [511:0] rx_data;
  wire [31:0] rx_ctl;
  wire [31:0] tx_clk;
  wire [511:0] tx_data;
  wire [31:0] tx_ctl;
  logic [7:0] fm_enable = 8'hFF;
  wire [7:0] fm_link_up;
  wire [7:0] fm_error;
  wire ring_in_valid;
  wire [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  fragaria_xbar dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_ctl(rx_ctl),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_ctl(tx_ctl),
    .fm_enable(fm_enable),
    .fm_link_up(fm_link_up),
    .fm_error(fm_error),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Read run settings
  // A run may name several, separated by commas, which then follow one another from a new reset, so that the
  // bench keeps to sign-off's count of runs. The ring's period is that of the first.
  string test_name = "workload";
  real period = 1.0;
  real ring_period = 10.0;
  real test_period = 10.0;
  int seed = 1;
  longint watchdog_cycles = 60000;

  // Build model and line cards
  plane_model model;
  line_card cards[8];
  bit bench_running = 0;
  bit core_in_reset = 1;
  int reset_age = 0;
  int release_age = 0;
  longint running_cycles = 0;

  // Track core register values
  int partial_words[8];
  int lock_timeout[8];

  // Generate clocks
  bit core_clock_on = 1;
  // The ring and test clocks are offset from the core clock so that no edges coincide. The ring runs at its own
  // 100 MHz in the workload, resets and core_pulse runs, and four times faster in the others to shorten their
  // register reads.
  initial begin
    string run_name;
    run_name = "workload";
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("test=%s", run_name));
    run_name = first_run(run_name);
    ring_period = run_name inside {"workload", "resets", "core_pulse"} ? 10.0 * period : 2.5 * period;
    test_period = 10.0 * period;
    fork
      forever #(period / 2.0) core_clk = core_clock_on ? ~core_clk : 1'b0;
      begin
        #(0.3 * period);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(0.1 * period);
        forever #(test_period / 2.0) test_clk = ~test_clk;
      end
    join_none
  end

  // Set lane phases and delays
  real lane_phase[32];
  real lane_step[32];
  int lane_delay[32];
  bit lane_stopped[32];
  logic [16:0] lane_queue[32][$];
  bit lanes_ready = 0;
  logic [511:0] lane_data = '0;
  logic [31:0] lane_ctl = '0;
  assign rx_data = lane_data;
  assign rx_ctl = lane_ctl;

  // Drive the lane clocks and data
  // One process serves all 32 lanes to keep the simulator's event count low. Data changes at each
  // lane clock's falling edge, and a queue in front of each lane sets its delay in whole cycles.
  initial begin
    real next_edge[32];
    real soonest;
    logic [16:0] word;
    wait (lanes_ready);
    for (int lane = 0; lane < 32; lane++) next_edge[lane] = $realtime + lane_phase[lane];
    forever begin
      soonest = $realtime + period;
      for (int lane = 0; lane < 32; lane++) begin
        if (lane_stopped[lane]) next_edge[lane] = $realtime + period / 2.0;
        else if (next_edge[lane] < soonest) soonest = next_edge[lane];
      end
      #(soonest - $realtime);
      for (int lane = 0; lane < 32; lane++) begin
        if (lane_stopped[lane]) begin
          rx_clk[lane] = 0;
          continue;
        end
        if (next_edge[lane] > $realtime + 0.0001) continue;
        if (!rx_clk[lane]) begin
          rx_clk[lane] = 1;
          next_edge[lane] += period / 2.0;
        end else begin
          rx_clk[lane] = 0;
          next_edge[lane] += period / 2.0 + lane_step[lane];
          lane_step[lane] = 0.0;
          if (lane_queue[lane].size() > 0) begin
            word = lane_queue[lane].pop_front();
            lane_data[16 * lane +: 16] = word[15:0];
            lane_ctl[lane] = word[16];
          end else begin
            bench_fail($sformatf("bench: lane %0d queue ran empty", lane));
          end
        end
      end
    end
  end

  // Refill a port's lane queues
  function automatic void restart_lanes(int port);
    for (int lane = 4 * port; lane < 4 * port + 4; lane++) begin
      lane_queue[lane].delete();
      for (int fill = 0; fill < lane_delay[lane]; fill++) lane_queue[lane].push_back('0);
    end
  endfunction

  // Sample each transmit lane on its clock
  logic [16:0] tx_word[32];
  int tx_edges[32];
  int tx_edges_seen[32];
  logic [31:0] tx_clk_before = '0;

  initial begin
    for (int lane = 0; lane < 32; lane++) begin
      tx_word[lane] = '0;
      tx_edges[lane] = 0;
      tx_edges_seen[lane] = 0;
    end
  end

  always @(tx_clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (tx_clk[lane] === 1'b1 && tx_clk_before[lane] !== 1'b1) begin
        tx_word[lane] = {tx_ctl[lane], tx_data[16 * lane +: 16]};
        tx_edges[lane]++;
      end
    end
    tx_clk_before = tx_clk;
  end

  // Count the cycles that each output has been disabled or down
  int output_down_cycles[8] = '{default: 0};

  // Delay a lane fault from the cycle in which a port's fm_link_up is seen high, or -1
  int relink_delay[8] = '{default: -1};

  // Keep the beat that a line card sent ahead of a header with len below 2, once a run asks for it
  bit short_watch[8] = '{default: 0};
  int sent_left[8] = '{default: 0};
  logic [67:0] sent_last[8];
  logic [67:0] sent_before_short[8];
  logic [67:0] sent_short[8];
  longint short_sent_at[8] = '{default: -1};

  // Run the line cards each cycle
  always @(posedge core_clk) begin
    logic [67:0] beat;
    cycle++;

    // Stop a hung run
    if (cycle == watchdog_cycles) begin
      bench_fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL %0d failures", failures);
      $finish;
    end

    if (bench_running) begin
      running_cycles++;
      if (core_in_reset) reset_age++;
      for (int dest = 0; dest < 8; dest++) begin
        if (fm_enable[dest] && fm_link_up[dest] === 1'b1) output_down_cycles[dest] = 0;
        else if (output_down_cycles[dest] < 1000) output_down_cycles[dest]++;
        foreach (cards[port]) cards[port].output_down_cycles[dest] = output_down_cycles[dest];
      end
      if (!core_in_reset && release_age < 1000) release_age++;

      // Check the forwarded clocks and take a beat from each port whose clocks rose
      // In core reset every forwarded clock stays high and the lanes hold zero. The clocks restart in the cycle before
      // TX_CLOCK_START or in that cycle, and from then on rise once in every cycle. The kit's own cell models start
      // them a cycle earlier in Verilator than the sign-off cell models do.
      for (int port = 0; port < 8; port++) begin
        bit ticked;
        ticked = 1;
        for (int lane = 4 * port; lane < 4 * port + 4; lane++) begin
          int rises;
          rises = tx_edges[lane] - tx_edges_seen[lane];
          tx_edges_seen[lane] = tx_edges[lane];
          if (core_in_reset) begin
            if (reset_age > 4 && (rises != 0 || tx_clk[lane] !== 1'b1 || tx_ctl[lane] !== 1'b0 || tx_data[16 * lane +: 16] !== 16'h0))
              bench_fail($sformatf("port %0d: lane %0d not held in core reset (tx_clk rose %0d times, now %b, lane %b %h)",
                                   port, lane, rises, tx_clk[lane], tx_ctl[lane], tx_data[16 * lane +: 16]));
          end else if (release_age == TX_CLOCK_START - 1 ? rises > 1 : rises != (release_age >= TX_CLOCK_START ? 1 : 0)) begin
            bench_fail($sformatf("port %0d: tx_clk[%0d] rose %0d times in cycle %0d after the core reset release", port, lane, rises, release_age));
          end
          if (rises == 0) ticked = 0;
        end
        for (int lane = 0; lane < 4; lane++) begin
          beat[64 + lane] = tx_word[4 * port + lane][16];
          beat[16 * lane +: 16] = tx_word[4 * port + lane][15:0];
        end
        cards[port].plane_in_reset = core_in_reset;
        if (core_in_reset) begin
          if (reset_age > 3 && (fm_link_up[port] !== 1'b0 || fm_error[port] !== 1'b0))
            bench_fail($sformatf("port %0d: fm_link_up or fm_error high in core reset", port));
        end else begin
          if (ticked) cards[port].receive(beat);
          cards[port].status(fm_link_up[port], fm_error[port]);
        end
      end

      // Arm a lane fault in the INIT_ACK beats of a link that has just come up
      for (int port = 0; port < 8; port++) begin
        if (relink_delay[port] < 0 || fm_link_up[port] !== 1'b1) continue;
        if (relink_delay[port] == 0) cards[port].ack_lane_fault = 1;
        relink_delay[port]--;
      end

      // A stopped lane loses the words sent while its clock is stopped
      for (int port = 0; port < 8; port++) begin
        beat = cards[port].transmit();

        // Frame the beats sent, so that a trailer or payload word is never taken for a short header
        // Only the first short header after the run's request counts, because the beats behind it are out of frame.
        if (cards[port].tx_state != line_card::TX_UP) begin
          sent_left[port] = 0;
        end else if (sent_left[port] > 0) begin
          sent_left[port]--;
        end else if (beat[67:60] == {4'hF, KIND_HEADER}) begin
          if (header_len(beat[63:0]) >= 2) begin
            sent_left[port] = header_len(beat[63:0]);
          end else if (short_watch[port]) begin
            sent_before_short[port] = sent_last[port];
            sent_short[port] = beat;
            short_sent_at[port] = cycle;
            short_watch[port] = 0;
          end
        end
        sent_last[port] = beat;
        for (int lane = 0; lane < 4; lane++)
          if (!lane_stopped[4 * port + lane]) lane_queue[4 * port + lane].push_back({beat[64 + lane], beat[16 * lane +: 16]});
      end
    end
  end

  // Wait for cycles
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait for links and credits
  function automatic bit links_ready(bit [7:0] ports);
    for (int port = 0; port < 8; port++) if (ports[port] && !cards[port].link_ready()) return 0;
    return 1;
  endfunction

  task automatic wait_links(bit [7:0] ports, string phase);
    int waited;
    waited = 0;
    while (!links_ready(ports) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (!links_ready(ports)) bench_fail($sformatf("%s: links %b not up after 400 cycles", phase, ports));
    else $display("%0d: %s: links %b up", cycle, phase, ports);
  endtask

  // Assert the core reset
  task automatic core_reset_start();
    core_rst_n = 0;
    core_in_reset = 1;
    reset_age = 0;
    model.core_reset();
    for (int port = 0; port < 8; port++) begin
      cards[port].error_pulses = 0;
      partial_words[port] = 32;
      lock_timeout[port] = 1024;
    end
    wait_cycles(3);
    for (int port = 0; port < 8; port++) cards[port].plane_reset();
  endtask

  // Pulse the core reset for less than a few cycles, at any time
  // The forwarded clocks may still rise up to three cycles after the assertion, so the bench keeps its view of the
  // reset for four cycles. It counts the cycles after the release from the pin, because the plane's
  // synchronizers release at the second rising edge after it.
  task automatic core_reset_pulse(real width);
    longint asserted;
    longint released;
    asserted = cycle;
    core_rst_n = 0;
    core_in_reset = 1;
    reset_age = 0;
    model.core_reset();
    for (int port = 0; port < 8; port++) begin
      cards[port].error_pulses = 0;
      cards[port].plane_reset();
      partial_words[port] = 32;
      lock_timeout[port] = 1024;
    end
    #(width);
    core_rst_n = 1;
    released = cycle;
    do @(negedge core_clk); while (cycle < asserted + 4);
    release_age = int'(cycle - released);
    core_in_reset = 0;
  endtask

  // Release the core reset
  // Release at a falling edge, so that the next rising edge is the first cycle out of reset.
  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1;
    core_in_reset = 0;
    release_age = 0;
  endtask

  // Check that every credit is back
  function automatic bit credits_settled(bit [7:0] ports, bit [7:0] dests);
    for (int port = 0; port < 8; port++) begin
      if (!ports[port]) continue;
      for (int dest = 0; dest < 8; dest++) begin
        if (!dests[dest] || cards[port].unannounced[dest]) continue;
        if (!cards[port].word_credit_known[dest] || !cards[port].desc_credit_known[dest]) return 0;
        if (cards[port].words_free(dest) != XPOINT_WORDS || cards[port].descriptors_free(dest) != XPOINT_DESCRIPTORS) return 0;
      end
    end
    return 1;
  endfunction

  // Wait up to 300 cycles for the credits to come back
  task automatic wait_settled(bit [7:0] ports, bit [7:0] dests);
    int waited;
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
    end while (!credits_settled(ports, dests) && waited < 300);
  endtask

  // Name every credit that is not back
  task automatic report_credits(string phase, bit [7:0] ports, bit [7:0] dests);
    for (int port = 0; port < 8; port++) begin
      if (!ports[port]) continue;
      for (int dest = 0; dest < 8; dest++)
        if (dests[dest] && (cards[port].words_free(dest) != XPOINT_WORDS || cards[port].descriptors_free(dest) != XPOINT_DESCRIPTORS))
          bench_fail($sformatf("%s: line card %0d has %0d words and %0d descriptors of credit for output %0d",
                               phase, port, cards[port].words_free(dest), cards[port].descriptors_free(dest), dest));
    end
  endtask

  // Drain and check credits
  task automatic drain(string phase, bit [7:0] ports, bit [7:0] dests);
    int waited;
    int left;
    for (int port = 0; port < 8; port++) cards[port].generate_on = 0;
    waited = 0;
    forever begin
      left = 0;
      for (int port = 0; port < 8; port++) if (ports[port] && !cards[port].queues_empty()) left++;
      for (int dest = 0; dest < 8; dest++) if (dests[dest]) left += model.pending(dest);
      if (left == 0 && credits_settled(ports, dests)) break;
      if (waited >= 4000) break;
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(30);
    if (left != 0 || !credits_settled(ports, dests)) begin
      bench_fail($sformatf("%s: traffic did not drain in %0d cycles (%0d items left)", phase, waited, left));
      report_credits(phase, ports, dests);
    end
    for (int dest = 0; dest < 8; dest++) if (dests[dest]) model.check_drained(dest, phase);
    check_errors(phase);
    $display("%0d: %s: drained", cycle, phase);
  endtask

  // Compare fm_error counts with the model
  task automatic check_errors(string phase);
    for (int port = 0; port < 8; port++) begin
      if (cards[port].error_pulses < model.error_min[port] || cards[port].error_pulses > model.error_max[port])
        bench_fail($sformatf("%s: port %0d gave %0d fm_error cycles, expected %0d to %0d",
                             phase, port, cards[port].error_pulses, model.error_min[port], model.error_max[port]));
    end
  endtask

  // Check ring answers and write registers
  task automatic expect_status(string what, logic [7:0] status, logic [7:0] expected);
    if (status !== expected) bench_fail($sformatf("ring: %s answered %h, expected %h", what, status, expected));
  endtask

  task automatic write_register(int node, int index, int value, string what);
    logic [7:0] status;
    u_ring.write(node, index, 32'(value), status);
    expect_status(what, status, 8'h01);
  endtask

  task automatic set_partial_words(int port, int value);
    write_register(port, 1, value, $sformatf("PARTIAL_WORDS of port %0d", port));
    partial_words[port] = value & 127;
  endtask

  task automatic set_lock_timeout(int port, int value);
    write_register(port, 2, value, $sformatf("LOCK_TIMEOUT of port %0d", port));
    lock_timeout[port] = value & 65535;
  endtask

  // Select registers, one bit per index
  localparam bit [9:0] REG_ID = 10'h001;
  localparam bit [9:0] REG_PARTIAL_WORDS = 10'h002;
  localparam bit [9:0] REG_LOCK_TIMEOUT = 10'h004;
  localparam bit [9:0] REG_RX_SEGMENTS = 10'h010;
  localparam bit [9:0] REG_RX_DROPS = 10'h020;
  localparam bit [9:0] REG_TX_SEGMENTS = 10'h040;
  localparam bit [9:0] REG_ABORTS = 10'h080;
  localparam bit [9:0] REG_STATUS = 10'h100;
  localparam bit [9:0] REG_LOCK_STATE = 10'h200;

  // Expect held locks, nibble i for input i
  logic [31:0] held_locks = '0;

  // Snapshot and compare registers
  task automatic check_registers(string phase, bit [7:0] ports, bit [9:0] registers);
    int ids[$];
    int nodes[$];
    int indices[$];
    logic [7:0] status;
    logic [31:0] value;
    int node;
    int index;
    int lower;
    int upper;
    bit lock_held;

    for (int attempt = 0; attempt < 4; attempt++) begin
      bit busy;
      busy = 0;
      ids.delete();
      nodes.delete();
      indices.delete();
      for (int port = 0; port <= 8; port++) begin
        if (port < 8 ? !ports[port] : !registers[9]) continue;
        ids.push_back(u_ring.submit(2'b10, port, 3, 32'h0));
        nodes.push_back(port);
        indices.push_back(3);
      end
      for (int port = 0; port < 8; port++) begin
        if (!ports[port]) continue;
        for (int reg_index = 0; reg_index <= 8; reg_index++) begin
          if (reg_index == 3 || !registers[reg_index]) continue;
          ids.push_back(u_ring.submit(2'b01, port, reg_index, 32'h0));
          nodes.push_back(port);
          indices.push_back(reg_index);
        end
      end
      if (registers[0]) begin
        ids.push_back(u_ring.submit(2'b01, 8, 0, 32'h0));
        nodes.push_back(8);
        indices.push_back(0);
      end
      if (registers[9]) begin
        ids.push_back(u_ring.submit(2'b01, 8, 9, 32'h0));
        nodes.push_back(8);
        indices.push_back(9);
      end
      foreach (ids[item]) begin
        u_ring.await(ids[item], status, value);
        if (indices[item] == 3 && status == 8'h02) busy = 1;
      end
      if (!busy) break;
    end

    foreach (ids[item]) begin
      u_ring.await(ids[item], status, value);
      node = nodes[item];
      index = indices[item];
      expect_status($sformatf("%s node %0d index %0d", phase, node, index), status, 8'h01);
      if (node == 8) begin
        if (index == 0 && value !== 32'h58420100) bench_fail($sformatf("%s: top ID is %h", phase, value));
        if (index == 9) begin
          for (int input_index = 0; input_index < 8; input_index++) begin
            if (held_locks[4 * input_index + 3] ? value[4 * input_index +: 4] !== held_locks[4 * input_index +: 4] : value[4 * input_index + 3] !== 1'b0) begin
              bench_fail($sformatf("%s: LOCK_STATE is %h, expected locks %h", phase, value, held_locks));
              break;
            end
          end
        end
        continue;
      end
      case (index)
        0: if (value !== (32'h58420000 | node)) bench_fail($sformatf("%s: port %0d ID is %h", phase, node, value));
        1: if (value !== partial_words[node]) bench_fail($sformatf("%s: port %0d PARTIAL_WORDS is %0d, expected %0d", phase, node, value, partial_words[node]));
        2: if (value !== lock_timeout[node]) bench_fail($sformatf("%s: port %0d LOCK_TIMEOUT is %0d, expected %0d", phase, node, value, lock_timeout[node]));
        4: if (value !== model.rx_commits[node]) bench_fail($sformatf("%s: port %0d RX_SEGMENTS is %0d, expected %0d", phase, node, value, model.rx_commits[node]));
        5: if (value !== model.rx_drops[node]) bench_fail($sformatf("%s: port %0d RX_DROPS is %0d, expected %0d", phase, node, value, model.rx_drops[node]));
        6: begin
          lower = model.tx_segments[node];
          upper = model.tx_started[node];
          if (int'(value) < lower || int'(value) > upper)
            bench_fail($sformatf("%s: port %0d TX_SEGMENTS is %0d, expected %0d to %0d", phase, node, value, lower, upper));
        end
        7: begin
          if (model.disturbed[node] ? int'(value) < model.aborts_sent[node] : value !== model.aborts_sent[node])
            bench_fail($sformatf("%s: port %0d ABORTS is %0d, expected %0d", phase, node, value, model.aborts_sent[node]));
        end
        8: begin
          lock_held = 0;
          for (int input_index = 0; input_index < 8; input_index++)
            if (held_locks[4 * input_index + 3] && held_locks[4 * input_index +: 3] == 3'(node)) lock_held = 1;
          if (value[31:4] != 0 || value[3] !== fm_enable[node] || value[2] !== lock_held || value[1] !== fm_link_up[node] ||
              (fm_link_up[node] && value[0] !== 1'b1))
            bench_fail($sformatf("%s: port %0d STATUS is %b with fm_enable %b and fm_link_up %b", phase, node, value[3:0],
                                 fm_enable[node], fm_link_up[node]));
        end
        default: ;
      endcase
    end
    $display("%0d: %s: registers checked", cycle, phase);
  endtask

  // Read LOCK_STATE and fail on a lock that the given output holds
  task automatic check_no_lock_of(int dest, string phase);
    logic [7:0] status;
    logic [31:0] value;
    u_ring.write(8, 3, 32'h0, status);
    expect_status($sformatf("%s: top SNAPSHOT", phase), status, 8'h01);
    u_ring.read(8, 9, value, status);
    expect_status($sformatf("%s: LOCK_STATE", phase), status, 8'h01);
    for (int input_index = 0; input_index < 8; input_index++)
      if (value[4 * input_index + 3] && value[4 * input_index +: 3] == 3'(dest))
        bench_fail($sformatf("%s: output %0d holds the lock on input %0d (LOCK_STATE %h)", phase, dest, input_index, value));
  endtask

  // Read a counter through a snapshot
  task automatic read_counter(int port, int index, output logic [31:0] value);
    logic [7:0] status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      u_ring.write(port, 3, 32'h0, status);
      if (status != 8'h02) break;
    end
    expect_status($sformatf("SNAPSHOT of port %0d", port), status, 8'h01);
    u_ring.read(port, index, value, status);
    expect_status($sformatf("port %0d index %0d", port, index), status, 8'h01);
  endtask

  // Read LOCK_STATE through a snapshot
  task automatic read_lock_state(output logic [31:0] value);
    logic [7:0] status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      u_ring.write(8, 3, 32'h0, status);
      if (status != 8'h02) break;
    end
    expect_status("top SNAPSHOT", status, 8'h01);
    u_ring.read(8, 9, value, status);
    expect_status("LOCK_STATE", status, 8'h01);
  endtask

  // Pick lane phases and delays
  task automatic set_lanes(bit equal_in_port);
    int phase;
    phase = 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (!equal_in_port || lane % 4 == 0) phase = int'($urandom_range(3));
      lane_phase[lane] = period * phase / 4.0;
      lane_step[lane] = 0.0;
      lane_delay[lane] = 1 + int'($urandom_range(1));
      lane_stopped[lane] = 0;
    end
  endtask

  // Reset the plane and start the line cards
  task automatic start_bench();
    model = new();
    model.trace_errors = $test$plusargs("trace_errors");
    for (int port = 0; port < 8; port++) begin
      cards[port] = new(port, model);
      partial_words[port] = 32;
      lock_timeout[port] = 1024;
    end
    for (int lane = 0; lane < 32; lane++) begin
      lane_queue[lane].delete();
      for (int fill = 0; fill < lane_delay[lane]; fill++) lane_queue[lane].push_back('0);
    end
    lanes_ready = 1;
    core_rst_n = 0;
    ring_rst_n = 0;
    core_in_reset = 1;
    reset_age = 0;
    wait_cycles(2);
    bench_running = 1;
    wait_cycles(3);
    for (int port = 0; port < 8; port++) cards[port].plane_reset();
    wait_cycles(40);
    @(negedge ring_clk);
    ring_rst_n = 1;
    core_reset_end();
    $display("%0d: reset released", cycle);
  endtask

  // Send every input to one output
  function automatic void permutation_traffic(int segments_low, int segments_high, int length_low, int length_high);
    for (int port = 0; port < 8; port++) begin
      cards[port].set_traffic(8'(1 << ((5 * port + 2) % 8)), -1, segments_low, segments_high, length_low, length_high);
      cards[port].queue_target = 3;
    end
  endfunction

  // Start or stop the egress measurement
  function automatic void measure(bit on);
    for (int port = 0; port < 8; port++) cards[port].measure = on;
  endfunction

  // Find the least busy egress
  function automatic real least_egress_pct();
    real least;
    real share;
    least = 100.0;
    for (int port = 0; port < 8; port++) begin
      share = cards[port].measured_cycles == 0 ? 0.0 : 100.0 * cards[port].busy_beats / cards[port].measured_cycles;
      $display("%0d: egress %0d carries segment beats in %0.2f%% of %0d cycles", cycle, port, share, cards[port].measured_cycles);
      if (share < least) least = share;
    end
    return least;
  endfunction

  // Wait for a line card's queues to empty
  task automatic wait_queue(int port, bit [7:0] dests, string phase);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = dests == 8'hFF && cards[port].beats.size() > 0;
      for (int dest = 0; dest < 8; dest++) if (dests[dest] && cards[port].voq[dest].size() > 0) busy = 1;
      if (busy) wait_cycles(10);
      waited += 10;
    end while (busy && waited < 3000);
    if (busy) bench_fail($sformatf("%s: line card %0d still holds packets after 3000 cycles", phase, port));
  endtask

  // Wait until no line card has a packet open to the given outputs
  task automatic wait_closed(bit [7:0] dests, string phase);
    int waited;
    bit open;
    waited = 0;
    do begin
      open = 0;
      foreach (cards[port]) for (int dest = 0; dest < 8; dest++) if (dests[dest] && cards[port].packet_open(dest)) open = 1;
      if (open) wait_cycles(10);
      waited += 10;
    end while (open && waited < 2000);
    if (open) bench_fail($sformatf("%s: packets to outputs %b still open after 2000 cycles", phase, dests));
  endtask

  // Wait for segments sent
  task automatic wait_sent(card_packet packet, int segments, string phase);
    int waited;
    waited = 0;
    while (packet.sent < segments && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (packet.sent < segments)
      bench_fail($sformatf("%s: packet to output %0d stuck at %0d of %0d segments", phase, packet.dest, packet.sent, segments));
  endtask

  // Wait for a synchronization request
  task automatic wait_sync(int port, int dest, int baseline, int limit, string phase);
    int waited;
    waited = 0;
    while (cards[port].syncs_seen[dest] == baseline && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (cards[port].syncs_seen[dest] == baseline)
      bench_fail($sformatf("%s: output %0d never synchronized input %0d", phase, dest, port));
  endtask

  // Run the workload
  task automatic run_workload();
    real least;
    real window_start;
    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "workload");
    permutation_traffic(1, 8, 2, 31);
    wait_cycles(1500);
    measure(1);
    window_start = $realtime;
    $display("%0d: workload: steady window starts", cycle);
    wait_cycles(4000);
    measure(0);
    least = least_egress_pct();
    $display("FIGURE egress_rate_pct %0.2f", least);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    drain("workload", 8'hFF, 8'hFF);
    check_registers("workload", 8'hFF, REG_RX_SEGMENTS | REG_TX_SEGMENTS | REG_LOCK_STATE);
  endtask

  // Run back-to-back 64 B segments
  task automatic run_short();
    card_packet packet;
    bit [7:0] dropped;
    int waited;
    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "short segments");
    permutation_traffic(1, 1, 9, 9);
    wait_cycles(800);
    measure(1);
    $display("%0d: short segments: steady window starts", cycle);
    wait_cycles(2000);
    measure(0);
    void'(least_egress_pct());
    for (int port = 0; port < 8; port++)
      if (cards[port].credit_stalls != 0)
        bench_fail($sformatf("short segments: line card %0d waited %0d cycles for credits", port, cards[port].credit_stalls));
    $display("%0d: short segments: packets of 64 B segments", cycle);
    permutation_traffic(2, 4, 9, 9);
    wait_cycles(1500);
    drain("short segments", 8'hFF, 8'hFF);

    // Time the descriptor credits of single segments on a quiet plane
    // Every input sends one segment to a different output, so each transmitter has one changed descriptor credit,
    // which goes ahead of the unchanged credits and reaches the line card soon after the segment reaches its egress.
    $display("%0d: short segments: credit return on a quiet plane", cycle);
    for (int round = 1; round < 4; round++) begin
      longint sent_at;
      sent_at = cycle;
      foreach (cards[port]) void'(cards[port].add_packet((port + round) % 8, '{9}));
      wait_cycles(120);
      foreach (cards[port]) begin
        int dest;
        longint late;
        dest = (port + round) % 8;
        late = cards[port].desc_freed_cycle[dest] - cards[dest].header_seen_cycle[port];
        if (cards[port].desc_freed_cycle[dest] < sent_at || cards[dest].header_seen_cycle[port] < sent_at)
          bench_fail($sformatf("short segments: segment from input %0d to output %0d or its credit did not arrive", port, dest));
        else if (late > CREDIT_LATE_CYCLES)
          bench_fail($sformatf("short segments: descriptor credit for output %0d reached line card %0d %0d cycles after the segment left",
                               dest, port, late));
      end
    end
    drain("credit return", 8'hFF, 8'hFF);

    // Drop two segments while the line card stays busy
    // Input 0 sends output 3 a segment with a bad CRC and output 4 one with a corrupted destination, then keeps its
    // link full with segments for outputs 5 and 6. Each dropped segment's word credits must come back within
    // DROPPED_CREDIT_CYCLES of the beat that completes the line card's next words-sent count for its output, and its
    // descriptor credit as soon after the next segments-sent count, whatever the kind of that beat, because a waiting
    // credit takes the next carrier.
    $display("%0d: short segments: dropped segments while the line card is busy", cycle);
    cards[0].count_carried[3] = '{-1, -1};
    cards[0].count_carried[4] = '{-1, -1};
    packet = cards[0].add_packet(3, '{9});
    packet.faults[0] = FAULT_CRC;
    packet = cards[0].add_packet(4, '{12});
    packet.faults[0] = FAULT_DEST;
    for (int count = 0; count < 8; count++) begin
      void'(cards[0].add_packet(5, '{31}));
      void'(cards[0].add_packet(6, '{31}));
    end
    dropped = 8'b0001_1000;
    waited = 0;
    while (dropped != 0 && waited < 600) begin
      wait_cycles(1);
      waited++;
      for (int dest = 3; dest < 5; dest++) begin
        longint carried;
        if (!dropped[dest] || cards[0].count_carried[dest][0] < 0) continue;
        if (cards[0].words_free(dest) == XPOINT_WORDS && cards[0].descriptors_free(dest) == XPOINT_DESCRIPTORS) begin
          $display("%0d: short segments: credits of the segment dropped for output %0d back", cycle, dest);
          dropped[dest] = 0;
          continue;
        end
        for (int kind = 0; kind < 2; kind++) begin
          bit back;
          carried = cards[0].count_carried[dest][kind];
          back = kind == SIDE_WORDS_SENT ? cards[0].words_free(dest) == XPOINT_WORDS : cards[0].descriptors_free(dest) == XPOINT_DESCRIPTORS;
          if (carried > 0 && !back && cycle - carried == DROPPED_CREDIT_CYCLES) begin
            bench_fail($sformatf("short segments: %s credit of the segment dropped for output %0d not back %0d cycles after the %s count left line card 0",
                                 kind == SIDE_WORDS_SENT ? "word" : "descriptor", dest, DROPPED_CREDIT_CYCLES,
                                 kind == SIDE_WORDS_SENT ? "words-sent" : "segments-sent"));
            dropped[dest] = 0;
          end
        end
      end
    end
    if (dropped != 0) bench_fail("short segments: line card 0 never sent the counts for the dropped segments");
    drain("dropped segments", 8'hFF, 8'hFF);
    check_registers("short segments", 8'hFF, REG_ABORTS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Run contention
  task automatic run_contention();
    card_packet packet;
    card_packet words_packet;
    card_packet free_packet;
    card_packet descriptor_packet;
    int baseline[3];
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "contention");

    // Send oversized packets from input 0
    $display("%0d: contention: partly stored packets from input 0 to every output", cycle);
    for (int dest = 0; dest < 8; dest++) void'(cards[0].add_packet(dest, '{31, 31, 31, 31, 31, 31}));
    for (int port = 1; port < 8; port++) begin
      cards[port].set_traffic(8'hFF, 40, 1, 2, 2, 16);
      cards[port].queue_target = 2;
    end
    waited = 0;
    while (!cards[0].queues_empty() && waited < 8000) begin
      wait_cycles(10);
      waited += 10;
    end
    drain("locks", 8'hFF, 8'hFF);
    for (int dest = 0; dest < 8; dest++)
      if (cards[0].syncs_seen[dest] == 0) bench_fail($sformatf("locks: output %0d sent input 0's packet without a lock", dest));

    // Check rotation on a hot spot
    $display("%0d: contention: hot spot of single-segment packets on output 3", cycle);
    for (int port = 0; port < 8; port++) cards[port].set_traffic(8'b0000_1000, -1, 1, 1, 2, 31);
    wait_cycles(400);
    model.round_robin[3] = 1;
    wait_cycles(1200);
    model.round_robin[3] = 0;
    drain("hot spot", 8'hFF, 8'hFF);

    // Send a hot spot of packets
    $display("%0d: contention: hot spot of packets on output 5", cycle);
    for (int port = 0; port < 8; port++) cards[port].set_traffic(8'b0010_0000, -1, 1, 4, 2, 31);
    wait_cycles(1000);
    drain("hot spot packets", 8'hFF, 8'hFF);

    // Test the lock thresholds
    // Input 1 to output 2 tests the word threshold, 6 to 4 the free words, 5 to 0 the descriptors.
    $display("%0d: contention: lock thresholds", cycle);
    set_partial_words(2, 20);
    set_partial_words(4, 127);
    set_lock_timeout(0, 20000);
    set_lock_timeout(2, 20000);
    set_lock_timeout(4, 20000);
    words_packet = cards[1].add_packet(2, '{5, 5, 5, 5, 5, 5});
    free_packet = cards[6].add_packet(4, '{31, 31, 31, 31, 31, 31});
    descriptor_packet = cards[5].add_packet(0, '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2});
    words_packet.hold_at = 3;
    free_packet.hold_at = 3;
    descriptor_packet.hold_at = 11;
    baseline[0] = cards[1].syncs_seen[2];
    baseline[1] = cards[6].syncs_seen[4];
    baseline[2] = cards[5].syncs_seen[0];
    wait_sent(words_packet, 3, "thresholds");
    wait_sent(free_packet, 3, "thresholds");
    wait_sent(descriptor_packet, 11, "thresholds");
    wait_cycles(80);
    if (cards[1].syncs_seen[2] != baseline[0]) bench_fail("thresholds: output 2 locked 15 words under PARTIAL_WORDS 20");
    if (cards[6].syncs_seen[4] != baseline[1]) bench_fail("thresholds: output 4 locked with 35 words free");
    if (cards[5].syncs_seen[0] != baseline[2]) bench_fail("thresholds: output 0 locked with 11 descriptors");
    words_packet.hold_at = 4;
    free_packet.hold_at = 4;
    descriptor_packet.hold_at = 12;
    wait_sync(1, 2, baseline[0], 150, "thresholds: 20 words");
    wait_sync(6, 4, baseline[1], 150, "thresholds: 4 words free");
    wait_sync(5, 0, baseline[2], 150, "thresholds: 12 descriptors");
    held_locks = 32'h0C80_00A0;
    check_registers("thresholds: locks held", 8'b0001_0101, REG_STATUS | REG_LOCK_STATE);
    held_locks = '0;
    words_packet.hold_at = -1;
    free_packet.hold_at = -1;
    descriptor_packet.hold_at = -1;
    drain("thresholds", 8'hFF, 8'hFF);
    check_registers("contention", 8'hFF, REG_PARTIAL_WORDS | REG_RX_DROPS | REG_LOCK_STATE);
  endtask

  // Take link 5 down a set time after its first packet reaches the line card
  // Link 5 is held down while inputs 0 to 3 each store a packet of a 31-word and an 8-word segment for it, so that
  // the output sends them back to back once the link comes up. At most the packet cut on the link and the one read
  // behind it may go, each whole, and the others must arrive.
  task automatic egress_loss_trial(int offset);
    card_packet packets[4];
    int baseline[4];
    int downs;
    int arrived;
    int waited;
    bit started;

    cards[5].drop_allowed = 1;
    cards[5].misaligned = 1;
    while (cards[5].misaligned) wait_cycles(1);
    wait_cycles(4);
    for (int lane = 20; lane < 24; lane++) lane_stopped[lane] = 1;
    foreach (packets[port]) begin
      packets[port] = cards[port].add_packet(5, '{31, 8});
      baseline[port] = model.packet_starts[8 * port + 5];
    end
    foreach (packets[port]) wait_sent(packets[port], 2, "errors: egress FIFO loss");
    restart_lanes(5);
    for (int lane = 20; lane < 24; lane++) lane_stopped[lane] = 0;
    cards[5].bringup_start = cycle;

    // Wait for the first packet, then take the link down
    started = 0;
    waited = 0;
    while (!started && waited < 400) begin
      wait_cycles(1);
      waited++;
      foreach (baseline[port]) if (model.packet_starts[8 * port + 5] != baseline[port]) started = 1;
    end
    if (!started) bench_fail("errors: egress FIFO loss: no packet reached egress 5");
    wait_cycles(offset);
    downs = cards[5].link_downs;
    cards[5].misaligned = 1;
    waited = 0;
    while (cards[5].link_downs == downs && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    wait_links(8'hFF, "errors: egress FIFO loss");

    // Wait for egress 5 to go quiet, since the model cannot tell a lost packet from one still queued
    waited = 0;
    forever begin
      longint last_header;
      last_header = 0;
      foreach (cards[5].header_seen_cycle[port]) if (cards[5].header_seen_cycle[port] > last_header) last_header = cards[5].header_seen_cycle[port];
      if ((model.pending(5) == 0 && cycle - last_header > 60) || waited >= 600) break;
      wait_cycles(10);
      waited += 10;
    end
    cards[5].drop_allowed = 0;
    arrived = 0;
    foreach (baseline[port]) if (model.packet_starts[8 * port + 5] != baseline[port]) arrived++;
    $display("%0d: errors: link 5 down %0d cycles after its first packet%s, %0d of 4 packets started at egress 5", cycle, offset,
             cards[5].down_at_packet_end ? " at the end of a packet" : "", arrived);
    if (arrived < 2) bench_fail($sformatf("errors: link 5 went down %0d cycles after its first packet and only %0d of 4 packets started", offset, arrived));
  endtask

  // Run the line card faults
  task automatic run_errors();
    card_packet packet;
    card_packet overrun_packet;
    packet_record overrun_record;
    int waited;
    int overrun_lengths[$] = '{30, 30, 30, 30, 8, 2, 31};
    int downs[8];
    int at_end;

    set_lanes(0);
    for (int lane = 28; lane < 32; lane++) lane_stopped[lane] = 1;
    start_bench();
    model.set_blocked(7, 1);
    wait_links(8'h7F, "errors");
    for (int port = 1; port < 7; port++) begin
      cards[port].set_traffic(8'h7F, -1, 1, 4, 2, 31);
      cards[port].queue_target = 2;
    end

    // Corrupt each segment position
    $display("%0d: errors: bad CRC at each segment position", cycle);
    for (int position = 0; position < 4; position++) begin
      packet = cards[0].add_packet(2, '{8, 8, 8, 8});
      packet.faults[position] = FAULT_CRC;
      void'(cards[0].add_packet(2, '{6, 6}));
    end
    packet = cards[0].add_packet(2, '{12});
    packet.faults[0] = FAULT_CRC;
    void'(cards[0].add_packet(2, '{7}));

    // Corrupt a destination field
    $display("%0d: errors: corrupted destination field", cycle);
    packet = cards[0].add_packet(3, '{10, 10, 10});
    packet.faults[1] = FAULT_DEST;
    void'(cards[0].add_packet(3, '{9, 9}));
    wait_queue(0, 8'hFF, "errors: faults");

    // Overrun the credits
    // Input 0 fills crosspoint (0, 7) to exactly 128 words and input 1 fills (1, 7) to exactly 12 descriptors;
    // the segments sent beyond those must be discarded. Input 2 overruns in the fifth segment of a packet, which
    // aborts the packet, so its sixth segment is discarded too although it fits.
    $display("%0d: errors: credit overflow", cycle);
    cards[0].oversend[7] = 1;
    cards[1].oversend[7] = 1;
    cards[2].oversend[7] = 1;
    foreach (overrun_lengths[item]) void'(cards[0].add_packet(7, '{overrun_lengths[item]}));
    for (int count = 0; count < 13; count++) void'(cards[1].add_packet(7, '{2}));
    overrun_packet = cards[2].add_packet(7, '{30, 30, 30, 30, 20, 5});
    void'(cards[3].add_packet(7, '{20}));
    void'(cards[3].add_packet(7, '{25}));
    wait_sent(overrun_packet, 1, "errors: overrun in mid-packet");
    overrun_record = model.open_packet[8 * 2 + 7];
    wait_queue(0, 8'hFF, "errors: credit overflow");
    wait_queue(1, 8'h80, "errors: credit overflow");
    wait_queue(2, 8'h80, "errors: credit overflow");
    cards[0].oversend[7] = 0;
    cards[1].oversend[7] = 0;
    cards[2].oversend[7] = 0;
    void'(cards[2].add_packet(7, '{8, 8}));
    wait_cycles(100);
    if (model.discards[8 * 0 + 7] != 2 || model.discards[8 * 1 + 7] != 1 || model.discards[8 * 2 + 7] != 2)
      bench_fail($sformatf("errors: bench expected %0d, %0d and %0d discards", model.discards[7], model.discards[15], model.discards[23]));
    if (overrun_record == null || !overrun_record.aborted) bench_fail("errors: bench did not abort the packet cut by a discard");
    if (fm_link_up[7] !== 1'b0) bench_fail("errors: port 7 came up with its lane clocks stopped");

    // Hold a partly stored packet of 62 words for output 7, which must not take its lock while its link is down
    $display("%0d: errors: partly stored packet for output 7 with its link down", cycle);
    packet = cards[4].add_packet(7, '{31, 31, 31});
    packet.hold_at = 2;
    wait_sent(packet, 2, "errors: packet for output 7");
    for (int read = 0; read < 3; read++) begin
      wait_cycles(40);
      check_no_lock_of(7, "errors: output 7 down");
    end
    packet.hold_at = -1;
    wait_queue(4, 8'h80, "errors: packet for output 7");

    // Lose framing on the even ports and alignment on the odd ones, and corrupt one lane of the first INIT_ACK beats
    // The link must not come up on the eight corrupted beats. Longer runs of them overflow the lane FIFOs, because
    // the other three lanes then hold and discard their heads in turn.
    $display("%0d: errors: bad length and control beat out of alignment", cycle);
    for (int port = 0; port < 7; port++) begin
      cards[port].drop_allowed = 1;
      cards[port].ack_faults = 8;
      if (port % 2 == 0) begin
        packet = cards[port].add_packet((port + 1) % 7, '{6});
        packet.faults[0] = FAULT_LENGTH;
      end else begin
        cards[port].misaligned = 1;
      end
    end
    waited = 0;
    while (waited < 1000) begin
      int down;
      down = 0;
      for (int port = 0; port < 7; port++) if (cards[port].link_downs > 0) down++;
      if (down == 7) break;
      wait_cycles(10);
      waited += 10;
    end
    for (int port = 0; port < 7; port++)
      if (cards[port].link_downs == 0)
        bench_fail($sformatf("errors: %s on port %0d left the link up", port % 2 ? "a control beat with c = 0111" : "a header with len 1", port));
    wait_links(8'h7F, "errors: after bad length and alignment loss");
    wait_cycles(200);

    // Lose alignment again with clean INIT_ACK beats
    // The corrupted beats above made three lanes of each port hold their words. The new bring-up must still come
    // within the bound of a clean one, which it misses when those held words stay in the lane FIFOs. Once each link
    // is up, one of the INIT_ACK beats still on the way carries a words-sent side word in lane 0, which the receiver
    // must not read.
    $display("%0d: errors: control beat out of alignment, clean INIT_ACK beats", cycle);
    for (int port = 0; port < 7; port++) begin
      downs[port] = cards[port].link_downs;
      cards[port].misaligned = 1;
      cards[port].ack_side_fault = 1;
    end
    waited = 0;
    while (waited < 200) begin
      int down;
      down = 0;
      for (int port = 0; port < 7; port++) if (cards[port].link_downs > downs[port]) down++;
      if (down == 7) break;
      wait_cycles(1);
      waited++;
    end
    wait_links(8'h7F, "errors: after the clean bring-up");
    wait_cycles(100);
    for (int port = 0; port < 7; port++) begin
      if (cards[port].ack_side_faults != 1)
        bench_fail($sformatf("errors: port %0d sent no INIT_ACK beat with a side word after its link came up", port));
      cards[port].ack_side_fault = 0;
    end
    for (int port = 0; port < 7; port++) cards[port].drop_allowed = 0;

    // Start the stopped lanes
    $display("%0d: errors: port 7 lane clocks start", cycle);
    model.set_blocked(7, 0);
    restart_lanes(7);
    for (int lane = 28; lane < 32; lane++) lane_stopped[lane] = 0;
    cards[7].bringup_start = cycle;
    wait_links(8'hFF, "errors: port 7");
    wait_cycles(300);
    drain("errors", 8'hFF, 8'hFF);
    if (overrun_record != null && !overrun_record.abort_seen)
      bench_fail("errors: the packet cut by a discard in mid-packet did not reach egress 7 as bad");

    // Take link 5 down around the end of its first packet, with three more packets queued behind it
    // The link goes down 22 to 32 cycles after the first header reaches the line card, one delay a trial, so that some
    // trial finds the end of that packet and the start of the next in the egress FIFO.
    $display("%0d: errors: link 5 down with the next packet in its egress FIFO", cycle);
    at_end = 0;
    for (int offset = 22; offset <= 32; offset += 2) begin
      egress_loss_trial(offset);
      if (cards[5].down_at_packet_end) at_end++;
    end
    if (at_end == 0) bench_fail("errors: egress FIFO loss: the sweep never took link 5 down in the last six beats of a packet");
    drain("errors: egress FIFO loss", 8'hFF, 8'hFF);
    check_registers("errors", 8'hFF, REG_RX_SEGMENTS | REG_RX_DROPS | REG_ABORTS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Run the aborts
  task automatic run_aborts();
    card_packet timeout_packet;
    card_packet tail_packet;
    card_packet disable_packet;
    card_packet queued_packet;
    packet_record record;
    int baseline;
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "aborts");
    set_lock_timeout(4, 300);
    foreach (cards[port]) begin
      if (port != 0 && port != 6 && port != 7) continue;
      cards[port].set_traffic(8'hFF, -1, 1, 3, 2, 24);
      cards[port].queue_target = 2;
    end

    // Time out a lock
    $display("%0d: aborts: lock timeout", cycle);
    baseline = cards[2].syncs_seen[4];
    timeout_packet = cards[2].add_packet(4, '{20, 20, 20, 20, 20});
    timeout_packet.hold_at = 2;
    timeout_packet.timeout_ok = 1;
    wait_sync(2, 4, baseline, 600, "aborts: lock timeout");
    record = model.open_packet[8 * 2 + 4];
    wait_cycles(600);
    if (record == null || !record.abort_seen) bench_fail("aborts: the lock timeout did not abort the packet");
    timeout_packet.hold_at = -1;
    void'(cards[2].add_packet(4, '{10, 10}));

    // Corrupt a locked tail
    $display("%0d: aborts: corrupted tail under a lock", cycle);
    baseline = cards[3].syncs_seen[6];
    tail_packet = cards[3].add_packet(6, '{16, 16, 16, 16, 16});
    tail_packet.hold_at = 3;
    wait_sync(3, 6, baseline, 600, "aborts: corrupted tail");
    record = model.open_packet[8 * 3 + 6];

    // Queue aborted packets of input 2 at output 6 behind the held lock
    // Each abort notice marks the newest descriptor of the queue while it waits in a slot. The first packet takes
    // the head, and the next eleven each take the next slot, so every slot of the eleven is marked once. Their
    // 3-word segments have bit 1 of len set. The twelve first segments use every descriptor, so the bad segment of
    // the last packet waits until output 6 reads the first one, with the others still queued.
    $display("%0d: aborts: twelve aborted packets queued behind a lock", cycle);
    for (int count = 0; count < 12; count++) begin
      queued_packet = cards[2].add_packet(6, '{3, 3});
      queued_packet.faults[1] = FAULT_CRC;
    end
    waited = 0;
    while (!(cards[2].voq[6].size() == 1 && queued_packet.sent == 1) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (waited == 300) bench_fail("aborts: line card 2 did not send the first eleven aborted packets to output 6");

    // Start a new packet while one is open
    // Line card 4 drops two packets to output 3 after their first segment. The next start aborts each, and its
    // commit notice waits a cycle behind the abort notice.
    $display("%0d: aborts: new packets started over open ones", cycle);
    for (int count = 0; count < 2; count++) begin
      queued_packet = cards[4].add_packet(3, '{3, 3});
      queued_packet.hold_at = 1;
      waited = 0;
      while (queued_packet.sent == 0 && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (queued_packet.sent == 0) bench_fail("aborts: line card 4 never started its packet to output 3");
      void'(cards[4].voq[3].pop_front());
    end
    void'(cards[4].add_packet(3, '{3, 3}));
    wait_voq_empty(4, 3, 200, "aborts: new packets started over open ones");
    wait_cycles(60);
    tail_packet.faults[4] = FAULT_CRC;
    tail_packet.hold_at = -1;
    wait_cycles(300);
    if (record == null || !record.abort_seen) bench_fail("aborts: the packet with a corrupted tail was not aborted");
    wait_voq_empty(2, 6, 100, "aborts: aborted packets behind a lock");

    // Disable a locked input
    $display("%0d: aborts: port disabled in mid-packet under a lock", cycle);
    baseline = cards[1].syncs_seen[5];
    disable_packet = cards[1].add_packet(5, '{16, 16, 16, 16, 16, 16});
    disable_packet.hold_at = 3;
    wait_sync(1, 5, baseline, 600, "aborts: disable");
    record = model.open_packet[8 * 1 + 5];
    wait_cycles(80);
    cards[1].drop_allowed = 1;
    fm_enable[1] = 0;
    model.input_link_down(1);
    model.output_disabled(1, 1);
    wait_cycles(300);
    if (record == null || !record.abort_seen) bench_fail("aborts: the packet of the disabled port was not aborted");
    foreach (cards[port]) cards[port].paused[1] = 1;
    wait_closed(8'b0000_0010, "aborts");
    wait_settled(8'b1111_1101, 8'b0000_0010);
    if (!credits_settled(8'b1111_1101, 8'b0000_0010)) begin
      bench_fail("aborts: disabled output 1 kept segments of its column");
      report_credits("aborts", 8'b1111_1101, 8'b0000_0010);
    end
    fm_enable[1] = 1;
    cards[1].bringup_start = cycle;
    wait_links(8'hFF, "aborts: port 1 enabled again");
    wait_cycles(60);
    model.output_disabled(1, 0);
    foreach (cards[port]) cards[port].paused[1] = 0;
    cards[1].drop_allowed = 0;
    wait_cycles(500);
    drain("aborts", 8'hFF, 8'hFF);
    check_registers("aborts", 8'hFF, REG_LOCK_TIMEOUT | REG_TX_SEGMENTS | REG_ABORTS | REG_LOCK_STATE);
  endtask

  // Reset the ring with the pin rising a quarter period after an edge, and return that edge's number
  task automatic ring_reset_pulse(int cycles, output longint release_edge);
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period / 4.0);
    release_edge = u_ring.ring_edges;
    ring_rst_n = 1;
  endtask

  // Check the holding registers that a ring reset clears
  task automatic check_holding_cleared(string phase);
    logic [7:0] status;
    logic [31:0] value;
    for (int index = 1; index <= 9; index++) begin
      if (index == 3) continue;
      u_ring.read(index == 9 ? 8 : index - 1, index, value, status);
      expect_status($sformatf("%s index %0d", phase, index), status, 8'h01);
      if (value !== 32'h0) bench_fail($sformatf("%s: holding register %0d is %h", phase, index, value));
    end
  endtask

  // Run the resets
  task automatic run_resets();
    logic [7:0] status;
    logic [31:0] value;
    int ids[$];
    int lost;
    longint release_edge;

    set_lanes(0);
    start_bench();

    // Read before any snapshot
    $display("%0d: resets: register access", cycle);
    u_ring.read(8, 0, value, status);
    expect_status("top ID", status, 8'h01);
    if (value !== 32'h58420100) bench_fail($sformatf("resets: top ID is %h", value));
    u_ring.read(5, 0, value, status);
    expect_status("port 5 ID", status, 8'h01);
    if (value !== 32'h58420005) bench_fail($sformatf("resets: port 5 ID is %h", value));
    u_ring.read(3, 1, value, status);
    expect_status("PARTIAL_WORDS holding", status, 8'h01);
    if (value !== 32'h0) bench_fail($sformatf("resets: PARTIAL_WORDS holding register is %h before any snapshot", value));
    u_ring.read(0, 12, value, status);
    expect_status("port 0 index 12", status, 8'h03);
    u_ring.write(0, 0, 32'h1234, status);
    expect_status("write to port 0 ID", status, 8'h03);
    u_ring.write(1, 4, 32'h1, status);
    expect_status("write to port 1 RX_SEGMENTS", status, 8'h03);
    u_ring.read(8, 1, value, status);
    expect_status("top index 1", status, 8'h03);
    u_ring.read(9, 0, value, status);
    expect_status("absent node 9", status, 8'h00);
    set_partial_words(3, 40);
    set_lock_timeout(6, 2000);
    wait_links(8'hFF, "resets");
    check_registers("resets: registers", 8'b0100_1000, REG_ID | REG_PARTIAL_WORDS | REG_LOCK_TIMEOUT | REG_STATUS);

    // Reset the core in mid-traffic
    // Every node's last write before the reset sets a core register, which must not reach the core after the reset.
    foreach (cards[port]) begin
      cards[port].set_traffic(8'hFF, -1, 1, 4, 2, 31);
      cards[port].queue_target = 3;
    end
    for (int port = 0; port < 8; port++) begin
      if (port % 2 == 0) set_partial_words(port, 20 + port);
      else set_lock_timeout(port, 1500 + port);
    end
    wait_cycles(600);
    $display("%0d: resets: core reset in mid-traffic", cycle);
    foreach (cards[port]) cards[port].paused[5] = 1;
    core_reset_start();
    fm_enable[6] = 0;
    wait_cycles(4);

    // Access the ring in core reset
    for (int port = 0; port < 8; port++) ids.push_back(u_ring.submit(2'b10, port, 1 + port % 2, 32'(50 + port)));
    foreach (ids[item]) begin
      u_ring.await(ids[item], status, value);
      expect_status($sformatf("write to port %0d in core reset", item), status, 8'h02);
    end
    ids.delete();
    u_ring.single(2'b10, 2, 3, 32'h0, status, value);
    expect_status("SNAPSHOT write in core reset", status, 8'h02);
    u_ring.single(2'b10, 8, 3, 32'h0, status, value);
    expect_status("top SNAPSHOT write in core reset", status, 8'h02);
    u_ring.read(4, 0, value, status);
    expect_status("port 4 ID in core reset", status, 8'h01);
    if (value !== 32'h58420004) bench_fail($sformatf("resets: port 4 ID is %h in core reset", value));
    u_ring.read(6, 2, value, status);
    expect_status("LOCK_TIMEOUT read in core reset", status, 8'h01);
    if (value !== 32'd2000) bench_fail($sformatf("resets: LOCK_TIMEOUT holding register is %0d in core reset", value));

    // Time two writes around the core reset release
    // The status byte of the write to port 4 (ring slot 8) passes its node at the second ring edge after core_rst_n
    // rises, which still refuses it, and that of the write to port 0 (slot 1) at the third, the first that accepts.
    $display("%0d: resets: core register writes at the core reset release", cycle);
    @(negedge ring_clk);
    u_ring.launch_at = u_ring.ring_edges + 3;
    ids.push_back(u_ring.submit(2'b10, 4, 1, 32'd99));
    ids.push_back(u_ring.submit(2'b10, 0, 1, 32'd24));
    while (u_ring.ring_edges < u_ring.launch_at + 12) @(negedge ring_clk);
    core_reset_end();

    // Change fm_enable in the first cycle
    // Port 6 was disabled through the reset and port 5 enabled, and both change at the first edge that takes inputs.
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    fm_enable[6] = 1;
    fm_enable[5] = 0;
    $display("%0d: resets: core reset released", cycle);
    u_ring.await(ids[0], status, value);
    expect_status("write to port 4 at the second ring edge after the core reset", status, 8'h02);
    u_ring.await(ids[1], status, value);
    expect_status("write to port 0 at the third ring edge after the core reset", status, 8'h01);
    partial_words[0] = 24;
    ids.delete();
    u_ring.launch_at = 0;
    wait_links(8'hDF, "resets: after core reset");
    check_registers("resets: writes in core reset", 8'h55, REG_PARTIAL_WORDS);
    check_registers("resets: writes in core reset", 8'hAA, REG_LOCK_TIMEOUT);
    if (fm_link_up[5] !== 1'b0) bench_fail("resets: port 5 came up though disabled from the first cycle");
    fm_enable[5] = 1;
    cards[5].bringup_start = cycle;
    wait_links(8'hFF, "resets: port 5");
    foreach (cards[port]) cards[port].paused[5] = 0;

    // Pulse the core reset four times, with releases 100 cycles apart
    // Each release finds the lane FIFOs' write pointers four places further on, so a write side that missed its
    // reset would hold its lane back by up to 15 words at one of them, which the bring-up bound catches.
    $display("%0d: resets: four core reset pulses", cycle);
    for (int pulse = 0; pulse < 4; pulse++) begin
      longint released;
      core_reset_start();
      core_reset_end();
      released = cycle;
      wait_links(8'hFF, "resets: core reset pulse");
      while (cycle < released + 96) wait_cycles(1);
    end
    wait_cycles(300);

    // Reset the core within a round trip of a bring-up
    // Ports 0 to 3 lose alignment and come up again in epoch 1, and the core is reset 0, 4 or 8 cycles after line card
    // 0 sees its link up, while INIT_ACK words of epoch 1 are still in the lanes. The reset sets every epoch to 0, so
    // each link must come up on the INIT_ACK beats that answer the new INIT alone. Then the same follows a bring-up in
    // epoch 0, whose words only the lane resets can clear.
    $display("%0d: resets: core reset within a round trip of a bring-up", cycle);
    for (int trial = 0; trial < 6; trial++) begin
      int waited;
      if (trial < 3) begin
        for (int port = 0; port < 4; port++) begin
          cards[port].drop_allowed = 1;
          cards[port].misaligned = 1;
        end
        waited = 0;
        while (cards[0].rx_state != line_card::RX_INIT && waited < 100) begin
          wait_cycles(1);
          waited++;
        end
      end else begin
        core_reset_start();
        core_reset_end();
      end
      waited = 0;
      while (cards[0].rx_state != line_card::RX_UP && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(4 * (trial % 3));
      core_reset_start();
      core_reset_end();
      wait_links(8'hFF, $sformatf("resets: core reset %0d cycles after a bring-up in epoch %0d", 4 * (trial % 3), trial < 3));
      for (int port = 0; port < 4; port++) cards[port].drop_allowed = 0;
      wait_cycles(100);
    end

    // Reset the ring in mid-traffic
    $display("%0d: resets: ring reset in mid-traffic", cycle);
    for (int count = 0; count < 4; count++) ids.push_back(u_ring.submit(2'b01, count, 4, 32'h0));
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 0;
    foreach (ids[item]) begin
      u_ring.await(ids[item], status, value);
      if (status != 8'hFF && status != 8'h01) bench_fail($sformatf("resets: frame across the ring reset answered %h", status));
    end
    ids.delete();

    // Lose a frame that starts while the nodes are in reset, then send it again
    repeat (5) @(posedge ring_clk);
    lost = u_ring.lost_frames;
    ids.push_back(u_ring.submit(2'b01, 8, 0, 32'h0));
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1;
    u_ring.await(ids[0], status, value);
    expect_status("frame starting in ring reset", status, u_ring.STATUS_LOST);
    ids.delete();
    u_ring.read(8, 0, value, status);
    expect_status("top ID after ring reset", status, 8'h01);
    if (value !== 32'h58420100) bench_fail($sformatf("resets: top ID is %h after ring reset", value));
    if (u_ring.lost_frames != lost + 1)
      bench_fail($sformatf("resets: %0d frames lost across the ring reset release, expected 1", u_ring.lost_frames - lost));
    check_holding_cleared("resets: after ring reset");

    // Start a frame at the first edge out of ring reset
    // The nodes have not yet seen ring_in_valid low out of reset, so they must lose it whole.
    $display("%0d: resets: frame at the first ring edge out of reset", cycle);
    lost = u_ring.lost_frames;
    ring_reset_pulse(3, release_edge);
    u_ring.launch_at = release_edge + 3;
    u_ring.read(8, 0, value, status);
    expect_status("top ID at the first ring edge out of reset", status, 8'h01);
    if (value !== 32'h58420100) bench_fail($sformatf("resets: top ID is %h", value));
    if (u_ring.lost_frames != lost + 1)
      bench_fail($sformatf("resets: %0d frames lost from the first ring edge out of reset, expected 1", u_ring.lost_frames - lost));

    // Write in the first ring cycle after the idle one
    $display("%0d: resets: write at the second ring edge out of reset", cycle);
    lost = u_ring.lost_frames;
    ring_reset_pulse(3, release_edge);
    u_ring.launch_at = release_edge + 4;
    set_partial_words(3, 16);
    if (u_ring.lost_frames != lost)
      bench_fail($sformatf("resets: %0d frames lost from the second ring edge out of reset, expected none", u_ring.lost_frames - lost));
    u_ring.launch_at = 0;
    wait_cycles(300);
    drain("resets", 8'hFF, 8'hFF);
    check_registers("resets", 8'hFF, REG_RX_SEGMENTS | REG_LOCK_STATE);
    check_registers("resets: write after ring reset", 8'h08, REG_PARTIAL_WORDS);
  endtask

  // Run mixed traffic with faults
  task automatic run_mixed();
    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "mixed");
    for (int port = 0; port < 8; port++) set_partial_words(port, 8 + int'($urandom_range(32)));
    foreach (cards[port]) begin
      cards[port].set_traffic(8'hFF, -1, 1, 6, 2, 31);
      cards[port].queue_target = 3;
      cards[port].fault_one_in = 40;
      cards[port].early_start = port < 4;
    end
    wait_cycles(1500);

    // Disable two ports at a time once their line cards are quiet, while the others keep sending to them
    for (int round = 0; round < 4; round++) begin
      bit [7:0] pair;
      pair = 8'(8'h11 << round);
      $display("%0d: mixed: ports %b disabled", cycle, pair);
      foreach (cards[port]) if (pair[port]) cards[port].silent = 1;
      wait_cycles(60);

      // Disable each port just after its egress starts a long segment, so that the output is reading it
      foreach (cards[port]) begin
        int waited;
        if (!pair[port]) continue;
        waited = 0;
        while (cards[port].segment_left < 26 && waited < 300) begin
          wait_cycles(1);
          waited++;
        end
        cards[port].drop_allowed = 1;
        model.input_link_down(port);
        model.output_disabled(port, 1);
        fm_enable[port] = 0;
      end
      wait_cycles(200);
      foreach (cards[port]) foreach (pair[dest]) if (pair[dest]) cards[port].paused[dest] = 1;
      wait_closed(pair, "mixed");
      wait_settled(~pair, pair);
      if (!credits_settled(~pair, pair)) begin
        bench_fail($sformatf("mixed: disabled outputs %b kept segments of their columns", pair));
        report_credits("mixed", ~pair, pair);
      end
      fm_enable = 8'hFF;
      foreach (cards[port]) begin
        if (!pair[port]) continue;
        cards[port].silent = 0;
        cards[port].bringup_start = cycle;
      end
      wait_links(8'hFF, "mixed: ports enabled again");
      wait_cycles(60);
      foreach (cards[port]) begin
        foreach (pair[dest]) if (pair[dest]) cards[port].paused[dest] = 0;
        if (!pair[port]) continue;
        model.output_disabled(port, 0);
        cards[port].drop_allowed = 0;
      end
      wait_cycles(300);
    end
    foreach (cards[port]) cards[port].fault_one_in = 0;
    drain("mixed", 8'hFF, 8'hFF);
    check_registers("mixed", 8'hFF, REG_PARTIAL_WORDS | REG_RX_SEGMENTS | REG_RX_DROPS | REG_LOCK_STATE);
  endtask

  // Run lane skew and phase steps
  task automatic run_skew();
    set_lanes(1);
    for (int port = 0; port < 8; port++) begin
      lane_delay[4 * port] = 1;
      lane_delay[4 * port + 1] = 3;
      lane_delay[4 * port + 2] = 2;
      lane_delay[4 * port + 3] = 3;
    end
    start_bench();
    wait_links(8'hFF, "skew");
    foreach (cards[port]) begin
      cards[port].set_traffic(8'hFF, -1, 1, 4, 2, 31);
      cards[port].queue_target = 3;
    end
    wait_cycles(1200);
    $display("%0d: skew: lane 0 later and lane 1 earlier by a period, in quarters", cycle);
    for (int step = 0; step < 4; step++) begin
      for (int port = 0; port < 8; port++) begin
        lane_step[4 * port] = period / 4.0;
        lane_step[4 * port + 1] = -period / 4.0;
      end
      wait_cycles(100);
    end
    wait_cycles(300);
    $display("%0d: skew: lanes swept back", cycle);
    for (int step = 0; step < 4; step++) begin
      for (int port = 0; port < 8; port++) begin
        lane_step[4 * port] = -period / 4.0;
        lane_step[4 * port + 1] = period / 4.0;
      end
      wait_cycles(100);
    end
    wait_cycles(300);

    // Lose alignment on every port and keep one lane of each from carrying INIT_ACK words for 24 beats
    // The other lanes must not overflow while they wait, and the link must come up as after any corrupted INIT_ACK
    // beats. Each port starts its own flush, so every port takes the case, with lane port % 4 left without words.
    $display("%0d: skew: one lane of every port without INIT_ACK words", cycle);
    foreach (cards[port]) begin
      cards[port].drop_allowed = 1;
      cards[port].misaligned = 1;
      cards[port].dead_lane = port % 4;
      cards[port].dead_lane_beats = 24;
    end
    wait_cycles(60);
    wait_links(8'hFF, "skew: lanes without INIT_ACK words");
    foreach (cards[port]) begin
      if (cards[port].dead_lane_beats != 0)
        bench_fail($sformatf("skew: the lane of port %0d without INIT_ACK words was never sent", port));
      cards[port].drop_allowed = 0;
    end
    wait_cycles(200);

    // Lose alignment on ports 1 and 6 and damage one lane in every other INIT_ACK beat for 24 beats
    // The clean beats between are whole INIT_ACK beats, so the link may come up on one of them. It must then stay
    // up, or go down with a new epoch, and fm_link_up must follow it.
    $display("%0d: skew: one lane of ports 1 and 6 damaged in every other INIT_ACK beat", cycle);
    foreach (cards[port]) begin
      if (port != 1 && port != 6) continue;
      cards[port].drop_allowed = 1;
      cards[port].misaligned = 1;
      cards[port].damaged_lane = port == 1 ? 1 : 0;
      cards[port].damaged_beats = 24;
    end
    wait_cycles(60);
    wait_links(8'hFF, "skew: lanes damaged in every other beat");
    if (cards[1].damaged_beats != 0 || cards[6].damaged_beats != 0)
      bench_fail("skew: the lanes damaged in every other beat were never sent");
    cards[1].drop_allowed = 0;
    cards[6].drop_allowed = 0;
    wait_cycles(100);
    drain("skew", 8'hFF, 8'hFF);
    check_registers("skew", 8'hFF, REG_ID | REG_RX_SEGMENTS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Run quick re-links
  // Ports 0 to 3 lose alignment, and each lane fault follows the next link up by 0 to 2 cycles, so that the plane
  // takes the link down again while INIT_ACK beats of the old epoch are still on the way. The line cards queue one
  // short segment for every output as the link goes down, and send those that have credits before the next INIT.
  task automatic run_relink();
    int waited;
    int relinked;
    int sent_between;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "relink");
    for (int port = 4; port < 8; port++) begin
      cards[port].set_traffic(8'hFF, -1, 1, 3, 2, 16);
      cards[port].queue_target = 2;
    end
    wait_cycles(200);

    for (int round = 0; round < 3; round++) begin
      $display("%0d: relink: lane fault %0d cycles after link up on ports 0 to 3", cycle, round);
      for (int port = 0; port < 4; port++) begin
        cards[port].drop_allowed = 1;
        cards[port].misaligned = 1;
      end

      // Queue the segments and arm the fault once each link is down
      waited = 0;
      while (waited < 200) begin
        int down;
        down = 0;
        for (int port = 0; port < 4; port++) if (cards[port].rx_state == line_card::RX_INIT) down++;
        if (down == 4) break;
        wait_cycles(1);
        waited++;
      end
      wait_cycles(4);
      for (int port = 0; port < 4; port++) begin
        if (cards[port].rx_state != line_card::RX_INIT)
          bench_fail($sformatf("relink: a control beat out of alignment left link %0d up", port));
        for (int dest = 0; dest < 8; dest++) void'(cards[port].add_packet(dest, '{2 + (dest + round) % 3}));
        relink_delay[port] = round;
      end

      // Wait for the second bring-up
      waited = 0;
      while (waited < 400) begin
        relinked = 0;
        for (int port = 0; port < 4; port++)
          if (cards[port].relink_faults == round + 1 && !cards[port].relink_pending && cards[port].link_ready()) relinked++;
        if (relinked == 4) break;
        wait_cycles(1);
        waited++;
      end
      for (int port = 0; port < 4; port++) begin
        relink_delay[port] = -1;
        if (cards[port].relink_faults != round + 1)
          bench_fail($sformatf("relink: the lane fault on port %0d missed the INIT_ACK beats", port));
      end
      wait_links(8'hFF, "relink: after the lane faults");
      wait_cycles(100);
    end

    // Check that the case sent segments between the INIT bursts
    sent_between = 0;
    for (int port = 0; port < 4; port++) begin
      sent_between += cards[port].relink_segments;
      cards[port].drop_allowed = 0;
    end
    $display("%0d: relink: %0d segments sent between INIT bursts", cycle, sent_between);
    if (sent_between == 0) bench_fail("relink: no segment was sent between the INIT bursts");
    drain("relink", 8'hFF, 8'hFF);
    check_registers("relink", 8'hFF, REG_RX_SEGMENTS | REG_RX_DROPS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Wait for a line card to have no packet queued for an output
  task automatic wait_voq_empty(int port, int dest, int limit, string phase);
    int waited;
    waited = 0;
    while (cards[port].voq[dest].size() > 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (cards[port].voq[dest].size() > 0)
      bench_fail($sformatf("%s: line card %0d still holds packets for output %0d after %0d cycles", phase, port, dest, limit));
  endtask

  // Wait for a packet of a flow to start at its egress
  task automatic wait_start(int port, int dest, int baseline, int limit, string phase);
    int waited;
    waited = 0;
    while (model.packet_starts[8 * port + dest] == baseline && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (model.packet_starts[8 * port + dest] == baseline)
      bench_fail($sformatf("%s: no packet of input %0d started at egress %0d in %0d cycles", phase, port, dest, limit));
  endtask

  // Run the lock cases
  task automatic run_locks();
    card_packet current_packet;
    card_packet unused_packet;
    card_packet waiting_packet;
    card_packet blocker_packet;
    card_packet single_packet;
    card_packet stalled_packet;
    card_packet synced_packet;
    logic [31:0] locks;
    int baseline;
    int starts;
    int received;
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "locks");
    set_lock_timeout(4, 5000);
    set_lock_timeout(7, 5000);

    // Lock every input from every output once
    // Each round sends from input i to output i + shift, a permutation, so that no two outputs ask for one input.
    // Every packet waits with 40 of its 60 words stored, over PARTIAL_WORDS, until its output has locked the input.
    for (int shift = 0; shift < 8; shift++) begin
      card_packet sweep_packets[8];
      int sweep_baseline[8];
      $display("%0d: locks: sweep, output n locks input n - %0d", cycle, shift);
      foreach (cards[port]) begin
        sweep_baseline[port] = cards[port].syncs_seen[(port + shift) % 8];
        sweep_packets[port] = cards[port].add_packet((port + shift) % 8, '{20, 20, 20});
        sweep_packets[port].hold_at = 2;
      end
      foreach (cards[port])
        wait_sync(port, (port + shift) % 8, sweep_baseline[port], 300, $sformatf("locks: sweep with shift %0d", shift));
      foreach (cards[port]) sweep_packets[port].hold_at = -1;
      foreach (cards[port]) wait_voq_empty(port, (port + shift) % 8, 300, $sformatf("locks: sweep with shift %0d", shift));
    end
    drain("lock sweep", 8'hFF, 8'hFF);

    // Hold a lock unused on input 3 while output 4 waits inside a packet of input 2
    $display("%0d: locks: unused lock of output 4 on input 3, then port 3 disabled", cycle);
    baseline = cards[2].syncs_seen[4];
    current_packet = cards[2].add_packet(4, '{20, 20, 20, 20, 20});
    current_packet.hold_at = 2;
    wait_sync(2, 4, baseline, 300, "locks: packet in progress");
    baseline = cards[3].syncs_seen[4];
    unused_packet = cards[3].add_packet(4, '{20, 20, 20, 20});
    unused_packet.hold_at = 2;
    wait_sync(3, 4, baseline, 300, "locks: unused lock");
    read_lock_state(locks);
    if (locks[11:8] !== 4'hC || locks[15:12] !== 4'hC)
      bench_fail($sformatf("locks: LOCK_STATE is %h, expected output 4 to hold inputs 2 and 3", locks));

    // Disable port 3, which must free the unused lock on it
    cards[3].silent = 1;
    foreach (cards[port]) cards[port].paused[3] = 1;
    wait_cycles(20);
    cards[3].drop_allowed = 1;
    fm_enable[3] = 0;
    model.input_link_down(3);
    model.output_disabled(3, 1);
    wait_cycles(40);
    for (int read = 0; read < 2; read++) begin
      read_lock_state(locks);
      if (locks[15])
        bench_fail($sformatf("locks: output %0d keeps its lock on disabled input 3 (LOCK_STATE %h)", locks[14:12], locks));
      if (locks[11:8] !== 4'hC)
        bench_fail($sformatf("locks: output 4 lost the lock of the packet in progress (LOCK_STATE %h)", locks));
    end

    // Lock a partly stored packet of input 5 once the packet of input 2 has ended
    baseline = cards[5].syncs_seen[4];
    waiting_packet = cards[5].add_packet(4, '{20, 20, 20, 20});
    waiting_packet.hold_at = 2;
    wait_sent(waiting_packet, 2, "locks: packet of input 5");
    current_packet.hold_at = -1;
    wait_sync(5, 4, baseline, 600, "locks: lock after the disabled input");
    waiting_packet.hold_at = -1;
    wait_voq_empty(5, 4, 600, "locks: packet of input 5");

    // Enable port 3 again
    fm_enable[3] = 1;
    cards[3].silent = 0;
    cards[3].bringup_start = cycle;
    wait_links(8'hFF, "locks: port 3 enabled again");
    wait_cycles(60);
    model.output_disabled(3, 0);
    foreach (cards[port]) cards[port].paused[3] = 0;
    cards[3].drop_allowed = 0;
    drain("unused lock", 8'hFF, 8'hFF);

    // Abort a packet in the cycles in which its lock is requested
    // The 20-word start of a packet from input 1 waits at output 4 under PARTIAL_WORDS 32. PARTIAL_WORDS of port 4 is
    // then lowered to 16, which makes output 4 ask for the lock on input 1, and the packet's next segment, with a bad
    // CRC, is released 24 to 31 cycles after that write leaves the ring master, one delay a trial, so that the abort
    // crosses the request. Where the abort makes the packet complete and it leaves before the grant arrives, the
    // output must give the lock back.
    $display("%0d: locks: packets aborted while output 4 asks for their lock", cycle);
    for (int delay = 24; delay <= 31; delay++) begin
      packet_record record;
      unused_packet = cards[1].add_packet(4, '{20, 2});
      unused_packet.faults[1] = FAULT_CRC;
      unused_packet.hold_at = 1;
      wait_sent(unused_packet, 1, "locks: aborted packet");
      record = model.open_packet[8 * 1 + 4];
      wait_cycles(40);
      fork
        set_partial_words(4, 16);
        begin
          wait_cycles(delay);
          unused_packet.hold_at = -1;
        end
      join
      waited = 0;
      while ((record == null || !record.abort_seen) && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (record == null || !record.abort_seen)
        bench_fail($sformatf("locks: the packet aborted %0d cycles after PARTIAL_WORDS was lowered did not leave egress 4 as bad", delay));
      wait_voq_empty(1, 4, 300, "locks: aborted packet");
      set_partial_words(4, 32);
    end
    wait_cycles(20);
    check_no_lock_of(4, "locks: after the aborted packets");
    set_partial_words(4, 16);
    baseline = cards[2].syncs_seen[4];
    waiting_packet = cards[2].add_packet(4, '{20, 20});
    waiting_packet.hold_at = 1;
    wait_sync(2, 4, baseline, 300, "locks: lock after the aborted packets");
    waiting_packet.hold_at = -1;
    wait_voq_empty(2, 4, 300, "locks: packet after the aborted packets");
    set_partial_words(4, 32);

    // Disable an input in the cycles in which an output asks for its lock
    // The 20-word start of a packet from input 3 waits at output 6 under PARTIAL_WORDS 32. PARTIAL_WORDS of port 6 is
    // then lowered to 16, which makes output 6 ask for the lock on input 3, and port 3 is disabled 28 to 44 cycles after
    // that write leaves the ring master, one delay a trial, so that at some delay the request meets the disable. No
    // lock may stay on input 3, and output 6 must lock other inputs afterwards.
    $display("%0d: locks: port 3 disabled while output 6 asks for its lock", cycle);
    for (int delay = 28; delay <= 44; delay += 4) begin
      stalled_packet = cards[3].add_packet(6, '{20, 20});
      stalled_packet.hold_at = 1;
      wait_sent(stalled_packet, 1, "locks: packet of the disabled input");
      wait_cycles(60);
      cards[3].silent = 1;
      foreach (cards[port]) cards[port].paused[3] = 1;
      fork
        set_partial_words(6, 16);
        begin
          wait_cycles(delay);
          cards[3].drop_allowed = 1;
          fm_enable[3] = 0;
          model.input_link_down(3);
          model.output_disabled(3, 1);
        end
      join
      wait_cycles(40);
      read_lock_state(locks);
      if (locks[15])
        bench_fail($sformatf("locks: output %0d holds the lock on input 3, disabled %0d cycles after PARTIAL_WORDS was lowered (LOCK_STATE %h)",
                             locks[14:12], delay, locks));
      set_partial_words(6, 32);
      fm_enable[3] = 1;
      cards[3].silent = 0;
      cards[3].bringup_start = cycle;
      wait_links(8'hFF, "locks: port 3 enabled again");
      wait_cycles(60);
      model.output_disabled(3, 0);
      foreach (cards[port]) cards[port].paused[3] = 0;
      cards[3].drop_allowed = 0;
    end
    set_partial_words(6, 16);
    baseline = cards[5].syncs_seen[6];
    waiting_packet = cards[5].add_packet(6, '{20, 20});
    waiting_packet.hold_at = 1;
    wait_sync(5, 6, baseline, 300, "locks: lock after the disabled input");
    waiting_packet.hold_at = -1;
    wait_voq_empty(5, 6, 300, "locks: packet after the disabled input");
    set_partial_words(6, 32);
    drain("locks on aborted packets and disabled inputs", 8'hFF, 8'hFF);

    // Build a backlog of input 1 at output 6 behind a packet of input 0, and send one packet from input 2
    // Input 2 is next in turn after input 1, so output 6 must serve it after the packet of input 1 in progress.
    $display("%0d: locks: backlog of input 1 and one packet of input 2 at output 6", cycle);
    baseline = cards[0].syncs_seen[6];
    blocker_packet = cards[0].add_packet(6, '{31, 31, 31, 31, 31, 31});
    wait_sync(0, 6, baseline, 300, "locks: packet ahead of the backlog");
    starts = model.packet_starts[8 * 1 + 6];
    baseline = model.packet_starts[8 * 2 + 6];
    for (int count = 0; count < 4; count++) void'(cards[1].add_packet(6, '{31, 31, 31}));
    single_packet = cards[2].add_packet(6, '{31});
    wait_start(2, 6, baseline, 1500, "locks: packet behind the backlog");
    $display("%0d: locks: packets of input 1 started at egress 6 ahead of the packet of input 2: %0d", cycle,
             model.packet_starts[8 * 1 + 6] - starts);
    if (model.packet_starts[8 * 1 + 6] - starts > 1)
      bench_fail($sformatf("locks: output 6 sent %0d packets of input 1 ahead of the packet of input 2, which was next in turn",
                           model.packet_starts[8 * 1 + 6] - starts));
    wait_voq_empty(1, 6, 1500, "locks: backlog");

    // Synchronize input 6 to output 7 while output 7 waits inside a packet of input 5, then take link 7 down
    // The crosspoint of input 6 fills, and line card 6 must go on sending to its other outputs.
    $display("%0d: locks: synchronized packet of input 6 for output 7, then link 7 down", cycle);
    cards[6].set_traffic(8'b0011_1111, -1, 1, 2, 2, 16);
    cards[6].queue_target = 3;
    foreach (cards[port]) if (port != 5 && port != 6) cards[port].paused[7] = 1;
    baseline = cards[5].syncs_seen[7];
    stalled_packet = cards[5].add_packet(7, '{20, 20, 20, 20});
    stalled_packet.hold_at = 2;
    wait_sync(5, 7, baseline, 300, "locks: packet in progress at output 7");
    baseline = cards[6].syncs_seen[7];
    synced_packet = cards[6].add_packet(7, '{31, 31, 31, 31, 31, 31, 31, 31});
    wait_sync(6, 7, baseline, 600, "locks: synchronization of input 6");

    // Lose alignment on port 7 and stop its lanes before its INIT_ACK beats leave
    cards[7].drop_allowed = 1;
    cards[7].misaligned = 1;
    waited = 0;
    while (cards[7].misaligned && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);
    for (int lane = 28; lane < 32; lane++) lane_stopped[lane] = 1;
    waited = 0;
    while (cards[6].words_free(7) >= 31 && waited < 600) begin
      wait_cycles(1);
      waited++;
    end
    if (cards[6].words_free(7) >= 31) bench_fail("locks: crosspoint (6, 7) did not fill while link 7 was down");
    if (!cards[6].sync_pending[7]) bench_fail("locks: line card 6 no longer holds the synchronization for output 7");
    received = 0;
    for (int dest = 0; dest < 6; dest++) received -= cards[dest].segments_from[6];
    wait_cycles(300);
    for (int dest = 0; dest < 6; dest++) received += cards[dest].segments_from[6];
    $display("%0d: locks: %0d segments of input 6 reached outputs 0 to 5 with crosspoint (6, 7) full", cycle, received);
    if (received < 10)
      bench_fail($sformatf("locks: only %0d segments of input 6 reached its other outputs in 300 cycles with crosspoint (6, 7) full", received));

    // Start the lanes of port 7 again
    restart_lanes(7);
    for (int lane = 28; lane < 32; lane++) lane_stopped[lane] = 0;
    cards[7].bringup_start = cycle;
    wait_links(8'hFF, "locks: port 7 lanes start");
    stalled_packet.hold_at = -1;
    foreach (cards[port]) cards[port].paused[7] = 0;
    cards[7].drop_allowed = 0;
    wait_voq_empty(6, 7, 1500, "locks: synchronized packet");
    drain("locks", 8'hFF, 8'hFF);
    check_registers("locks", 8'hFF, REG_LOCK_TIMEOUT | REG_RX_SEGMENTS | REG_ABORTS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Record how the swept packets ended, bit 1 for an abort segment and bit 0 for a bad last segment
  bit [1:0] bypass_endings = 2'b00;

  // Send a packet whose third segment has a bad CRC, a set number of cycles after the second
  // The second segment is short and is the newest descriptor while the output reads the first, so the abort notice
  // meets its pop at one of the delays. Before that the notice marks the short segment, and after it the output
  // sends an abort segment.
  task automatic bypass_trial(int source, int dest, int delay);
    card_packet packet;
    packet_record record;
    int length;
    int waited;

    length = delay > 31 ? 31 : delay;
    packet = cards[source].add_packet(dest, '{31, 2, length, 2});
    packet.faults[2] = FAULT_CRC;
    packet.hold_at = 2;
    void'(cards[source].add_packet(dest, '{5}));
    wait_sent(packet, 2, "abort_race");
    record = model.open_packet[8 * source + dest];
    waited = 0;
    while (cards[source].beats.size() > 0 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(delay - length);
    packet.hold_at = -1;

    // End the packet within a bound far below the lock timeout
    waited = 0;
    while ((record == null || !record.abort_seen) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (record == null || !record.abort_seen) begin
      bench_fail($sformatf("abort_race: egress %0d did not end packet %0d of input %0d within 200 cycles (delay %0d)",
                           dest, packet.number, source, delay));
    end else begin
      bypass_endings[record.abort_segment] = 1'b1;
      $display("%0d: abort_race: input %0d, bad CRC %0d cycles after the short segment, ended by %s", cycle, source, delay,
               record.abort_segment ? "an abort segment" : "its last segment");
    end
    wait_voq_empty(source, dest, 300, "abort_race");
  endtask

  // Run the abort races, the aborts of ended packets and the enable of an output
  task automatic run_abort_race();
    card_packet timed_packet;
    card_packet next_packet;
    card_packet cut_packet;
    card_packet split_packet;
    packet_record record;
    packet_record split_record;
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;
    int baseline;
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "abort_race");

    // Sweep the abort notice across the pop of the newest descriptor
    // The four flows have the same timing, and each takes a quarter of the delays.
    $display("%0d: abort_race: bad CRC 12 to 51 cycles after a short segment", cycle);
    for (int port = 4; port < 8; port++) set_partial_words(port, 8);
    for (int round = 0; round < 10; round++) begin
      fork
        bypass_trial(0, 4, 12 + round);
        bypass_trial(1, 5, 22 + round);
        bypass_trial(2, 6, 32 + round);
        bypass_trial(3, 7, 42 + round);
      join
    end
    if (bypass_endings != 2'b11)
      bench_fail("abort_race: the sweep never crossed the read of the short segment");
    drain("abort sweep", 8'hFF, 8'hFF);

    // Time out a packet of input 0 at output 5, then abort it at the input while output 5 sends a packet of input 1
    $display("%0d: abort_race: lock timeout, then the abort of the timed-out packet", cycle);
    set_lock_timeout(5, 64);
    read_counter(5, 7, aborts_before);
    baseline = cards[0].syncs_seen[5];
    timed_packet = cards[0].add_packet(5, '{20, 20, 20, 20, 20});
    timed_packet.hold_at = 2;
    timed_packet.timeout_ok = 1;
    wait_sync(0, 5, baseline, 300, "abort_race: timed-out packet");
    record = model.open_packet[8 * 0 + 5];
    baseline = model.packet_starts[8 * 1 + 5];
    next_packet = cards[1].add_packet(5, '{20, 20, 20, 20});
    next_packet.hold_at = 2;
    waited = 0;
    while ((record == null || !record.abort_seen) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (record == null || !record.abort_seen) bench_fail("abort_race: the lock timeout did not end the packet of input 0");
    wait_start(1, 5, baseline, 300, "abort_race: packet after the timeout");
    timed_packet.faults[2] = FAULT_CRC;
    timed_packet.hold_at = -1;
    next_packet.hold_at = -1;
    wait_voq_empty(0, 5, 600, "abort_race: timed-out packet");
    wait_voq_empty(1, 5, 600, "abort_race: packet after the timeout");
    wait_cycles(100);
    read_counter(5, 7, aborts_after);
    if (aborts_after != aborts_before + 1)
      bench_fail($sformatf("abort_race: ABORTS of port 5 went from %0d to %0d across one lock timeout", aborts_before, aborts_after));

    // Disable port 6 and send it a packet with a bad CRC in its second segment, and the start of another packet
    $display("%0d: abort_race: port 6 disabled, an aborted packet and a packet cut by the enable", cycle);
    cards[6].silent = 1;
    foreach (cards[port]) if (port != 1 && port != 2) cards[port].paused[6] = 1;
    wait_cycles(40);
    cards[6].drop_allowed = 1;
    fm_enable[6] = 0;
    model.input_link_down(6);
    model.output_disabled(6, 1);
    wait_cycles(20);
    read_counter(6, 7, aborts_before);
    cut_packet = cards[1].add_packet(6, '{10, 10, 10, 10});
    cut_packet.faults[1] = FAULT_CRC;
    split_packet = cards[2].add_packet(6, '{10, 10, 10});
    split_packet.hold_at = 1;
    wait_sent(split_packet, 1, "abort_race: packet cut by the enable");
    split_record = model.open_packet[8 * 2 + 6];
    wait_voq_empty(1, 6, 300, "abort_race: aborted packet");
    wait_cycles(40);

    // Enable port 6, then send the rest of the cut packet and new packets
    fm_enable[6] = 1;
    cards[6].silent = 0;
    cards[6].bringup_start = cycle;
    wait_links(8'hFF, "abort_race: port 6 enabled again");
    wait_cycles(60);
    model.output_disabled(6, 0);
    foreach (cards[port]) cards[port].paused[6] = 0;
    cards[6].drop_allowed = 0;
    split_packet.hold_at = -1;
    void'(cards[1].add_packet(6, '{8, 8}));
    void'(cards[2].add_packet(6, '{8, 8}));
    void'(cards[3].add_packet(6, '{8}));
    for (int port = 1; port < 4; port++) wait_voq_empty(port, 6, 600, "abort_race: packets after the enable");
    wait_cycles(100);
    if (split_record == null || split_record.delivered != 0)
      bench_fail("abort_race: egress 6 sent segments of a packet whose start it freed while disabled");
    read_counter(6, 7, aborts_after);
    if (aborts_after != aborts_before)
      bench_fail($sformatf("abort_race: ABORTS of port 6 went from %0d to %0d, though it ended no packet", aborts_before, aborts_after));
    drain("abort_race", 8'hFF, 8'hFF);
    check_registers("abort_race", 8'hFF, REG_PARTIAL_WORDS | REG_RX_SEGMENTS | REG_RX_DROPS | REG_ABORTS | REG_LOCK_STATE);
  endtask

  // Run short up periods
  // Link 0 loses alignment, and fm_enable drops for one cycle 4 to 17 cycles after line card 0 starts INIT_ACK, one
  // delay a trial, so that some trial takes the link down within a few cycles of its coming up. The INIT beats on
  // either side of that up period must carry different epochs, and no burst may change its epoch.
  task automatic run_short_up();
    int waited;
    longint shortest;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "short_up");
    shortest = 1000;
    for (int delay = 4; delay <= 17; delay++) begin
      longint downs;
      cards[0].drop_allowed = 1;
      cards[0].misaligned = 1;
      waited = 0;
      while (cards[0].rx_state != line_card::RX_INIT && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      downs = cards[0].link_downs;
      while (cycle < cards[0].bringup_start + delay) wait_cycles(1);
      fm_enable[0] = 0;
      model.output_disabled(0, 1);
      wait_cycles(1);
      fm_enable[0] = 1;
      cards[0].bringup_start = cycle;
      wait_links(8'hFF, $sformatf("short_up: fm_enable low %0d cycles after INIT_ACK started", delay));
      model.output_disabled(0, 0);
      if (cards[0].link_downs > downs) begin
        $display("%0d: short_up: fm_enable low %0d cycles after INIT_ACK started, link up for %0d cycles", cycle, delay,
                 cards[0].up_length);
        if (cards[0].up_length < shortest) shortest = cards[0].up_length;
      end else begin
        $display("%0d: short_up: fm_enable low %0d cycles after INIT_ACK started, before the link came up", cycle, delay);
      end
      cards[0].drop_allowed = 0;
      wait_cycles(30);
    end
    if (shortest > 3) bench_fail($sformatf("short_up: no trial took link 0 down within 3 cycles of coming up (shortest %0d)", shortest));
    drain("short_up", 8'hFF, 8'hFF);
    check_registers("short_up", 8'hFF, REG_RX_DROPS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Run lane clocks restarted at a new phase on a disabled port
  // Port 2 is disabled and its line card answers INIT, so its lanes align while the link is down. Its four lane
  // clocks then stop for three cycles and start again with other delays, and fm_enable rises at once. The link must
  // come up on words captured after the restart, and the first segment sent must be stored.
  task automatic run_lane_phase();
    int delays[2][4] = '{'{1, 2, 2, 1}, '{3, 1, 3, 2}};
    card_packet packet;
    int baseline;
    longint errors;
    longint downs;

    set_lanes(0);
    for (int lane = 0; lane < 4; lane++) lane_delay[8 + lane] = delays[1][lane];
    start_bench();
    wait_links(8'hFF, "lane_phase");
    foreach (delays[trial]) begin
      $display("%0d: lane_phase: port 2 disabled, lane clocks restarted with delays %p", cycle, delays[trial]);
      cards[2].drop_allowed = 1;
      fm_enable[2] = 0;
      model.input_link_down(2);
      model.output_disabled(2, 1);
      wait_cycles(80);
      if (cards[2].tx_state != line_card::TX_ACK) bench_fail("lane_phase: line card 2 does not answer INIT on its disabled port");

      // Stop the lane clocks for three cycles and start them again with the other delays
      for (int lane = 8; lane < 12; lane++) lane_stopped[lane] = 1;
      wait_cycles(3);
      for (int lane = 0; lane < 4; lane++) begin
        lane_delay[8 + lane] = delays[trial][lane];
        lane_step[8 + lane] = period * (trial + 1) / 4.0;
      end
      restart_lanes(2);
      for (int lane = 8; lane < 12; lane++) lane_stopped[lane] = 0;
      fm_enable[2] = 1;
      cards[2].lanes_restarted = cycle;
      cards[2].bringup_start = cycle;
      downs = cards[2].link_downs;

      // Send one segment as soon as the link is up
      baseline = model.packet_starts[8 * 2 + 5];
      packet = cards[2].add_packet(5, '{9});
      wait_links(8'hFF, "lane_phase: port 2 enabled");
      if (cards[2].link_downs != downs)
        bench_fail($sformatf("lane_phase: link 2 came up after its lane clocks restarted and went down again %0d cycles later",
                             cards[2].up_length));
      model.output_disabled(2, 0);
      cards[2].drop_allowed = 0;
      errors = cards[2].error_pulses;
      wait_start(2, 5, baseline, 200, "lane_phase: first segment after the lane clocks restarted");
      wait_cycles(40);
      if (cards[2].error_pulses != errors)
        bench_fail($sformatf("lane_phase: port 2 raised fm_error in %0d cycles after its lanes restarted", cards[2].error_pulses - errors));
      wait_cycles(100);
    end
    drain("lane_phase", 8'hFF, 8'hFF);
    check_registers("lane_phase", 8'hFF, REG_RX_SEGMENTS | REG_RX_DROPS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Run lane clocks that stop while the link is up
  // Every input sends to every output. Line card 3 goes quiet, and the clock of its lane 2 stops for 3, 6 and then
  // 16 cycles while the other lanes run. The link must go down while the lane delivers nothing, and come up again by
  // bring-up once it runs, with no segment stored out of place and every credit right.
  task automatic run_lane_stop();
    // Lane 2 of port 3 for three lengths of stop, then each lane of port 0 for the shortest
    int stop_ports[7] = '{3, 3, 3, 0, 0, 0, 0};
    int stop_lanes[7] = '{2, 2, 2, 0, 1, 2, 3};
    int stops[7] = '{3, 6, 16, 3, 3, 3, 3};
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "lane_stop");
    foreach (cards[port]) begin
      cards[port].set_traffic(8'hFF, -1, 1, 3, 2, 16);
      cards[port].queue_target = 2;
    end
    wait_cycles(300);
    foreach (stops[trial]) begin
      longint downs;
      longint stopped_at;
      longint restarted_at;
      int port;
      int lane;
      port = stop_ports[trial];
      lane = stop_lanes[trial];
      $display("%0d: lane_stop: lane %0d of port %0d stopped for %0d cycles", cycle, lane, port, stops[trial]);
      cards[port].silent = 1;
      waited = 0;
      while (cards[port].beats.size() > 0 && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(12);
      cards[port].drop_allowed = 1;
      model.error_max[port] += 1;
      downs = cards[port].link_downs;

      // Stop the lane clock, and time the line card's INIT from the first cycle without it
      stopped_at = cycle;
      lane_stopped[4 * port + lane] = 1;
      wait_cycles(stops[trial]);
      lane_stopped[4 * port + lane] = 0;
      restarted_at = cycle;

      // Take a bring-up that started while the lane was stopped as one after corrupted INIT_ACK beats
      if (cards[port].tx_state == line_card::TX_ACK) begin
        cards[port].ack_corrupted = 1;
        cards[port].corrupted_end = restarted_at;
      end
      while (cards[port].link_downs == downs && cycle - stopped_at < LANE_STOP_CYCLES) wait_cycles(1);
      if (cards[port].link_downs == downs) begin
        bench_fail($sformatf("lane_stop: link %0d still up %0d cycles after lane %0d stopped for %0d cycles", port, cycle - stopped_at, lane, stops[trial]));
        cards[port].misaligned = 1;
        waited = 0;
        while (cards[port].link_downs == downs && waited < 100) begin
          wait_cycles(1);
          waited++;
        end
      end else begin
        $display("%0d: lane_stop: line card %0d saw INIT %0d cycles after lane %0d stopped", cycle, port, cycle - stopped_at, lane);
      end
      wait_links(8'hFF, $sformatf("lane_stop: link %0d brought up again", port));
      cards[port].silent = 0;
      cards[port].drop_allowed = 0;
      wait_cycles(200);
    end
    drain("lane_stop", 8'hFF, 8'hFF);
    check_registers("lane_stop", 8'hFF, REG_RX_SEGMENTS | REG_RX_DROPS | REG_ABORTS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Number the trials of the late_grant run for the lock probe
  int late_grant_trial = 0;

  // Run grants that arrive after a packet's only segment started
  // With PARTIAL_WORDS 0, output 4 asks for the lock on input 7 as soon as a 2-word start segment is committed. Line
  // card 7 then starts a new packet at once, so the first packet is aborted after its only segment and becomes
  // complete. The new packet's first segment is 2 to 6 words, one length a trial, so that the grant reaches the output
  // around the read of the aborted segment. The lock probe checks what the grant does there.
  task automatic run_late_grant();
    card_packet first_packet;
    card_packet next_packet;
    int baseline;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "late_grant");
    set_partial_words(4, 0);
    for (int length = 2; length <= 6; length++) begin
      $display("%0d: late_grant: aborted 2-word segment, then a packet starting with %0d words", cycle, length);
      late_grant_trial++;
      baseline = cards[7].syncs_seen[4];
      first_packet = cards[7].add_packet(4, '{2, 2});
      first_packet.abandon_at = 1;
      next_packet = cards[7].add_packet(4, '{length, 2});
      next_packet.hold_at = 1;
      wait_sync(7, 4, baseline, 300, "late_grant: packet after the aborted one");
      next_packet.hold_at = -1;
      wait_voq_empty(7, 4, 300, "late_grant");
      wait_cycles(100);
    end
    if (lock_probe_on && late_grants == 0) bench_fail("late_grant: no grant reached output 4 after the only segment of its packet started");
    set_partial_words(4, 32);
    drain("late_grant", 8'hFF, 8'hFF);
    check_registers("late_grant", 8'hFF, REG_PARTIAL_WORDS | REG_RX_SEGMENTS | REG_ABORTS | REG_LOCK_STATE);
  endtask

  // Number the lock_handover trials
  int handover_trial_count = 0;

  // Hand a lock from one output to another at the start of a 31-word last segment
  // The holder reads the segment with its egress FIFO empty, and the waiter has 40 words of its own packet from the
  // same input stored, over PARTIAL_WORDS. The waiter's synchronization must then reach the input's line card within
  // the handover bounds of the segment's header at the holder's line card, and before its trailer. A side word in a
  // payload group counts from its fourth beat, where the line card first has it whole. The input's link counts as
  // carrying payload when its line card received a segment beat between the header and the synchronization.
  task automatic handover_trial(int source, int holder, int waiter, int delay, output string carrier);
    card_packet held_packet;
    card_packet waiting_packet;
    string phase;
    int baseline;
    int received;
    int waited;
    longint header_at;
    longint trailer_at;
    longint sync_at;
    longint gap;
    int gap_limit;
    bit payload_link;
    string link_kind;
    logic [63:0] header;

    handover_trial_count++;
    phase = $sformatf("lock_handover: trial %0d", handover_trial_count);
    carrier = "";
    $display("%0d: %s: input %0d passes from output %0d to output %0d, last segment held %0d extra cycles", cycle, phase,
             source, holder, waiter, delay);

    // Lock the input for the holder, two segments in
    baseline = cards[source].syncs_seen[holder];
    received = cards[holder].segments_from[source];
    held_packet = cards[source].add_packet(holder, '{20, 20, 31});
    held_packet.hold_at = 2;
    wait_sync(source, holder, baseline, 300, phase);

    // Store the waiter's packet behind the held lock
    baseline = cards[source].syncs_seen[waiter];
    waiting_packet = cards[source].add_packet(waiter, '{20, 20, 20});
    waiting_packet.hold_at = 2;
    wait_sent(waiting_packet, 2, phase);

    // Wait for the holder's egress to empty
    waited = 0;
    while ((cards[holder].segments_from[source] < received + 2 ||
            cards[holder].trailer_seen_cycle[source] <= cards[holder].header_seen_cycle[source]) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (cards[holder].segments_from[source] < received + 2)
      bench_fail($sformatf("%s: the first two segments of input %0d did not reach egress %0d", phase, source, holder));
    wait_cycles(40 + delay);
    if (cards[source].syncs_seen[waiter] != baseline) begin
      bench_fail($sformatf("%s: output %0d synchronized input %0d while output %0d held its lock", phase, waiter, source, holder));
      baseline = cards[source].syncs_seen[waiter];
    end

    // Release the last segment and time it at the holder's line card
    held_packet.hold_at = -1;
    waited = 0;
    while ((cards[holder].segments_from[source] < received + 3 ||
            cards[holder].trailer_seen_cycle[source] <= cards[holder].header_seen_cycle[source]) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    if (cards[holder].segments_from[source] < received + 3) begin
      bench_fail($sformatf("%s: the last segment of input %0d did not reach egress %0d in 300 cycles", phase, source, holder));
      return;
    end
    header = cards[holder].segment_header;
    if (header[25:23] != 3'(source) || !header[50] || header_len(header) != 31)
      bench_fail($sformatf("%s: egress %0d received header %h where the 31-word last segment of input %0d was due", phase,
                           holder, header, source));
    header_at = cards[holder].header_seen_cycle[source];
    trailer_at = cards[holder].trailer_seen_cycle[source];

    // Time the waiter's synchronization at the input's line card
    wait_sync(source, waiter, baseline, 300, phase);
    if (cards[source].syncs_seen[waiter] == baseline) return;
    sync_at = cards[source].sync_seen_cycle[waiter];
    carrier = cards[source].sync_carrier[waiter];
    gap = sync_at - header_at;
    payload_link = cards[source].sync_segment_cycle[waiter] >= header_at;
    link_kind = payload_link ? "with payload" : "without payload";
    $display("%0d: %s: header to synchronization %0d cycles, synchronization to trailer %0d cycles, carried in %s on a link %s",
             cycle, phase, gap, trailer_at - sync_at, carrier, link_kind);
    if (sync_at <= header_at || sync_at >= trailer_at)
      bench_fail($sformatf("%s: output %0d synchronized input %0d at cycle %0d, outside the last segment of output %0d (header at cycle %0d, trailer at cycle %0d)",
                           phase, waiter, source, sync_at, holder, header_at, trailer_at));

    // Hold the gap to the handover bounds
    gap_limit = payload_link ? HANDOVER_SYNC_PAYLOAD_CYCLES : HANDOVER_SYNC_CYCLES;
    if (gap < HANDOVER_SYNC_CYCLES || gap > gap_limit) begin
      if (payload_link)
        bench_fail($sformatf("%s: synchronization %0d cycles after the header, outside %0d to %0d on a link with payload",
                             phase, gap, HANDOVER_SYNC_CYCLES, gap_limit));
      else
        bench_fail($sformatf("%s: synchronization %0d cycles after the header, against %0d on a link without payload",
                             phase, gap, gap_limit));
    end

    // Send the waiter's packet
    waiting_packet.hold_at = -1;
    wait_voq_empty(source, waiter, 300, phase);
    wait_cycles(30);
  endtask

  // Run lock handovers at the start of a last segment
  task automatic run_lock_handover();
    string carrier;
    bit payload_carried;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "lock_handover");

    // Hand over with the input's own link idle, the waiter above and below the holder
    handover_trial(2, 4, 5, 0, carrier);
    handover_trial(6, 3, 1, 0, carrier);

    // Hand over while line cards 1 and 2 keep link 5 busy with 31-word segments
    // The synchronization then waits for a carrier inside a segment. Each trial holds the last segment one cycle longer
    // than the one before, to move that wait along the busy link's groups.
    $display("%0d: lock_handover: link 5 busy with 31-word segments", cycle);
    for (int port = 1; port <= 2; port++) begin
      cards[port].set_traffic(8'b0010_0000, -1, 1, 1, 31, 31);
      cards[port].queue_target = 1;
    end
    wait_cycles(100);
    payload_carried = 0;
    for (int delay = 0; delay < 4; delay++) begin
      handover_trial(5, 7, 0, delay, carrier);
      if (carrier == "a payload group") payload_carried = 1;
    end
    if (!payload_carried) bench_fail("lock_handover: no synchronization on the busy link 5 rode in a payload group");
    drain("lock_handover", 8'hFF, 8'hFF);
    check_registers("lock_handover", 8'hFF, REG_ABORTS | REG_STATUS | REG_LOCK_STATE);
  endtask

  // Run gaps shown in a trailer side word
  // Line card 1 sends output 3 a packet whose second segment has a corrupted destination, so that its sent counts run
  // ahead, and none of its side words names output 3 meanwhile. A 2-word segment to output 5 then carries the
  // words-sent count of output 3 in its trailer. In the first trial the IDLE beats that follow carry side words, in
  // the second their valid bit is clear. Either way the gap must raise fm_error with the beat after the trailer.
  task automatic run_held_side();
    card_packet packet;
    longint errors;
    longint trailer_at;
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "held_side");
    for (int trial = 0; trial < 2; trial++) begin
      $display("%0d: held_side: gap in a trailer side word, IDLE side words %s", cycle, trial ? "invalid" : "valid");
      cards[1].side_hidden = 3;
      wait_cycles(20);
      packet = cards[1].add_packet(3, '{8, 8, 8});
      packet.faults[1] = FAULT_DEST;
      packet.hold_at = 2;
      wait_sent(packet, 2, "held_side");
      wait_cycles(40);
      cards[1].trailer_count_of = 3;
      cards[1].idle_side_off = trial;
      errors = cards[1].error_pulses;
      void'(cards[1].add_packet(5, '{2}));
      waited = 0;
      while ((cards[1].voq[5].size() > 0 || cards[1].beats.size() > 0) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      trailer_at = cards[1].trailer_cycle;

      // Wait for the gap's fm_error
      while (cards[1].error_pulses == errors && cycle - trailer_at < 3 * HELD_SIDE_CYCLES) wait_cycles(1);
      if (cards[1].error_pulses == errors)
        bench_fail($sformatf("held_side: the gap in the trailer side word of port 1 raised no fm_error in %0d cycles", cycle - trailer_at));
      else if (cycle - trailer_at > HELD_SIDE_CYCLES)
        bench_fail($sformatf("held_side: the gap in the trailer side word of port 1 raised fm_error %0d cycles after the trailer, not with the beat after it",
                             cycle - trailer_at));
      else
        $display("%0d: held_side: fm_error %0d cycles after the trailer", cycle, cycle - trailer_at);
      wait_cycles(3 * HELD_SIDE_CYCLES);
      cards[1].idle_side_off = 0;
      cards[1].side_hidden = -1;
      void'(cards[1].voq[3].pop_front());
      wait_cycles(100);
    end
    drain("held_side", 8'hFF, 8'hFF);
    check_registers("held_side", 8'hFF, REG_RX_SEGMENTS | REG_RX_DROPS | REG_ABORTS | REG_LOCK_STATE);
  endtask

  // Run two dropped segments in consecutive beats
  // Line card 2 sends a segment with a bad CRC and, in the next beat, a header with len 0. Each is dropped, each must
  // raise fm_error for a cycle of its own, and RX_DROPS must count both. No side word names the bad segment's output,
  // so no gap adds a cycle.
  task automatic run_two_drops();
    card_packet packet;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint errors;
    longint downs;
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "two_drops");
    for (int trial = 0; trial < 2; trial++) begin
      $display("%0d: two_drops: bad CRC, then a header with len 0", cycle);
      read_counter(2, 5, drops_before);
      cards[2].side_hidden = 4;
      cards[2].drop_allowed = 1;
      errors = cards[2].error_pulses;
      downs = cards[2].link_downs;
      packet = cards[2].add_packet(4, '{6});
      packet.faults[0] = FAULT_CRC;
      packet = cards[2].add_packet(6, '{5});
      packet.faults[0] = FAULT_LENGTH_ZERO;
      waited = 0;
      while (cards[2].link_downs == downs && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      wait_links(8'hFF, "two_drops: link 2 after the header with len 0");
      if (cards[2].error_pulses - errors < 2)
        bench_fail($sformatf("two_drops: a bad CRC and a header with len 0 in the next beat raised fm_error in %0d cycle, expected one for each",
                             cards[2].error_pulses - errors));
      read_counter(2, 5, drops_after);
      if (drops_after - drops_before != 2)
        bench_fail($sformatf("two_drops: RX_DROPS of port 2 rose by %0d across a bad CRC and a header with len 0, expected 2",
                             drops_after - drops_before));
      cards[2].side_hidden = -1;
      cards[2].drop_allowed = 0;
      wait_cycles(50);
    end
    drain("two_drops", 8'hFF, 8'hFF);
    check_registers("two_drops", 8'hFF, REG_RX_SEGMENTS | REG_RX_DROPS | REG_LOCK_STATE);
  endtask

  // Run gaps held ahead of a header with len 0
  // Line card 4 loses the second segment of a packet to output 2 to a corrupted destination, and none of its side
  // words names output 2 meanwhile. The words-sent count of output 2 then goes out in the trailer of a 2-word segment
  // to output 4 in the first trial, and on an IDLE beat in the second, and a header with len 0 for output 4 follows at
  // once. That header is in alignment, so the held side word is judged with it, and the gap and the bad length must
  // each raise fm_error.
  task automatic run_short_held();
    card_packet packet;
    string carrier_name;
    logic [15:0] gap_side;
    logic [67:0] carrier;
    longint errors;
    longint downs;
    longint sent_from;
    int waited;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "short_held");
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 0) carrier_name = "a trailer";
      else carrier_name = "an IDLE beat";
      $display("%0d: short_held: gap in the side word of %s, then a header with len 0", cycle, carrier_name);
      cards[4].side_hidden = 2;
      wait_cycles(20);
      packet = cards[4].add_packet(2, '{8, 8, 8});
      packet.faults[1] = FAULT_DEST;
      packet.hold_at = 2;
      wait_sent(packet, 2, "short_held");
      wait_cycles(40);
      gap_side = make_side(SIDE_WORDS_SENT, 2, cards[4].words_sent[2]);

      // Queue the carrier of the gap and the short header behind it
      cards[4].drop_allowed = 1;
      errors = cards[4].error_pulses;
      downs = cards[4].link_downs;
      sent_from = cycle;
      short_watch[4] = 1;
      if (trial == 0) begin
        cards[4].trailer_count_of = 2;
        void'(cards[4].add_packet(4, '{2}));
      end else begin
        cards[4].idle_count_of = 2;
      end
      packet = cards[4].add_packet(4, '{5});
      packet.faults[0] = FAULT_LENGTH_ZERO;
      waited = 0;
      while (cards[4].link_downs == downs && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (cards[4].link_downs == downs) bench_fail("short_held: the header with len 0 left link 4 up");
      wait_links(8'hFF, "short_held: link 4 after the header with len 0");

      // Check that the gap's carrier went right ahead of the short header
      carrier = sent_before_short[4];
      if (short_sent_at[4] <= sent_from) begin
        bench_fail("short_held: line card 4 sent no header with len 0");
      end else begin
        $display("%0d: short_held: line card 4 sent %b %h in cycle %0d and %b %h in cycle %0d", cycle, carrier[67:64], carrier[63:0],
                 short_sent_at[4] - 1, sent_short[4][67:64], sent_short[4][63:0], short_sent_at[4]);
        if (carrier[67:64] != 4'hF || carrier[15:0] != gap_side || (trial == 0 ? carrier[31:16] != 16'h0 : carrier[63:60] != KIND_IDLE))
          bench_fail($sformatf("short_held: the beat ahead of the header with len 0 is %h, not %s with side word %h",
                               carrier, carrier_name, gap_side));
      end

      // Count the fm_error cycles of port 4
      if (cards[4].error_pulses - errors != 2)
        bench_fail($sformatf("short_held: a words-sent gap for output 2 in the side word of %s and a header with len 0 in the next beat raised fm_error in %0d cycles on port 4, expected 2",
                             carrier_name, cards[4].error_pulses - errors));
      else
        $display("%0d: short_held: fm_error in 2 cycles", cycle);
      cards[4].side_hidden = -1;
      cards[4].drop_allowed = 0;
      wait_cycles(50);
    end
    drain("short_held", 8'hFF, 8'hFF);
    check_registers("short_held", 8'hFF, REG_RX_SEGMENTS | REG_RX_DROPS | REG_ABORTS | REG_LOCK_STATE);
  endtask

  // Run core resets that follow a ring write
  // A write of PARTIAL_WORDS 23 to port 2 is answered 8'h01 as its status byte passes the node. The core reset then
  // pulses for 1 to 4 ns, 0.7 to 11.2 ns after the ring edge at which the node takes that byte, one pulse a trial.
  // The reset clears every core register, so PARTIAL_WORDS must then read 32.
  task automatic run_core_pulse();
    real offsets[6] = '{0.7, 3.7, 6.7, 11.2, 0.7, 0.7};
    real widths[6] = '{1.9, 1.9, 1.9, 1.9, 1.0, 4.0};
    logic [7:0] status;
    logic [31:0] value;
    longint status_edge;
    int answered;
    int id;

    set_lanes(0);
    start_bench();
    wait_links(8'hFF, "core_pulse");
    answered = 0;
    foreach (offsets[trial]) begin
      // Launch the write so that port 2, ring slot 3, takes its status byte at a known edge
      @(negedge ring_clk);
      u_ring.launch_at = u_ring.ring_edges + 2;
      status_edge = u_ring.launch_at + 3 + 6;
      id = u_ring.submit(2'b10, 2, 1, 32'd23);
      do begin
        @(posedge ring_clk);
        #(0.01 * period);
      end while (u_ring.ring_edges < status_edge);
      #(offsets[trial] * period - 0.01 * period);
      core_reset_pulse(widths[trial] * period);
      u_ring.await(id, status, value);
      u_ring.launch_at = 0;
      if (status == 8'h01) answered++;
      $display("%0d: core_pulse: write answered %h, core reset of %0.1f ns %0.1f ns after the status edge", cycle, status,
               widths[trial], offsets[trial]);
      wait_cycles(20);
      read_counter(2, 1, value);
      if (value !== 32'd32)
        bench_fail($sformatf("core_pulse: PARTIAL_WORDS of port 2 is %0d after a core reset of %0.1f ns %0.1f ns after the write's status edge, expected 32",
                             value, widths[trial], offsets[trial]));
      wait_links(8'hFF, "core_pulse: after the core reset");
    end
    if (answered == 0) bench_fail("core_pulse: no write was answered 8'h01 ahead of its core reset");
    drain("core_pulse", 8'hFF, 8'hFF);
    check_registers("core_pulse", 8'h04, REG_PARTIAL_WORDS | REG_LOCK_TIMEOUT | REG_LOCK_STATE);
  endtask

  // Run the plane on the test clock
  // With test_mode high and scan_en low every clock root takes test_clk. The core clock stops, so the plane must
  // leave reset and send INIT on every transmit lane at the test clock's rate.
  task automatic run_test_mode();
    logic [67:0] beat;
    int seq[8];
    int rises;

    core_clock_on = 0;
    test_mode = 1;
    scan_en = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge test_clk);
    @(negedge test_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    foreach (tx_edges_seen[lane]) tx_edges_seen[lane] = tx_edges[lane];
    $display("%0.1f ns: test_mode: resets released, core clock stopped", $realtime);
    foreach (seq[port]) seq[port] = -1;
    for (int tick = 1; tick <= 40; tick++) begin
      @(posedge test_clk);

      // Count the forwarded clock edges of this test clock cycle
      for (int lane = 0; lane < 32; lane++) begin
        rises = tx_edges[lane] - tx_edges_seen[lane];
        tx_edges_seen[lane] = tx_edges[lane];
        if (tick == TX_CLOCK_START - 1 ? rises > 1 : rises != (tick >= TX_CLOCK_START ? 1 : 0))
          bench_fail($sformatf("test_mode: tx_clk[%0d] rose %0d times in test clock cycle %0d after the reset release", lane, rises, tick));
      end
      if (tick < TX_CLOCK_START + 4) continue;

      // Check INIT beats of epoch 0 with consecutive seq
      for (int port = 0; port < 8; port++) begin
        for (int lane = 0; lane < 4; lane++) begin
          beat[64 + lane] = tx_word[4 * port + lane][16];
          beat[16 * lane +: 16] = tx_word[4 * port + lane][15:0];
        end
        if (beat !== training_beat(KIND_INIT, int'(beat[7:4]), 1'b0))
          bench_fail($sformatf("test_mode: port %0d sends %h in test clock cycle %0d, not an INIT beat of epoch 0", port, beat, tick));
        else if (seq[port] >= 0 && int'(beat[7:4]) != ((seq[port] + 1) & 15))
          bench_fail($sformatf("test_mode: port %0d INIT seq %0d after %0d", port, beat[7:4], seq[port]));
        seq[port] = int'(beat[7:4]);
      end
    end
    if (fm_link_up !== 8'h00 || fm_error !== 8'h00)
      bench_fail($sformatf("test_mode: fm_link_up %b and fm_error %b with no lane running", fm_link_up, fm_error));
    $display("%0.1f ns: test_mode: INIT beats on every transmit lane at the test clock's rate", $realtime);
  endtask

  // Take the first name of a list of runs
  function automatic string first_run(string names);
    for (int index = 0; index < names.len(); index++) begin
      if (names[index] == ",") return names.substr(0, index - 1);
    end
    return names;
  endfunction

  // Split a list of runs at its commas
  function automatic void split_runs(string names, ref string runs[$]);
    int start;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        runs.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  initial begin
    string names;
    string runs[$];
    bit lock_runs;
    crc_setup();
    names = test_name;
    void'($value$plusargs("test=%s", names));
    split_runs(names, runs);
    watchdog_cycles = watchdog_cycles * runs.size();
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #(0.01);
    lock_runs = 0;
    foreach (runs[index]) begin
      test_name = runs[index];

      // Put back the settings that a run before may have changed
      if (index > 0) begin
        fm_enable = 8'hFF;
        core_clock_on = 1;
        relink_delay = '{default: -1};
        output_down_cycles = '{default: 0};
      end
      $display("%0d: run %s, core period %0.3f ns", cycle, test_name, period);
      run_one();
      lock_runs |= test_name inside {"contention", "aborts", "locks", "abort_race"};
    end
    lock_figures(lock_runs);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  task automatic run_one();
    case (test_name)
      "workload": run_workload();
      "contention": run_contention();
      "short": run_short();
      "errors": run_errors();
      "aborts": run_aborts();
      "resets": run_resets();
      "skew": run_skew();
      "mixed": run_mixed();
      "relink": run_relink();
      "locks": run_locks();
      "abort_race": run_abort_race();
      "short_up": run_short_up();
      "lane_phase": run_lane_phase();
      "lane_stop": run_lane_stop();
      "late_grant": run_late_grant();
      "lock_handover": run_lock_handover();
      "held_side": run_held_side();
      "two_drops": run_two_drops();
      "short_held": run_short_held();
      "core_pulse": run_core_pulse();
      "test_mode": run_test_mode();
      default: bench_fail($sformatf("no run named %s", test_name));
    endcase
  endtask

endmodule
