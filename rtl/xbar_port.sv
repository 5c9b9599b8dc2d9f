// Port partition
module xbar_port
  import xbar_pkg::*;
#(
  parameter int EGRESS_FIFO_ENTRIES = 24
) (
  input logic core_clk,
  input logic [3:0] core_clk_tx,
  input logic core_rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic test_clk,
  input logic test_mode,
  input logic scan_en,
  // The chains are stitched after placement, so their inputs are unread in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input logic [2:0] port_id,
  input logic [3:0] rx_clk,
  input logic [63:0] rx_data,
  input logic [3:0] rx_ctl,
  output logic [3:0] tx_clk,
  output logic [63:0] tx_data,
  output logic [3:0] tx_ctl,
  input logic fm_enable,
  output logic fm_link_up,
  output logic fm_error,
  input logic ring_in_valid,
  input logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic [63:0] xw_data,
  output logic [6:0] xw_addr,
  output logic [7:0] xw_en,
  output logic [6:0] xr_addr,
  output logic [7:0] xr_en,
  input logic [511:0] xr_data,
  output logic [7:0] cm_out_valid,
  output logic [7:0] cm_out_info,
  input logic [7:0] cm_in_valid,
  input logic [63:0] cm_in_info,
  output logic [7:0] dq_out_valid,
  output logic [4:0] dq_out_words,
  output logic dq_out_desc,
  output logic [7:0] dq_out_sync,
  input logic [7:0] dq_in_valid,
  input logic [39:0] dq_in_words,
  input logic [7:0] dq_in_desc,
  input logic [7:0] dq_in_sync,
  output logic lk_req_valid,
  output logic [2:0] lk_req_input,
  output logic lk_rel_valid,
  output logic [2:0] lk_rel_input,
  input logic lk_grant,
  input logic lk_deny,
  input logic [7:0] lk_busy
);

  // Clock roots and resets
  logic clk;
  logic rst_n;
  logic ring_clock;
  logic ring_reset_n;
  logic [LANES-1:0] rx_lane_clk;
  logic [LANES-1:0] tx_lane_clk;

  // Receive lanes and deskew
  logic [LANES-1:0] lane_valid;
  logic [16*LANES-1:0] lane_data;
  logic [LANES-1:0] lane_ctl;
  logic [LANES-1:0] lane_init_ack;
  logic [LANES-1:0] lane_pop;
  logic [LANES-1:0] lane_half_full;
  logic [LANES-1:0] lane_stopped;
  logic lane_flush;
  logic beat_valid;
  logic [63:0] beat_data;
  logic [3:0] beat_ctl;

  // Link status
  logic port_enabled;
  logic link_up;
  logic link_epoch;
  logic lanes_aligned;
  logic framing_lost;
  logic alignment_lost;
  logic gap_lost;

  // Framer to write logic
  logic word_valid;
  logic word_first;
  logic trailer_valid;
  logic crc_good;
  logic side_valid;
  logic [11:0] side_data;
  logic control_valid;
  logic [63:0] frame_data;

  // Credits to the transmitter
  logic [63:0] freed_words;
  logic [63:0] freed_desc;
  logic [7:0] words_changed;
  logic [7:0] desc_changed;

  // Descriptor queues to scheduler
  logic [7:0] queue_pop;
  logic [7:0] queue_nonempty;
  logic [7:0] queue_complete;
  logic [7:0] queue_partial;
  logic [7:0] head_start;
  logic [7:0] head_end;
  logic [7:0] head_abort;
  logic [39:0] head_len;
  logic [7:0] abort_missed;

  // Scheduler to read logic
  logic read_valid;
  logic [7:0] read_input;
  logic read_first;
  logic read_last;
  logic read_bad;
  logic abort_word_valid;
  logic abort_word_header;
  logic free_valid;
  logic [7:0] free_input;
  logic [4:0] free_words;
  logic egress_reserve;
  logic egress_space;
  logic flush;

  // Egress FIFO write and read ports
  logic egress_write_valid;
  logic [63:0] egress_write_data;
  logic egress_write_first;
  logic egress_write_last;
  logic egress_write_bad;
  logic eg_valid;
  logic [63:0] eg_data;
  logic eg_first;
  logic eg_last;
  logic eg_bad;
  logic eg_pop;

  // Ring node
  logic [6:0] cfg_partial_words;
  logic [15:0] cfg_lock_timeout;
  logic ev_rx_commit;
  logic ev_rx_drop;
  logic ev_tx_segment;
  logic ev_abort;
  logic lock_held;

  // Select the clock roots
  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk(clk)
  );

  clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_test(test_clk),
    .select_test(test_mode),
    .clk(ring_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    clock_mux u_rx_clock_mux (
      .clk_func(rx_clk[lane]),
      .clk_test(test_clk),
      .select_test(test_mode),
      .clk(rx_lane_clk[lane])
    );

    clock_mux u_tx_clock_mux (
      .clk_func(core_clk_tx[lane]),
      .clk_test(test_clk),
      .select_test(test_mode),
      .clk(tx_lane_clk[lane])
    );
  end

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .rst_n(rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n_in(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // Tie the scan chains
  assign scan_out = 4'h0;

  // Receive path
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_lane
    rx_lane #(
      .LANE(lane)
    ) u_rx_lane (
      .clk(clk),
      .rst_n(rst_n),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .rx_clk(rx_lane_clk[lane]),
      .rx_data(rx_data[16 * lane +: 16]),
      .rx_ctl(rx_ctl[lane]),
      .pop(lane_pop[lane]),
      .flush(lane_flush),
      .epoch(link_epoch),
      .head_valid(lane_valid[lane]),
      .head_data(lane_data[16 * lane +: 16]),
      .head_ctl(lane_ctl[lane]),
      .head_init_ack(lane_init_ack[lane]),
      .half_full(lane_half_full[lane]),
      .stopped(lane_stopped[lane])
    );
  end

  rx_deskew u_rx_deskew (
    .clk(clk),
    .rst_n(rst_n),
    .fm_enable(fm_enable),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_ctl(lane_ctl),
    .lane_init_ack(lane_init_ack),
    .lane_half_full(lane_half_full),
    .lane_stopped(lane_stopped),
    .lane_pop(lane_pop),
    .lane_flush(lane_flush),
    .framing_lost(framing_lost),
    .alignment_lost(alignment_lost),
    .gap_lost(gap_lost),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ctl(beat_ctl),
    .port_enabled(port_enabled),
    .lanes_aligned(lanes_aligned),
    .fm_link_up(link_up),
    .link_epoch(link_epoch)
  );

  assign fm_link_up = link_up;

  rx_frame u_rx_frame (
    .clk(clk),
    .rst_n(rst_n),
    .link_up(link_up),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ctl(beat_ctl),
    .word_valid(word_valid),
    .word_first(word_first),
    .trailer_valid(trailer_valid),
    .crc_good(crc_good),
    .side_valid(side_valid),
    .side_data(side_data),
    .control_valid(control_valid),
    .frame_data(frame_data),
    .framing_lost(framing_lost),
    .alignment_lost(alignment_lost)
  );

  rx_write u_rx_write (
    .clk(clk),
    .rst_n(rst_n),
    .link_up(link_up),
    .word_valid(word_valid),
    .word_first(word_first),
    .trailer_valid(trailer_valid),
    .crc_good(crc_good),
    .side_valid(side_valid),
    .side_data(side_data),
    .control_valid(control_valid),
    .frame_data(frame_data),
    .framing_lost(framing_lost),
    .dq_in_valid(dq_in_valid),
    .dq_in_words(dq_in_words),
    .dq_in_desc(dq_in_desc),
    .xw_data(xw_data),
    .xw_addr(xw_addr),
    .xw_en(xw_en),
    .cm_out_valid(cm_out_valid),
    .cm_out_info(cm_out_info),
    .freed_words(freed_words),
    .freed_desc(freed_desc),
    .words_changed(words_changed),
    .desc_changed(desc_changed),
    .gap_lost(gap_lost),
    .fm_error(fm_error),
    .ev_rx_commit(ev_rx_commit),
    .ev_rx_drop(ev_rx_drop)
  );

  // Output path
  out_queue u_out_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cm_in_valid(cm_in_valid),
    .cm_in_info(cm_in_info),
    .cfg_partial_words(cfg_partial_words),
    .pop(queue_pop),
    .dq_out_valid(dq_out_valid),
    .dq_out_words(dq_out_words),
    .queue_nonempty(queue_nonempty),
    .queue_complete(queue_complete),
    .queue_partial(queue_partial),
    .head_start(head_start),
    .head_end(head_end),
    .head_abort(head_abort),
    .head_len(head_len),
    .abort_missed(abort_missed)
  );

  out_sched u_out_sched (
    .clk(clk),
    .rst_n(rst_n),
    .port_enabled(port_enabled),
    .link_up(link_up),
    .cfg_lock_timeout(cfg_lock_timeout),
    .lk_grant(lk_grant),
    .lk_deny(lk_deny),
    .lk_busy(lk_busy),
    .queue_nonempty(queue_nonempty),
    .queue_complete(queue_complete),
    .queue_partial(queue_partial),
    .head_start(head_start),
    .head_end(head_end),
    .head_abort(head_abort),
    .head_len(head_len),
    .abort_missed(abort_missed),
    .egress_space(egress_space),
    .pop(queue_pop),
    .read_valid(read_valid),
    .read_input(read_input),
    .read_first(read_first),
    .read_last(read_last),
    .read_bad(read_bad),
    .abort_word_valid(abort_word_valid),
    .abort_word_header(abort_word_header),
    .free_valid(free_valid),
    .free_input(free_input),
    .free_words(free_words),
    .egress_reserve(egress_reserve),
    .flush(flush),
    .dq_out_valid(dq_out_valid),
    .dq_out_words(dq_out_words),
    .dq_out_desc(dq_out_desc),
    .dq_out_sync(dq_out_sync),
    .lk_req_valid(lk_req_valid),
    .lk_req_input(lk_req_input),
    .lk_rel_valid(lk_rel_valid),
    .lk_rel_input(lk_rel_input),
    .ev_abort(ev_abort),
    .lock_held(lock_held)
  );

  out_read u_out_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .read_valid(read_valid),
    .read_input(read_input),
    .read_first(read_first),
    .read_last(read_last),
    .read_bad(read_bad),
    .abort_word_valid(abort_word_valid),
    .abort_word_header(abort_word_header),
    .free_valid(free_valid),
    .free_input(free_input),
    .free_words(free_words),
    .xr_addr(xr_addr),
    .xr_en(xr_en),
    .xr_data(xr_data),
    .write_valid(egress_write_valid),
    .write_data(egress_write_data),
    .write_first(egress_write_first),
    .write_last(egress_write_last),
    .write_bad(egress_write_bad)
  );

  egress_fifo #(
    .ENTRIES(EGRESS_FIFO_ENTRIES)
  ) u_egress_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .reserve(egress_reserve),
    .space(egress_space),
    .write_valid(egress_write_valid),
    .write_data(egress_write_data),
    .write_first(egress_write_first),
    .write_last(egress_write_last),
    .write_bad(egress_write_bad),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_bad(eg_bad),
    .eg_pop(eg_pop)
  );

  // Transmit path
  tx_lane u_tx_lane (
    .clk(clk),
    .rst_n(rst_n),
    .clk_tx(tx_lane_clk),
    .link_up(link_up),
    .link_epoch(link_epoch),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_bad(eg_bad),
    .eg_pop(eg_pop),
    .dq_in_sync(dq_in_sync),
    .freed_words(freed_words),
    .freed_desc(freed_desc),
    .words_changed(words_changed),
    .desc_changed(desc_changed),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_ctl(tx_ctl),
    .ev_tx_segment(ev_tx_segment)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .port_id(port_id),
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ev_rx_commit(ev_rx_commit),
    .ev_rx_drop(ev_rx_drop),
    .ev_tx_segment(ev_tx_segment),
    .ev_abort(ev_abort),
    .port_enabled(port_enabled),
    .lock_held(lock_held),
    .link_up(link_up),
    .lanes_aligned(lanes_aligned),
    .cfg_partial_words(cfg_partial_words),
    .cfg_lock_timeout(cfg_lock_timeout)
  );

endmodule
