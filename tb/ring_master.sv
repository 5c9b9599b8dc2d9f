// Register ring master

module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  import link_format_pkg::*;

  // Count one register stage a node
  localparam int RING_STAGES = 9;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // Queue frames and answers
  localparam int MAX_FRAMES = 8192;
  logic [55:0] outgoing[$];
  int outgoing_id[$];
  int sent_frames = 0;
  bit done[MAX_FRAMES];
  logic [7:0] answer_status[MAX_FRAMES];
  logic [31:0] answer_data[MAX_FRAMES];

  // Remember the bytes on the ring
  logic history_valid[RING_STAGES];
  int history_id[RING_STAGES];
  int history_position[RING_STAGES];
  logic [55:0] history_frame[RING_STAGES];

  logic [55:0] current_frame = '0;
  int current_id = 0;
  bit current_taken = 0;
  int position = 7;
  int gap = 1;
  logic [31:0] collected = '0;
  int reset_cycles = 0;

  // Follow the nodes' reset release
  // The nodes leave reset at the second ring edge after ring_rst_n rises and ignore ring input until then, so a node
  // takes a frame only once it has seen ring_in_valid low from the third edge on. An earlier frame is lost whole, and
  // the master sends it again.
  localparam logic [7:0] STATUS_LOST = 8'hFD;
  longint ring_edges = 0;
  int release_edges = 0;
  bit nodes_armed = 0;
  longint launch_at = 0;
  int lost_frames = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_rst_n) release_edges = 0;
    else if (release_edges < 1000) release_edges++;
    if (release_edges < 3) nodes_armed = 0;
    else if (!ring_in_valid) nodes_armed = 1;
  end

  initial begin
    ring_in_valid = 0;
    ring_in_data = 8'h00;
    for (int stage = 0; stage < RING_STAGES; stage++) begin
      history_valid[stage] = 0;
      history_id[stage] = 0;
      history_position[stage] = 0;
      history_frame[stage] = '0;
    end
    for (int id = 0; id < MAX_FRAMES; id++) begin
      done[id] = 0;
      answer_status[id] = 8'h00;
      answer_data[id] = 32'h0;
    end
  end

  // Queue a frame
  function automatic int submit(logic [1:0] op, int node, int index, logic [31:0] data);
    int id;
    id = sent_frames;
    if (sent_frames < MAX_FRAMES - 1) sent_frames++;
    else bench_fail("ring: too many frames");
    outgoing.push_back({8'h00, data, 8'(index), op, 2'b00, 4'(node)});
    outgoing_id.push_back(id);
    return id;
  endfunction

  // Record an answer
  function automatic void finish(int id, logic [7:0] status, logic [31:0] data);
    if (done[id]) return;
    answer_status[id] = status;
    answer_data[id] = data;
    done[id] = 1;
  endfunction

  // Wait for an answer
  task automatic await(int id, output logic [7:0] status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!done[id] && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!done[id]) begin
      bench_fail($sformatf("ring: frame %0d not answered after 100 ring cycles", id));
      finish(id, 8'hFE, 32'h0);
    end
    status = answer_status[id];
    data = answer_data[id];
  endtask

  // Send one frame
  task automatic single(logic [1:0] op, int node, int index, logic [31:0] data, output logic [7:0] status, output logic [31:0] answer);
    await(submit(op, node, index, data), status, answer);
  endtask

  // Repeat a frame while busy or lost
  task automatic access(logic [1:0] op, int node, int index, logic [31:0] data, output logic [7:0] status, output logic [31:0] answer);
    int id;
    for (int attempt = 0; attempt < 40; attempt++) begin
      id = submit(op, node, index, data);
      await(id, status, answer);
      if (status != 8'h02 && status != STATUS_LOST) return;
    end
    bench_fail($sformatf("ring: node %0d index %0d still busy after 40 attempts", node, index));
  endtask

  // Read and write registers
  task automatic read(int node, int index, output logic [31:0] data, output logic [7:0] status);
    access(OP_READ, node, index, 32'h0, status, data);
  endtask

  task automatic write(int node, int index, logic [31:0] data, output logic [7:0] status);
    logic [31:0] ignored;
    access(OP_WRITE, node, index, data, status, ignored);
  endtask

  // Drive and check the ring
  always @(negedge ring_clk) begin
    logic drive_valid;
    logic [7:0] drive_byte;

    // Lose the frames in flight on ring reset
    if (!ring_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && ring_out_valid !== 1'b0) bench_fail("ring: ring_out_valid high during ring reset");
      for (int stage = 0; stage < RING_STAGES; stage++) begin
        if (history_valid[stage]) finish(history_id[stage], 8'hFF, 32'h0);
        history_valid[stage] = 0;
      end
      if (position < 7) finish(current_id, 8'hFF, 32'h0);
      current_taken = 0;
      if (reset_cycles == 1) begin
        foreach (outgoing_id[item]) finish(outgoing_id[item], 8'hFF, 32'h0);
        outgoing.delete();
        outgoing_id.delete();
      end
    end else begin
      reset_cycles = 0;
      if (ring_out_valid !== history_valid[RING_STAGES - 1]) begin
        bench_fail($sformatf("ring: ring_out_valid %b, expected %b", ring_out_valid, history_valid[RING_STAGES - 1]));
      end else if (history_valid[RING_STAGES - 1]) begin
        check_byte(history_frame[RING_STAGES - 1], history_id[RING_STAGES - 1], history_position[RING_STAGES - 1]);
      end
    end

    // Drive the next byte
    drive_valid = 0;
    drive_byte = 8'h00;
    if (position < 7) begin
      drive_valid = 1;
      drive_byte = current_frame[8 * position +: 8];
      position++;
      gap = 0;
    end else if (gap > 0 && outgoing.size() > 0 && ring_rst_n && ring_edges + 1 >= launch_at) begin
      current_frame = outgoing.pop_front();
      current_id = outgoing_id.pop_front();
      current_taken = nodes_armed;
      if (!current_taken) begin
        lost_frames++;
        finish(current_id, STATUS_LOST, 32'h0);
      end
      drive_valid = 1;
      drive_byte = current_frame[7:0];
      position = 1;
    end else begin
      gap++;
    end
    ring_in_valid <= drive_valid;
    ring_in_data <= drive_byte;

    // Shift the history
    for (int stage = RING_STAGES - 1; stage > 0; stage--) begin
      history_valid[stage] = history_valid[stage - 1];
      history_id[stage] = history_id[stage - 1];
      history_position[stage] = history_position[stage - 1];
      history_frame[stage] = history_frame[stage - 1];
    end
    history_valid[0] = drive_valid && ring_rst_n && current_taken;
    history_id[0] = current_id;
    history_position[0] = position - 1;
    history_frame[0] = current_frame;
  end

  // Check a byte coming back
  function automatic void check_byte(logic [55:0] frame, int id, int index);
    logic [7:0] sent;
    logic [1:0] op;
    int node;
    sent = frame[8 * index +: 8];
    op = frame[7:6];
    node = int'(frame[3:0]);
    if (index < 2 && ring_out_data !== sent)
      bench_fail($sformatf("ring: frame %0d byte %0d is %h, sent %h", id, index, ring_out_data, sent));
    if (index >= 2 && index <= 5) begin
      collected[8 * (index - 2) +: 8] = ring_out_data;
      if ((op != OP_READ || node > 8) && ring_out_data !== sent)
        bench_fail($sformatf("ring: frame %0d data byte %0d is %h, sent %h", id, index - 2, ring_out_data, sent));
    end
    if (index == 6) begin
      if (node > 8 && ring_out_data !== 8'h00)
        bench_fail($sformatf("ring: frame %0d to absent node %0d answered %h", id, node, ring_out_data));
      finish(id, ring_out_data, collected);
    end
  endfunction

endmodule
