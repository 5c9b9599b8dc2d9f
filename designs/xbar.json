{
 "top": "fragaria_xbar",
 "files": [
  "rtl/xbar_pkg.sv",
  "rtl/clock_forward.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/egress_fifo.sv",
  "rtl/fragaria_xbar.sv",
  "rtl/lock_arbiter.sv",
  "rtl/out_queue.sv",
  "rtl/out_read.sv",
  "rtl/out_sched.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_frame.sv",
  "rtl/ring_handshake.sv",
  "rtl/ring_node.sv",
  "rtl/ring_node_top.sv",
  "rtl/round_robin_pick.sv",
  "rtl/rx_deskew.sv",
  "rtl/rx_frame.sv",
  "rtl/rx_lane.sv",
  "rtl/rx_write.sv",
  "rtl/sync_cell.sv",
  "rtl/tx_lane.sv",
  "rtl/tx_launch.sv",
  "rtl/xbar_port.sv",
  "rtl/xpoint_ram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "test_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "xbar_tb",
  "files": [
   "rtl/macro/fakeregfile_128x64.sv",
   "tb/link_format.sv",
   "tb/plane_model.sv",
   "tb/line_card.sv",
   "tb/ring_master.sv",
   "tb/xbar_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=short",
   "+test=contention",
   "+test=errors,held_side,two_drops,short_held",
   "+test=aborts",
   "+test=resets,core_pulse",
   "+test=skew,lane_phase,lane_stop",
   "+test=mixed",
   "+test=relink,short_up",
   "+test=locks,late_grant,lock_handover",
   "+test=abort_race",
   "+test=test_mode"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/plane_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "xbar_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/xbar.mk",
  "sdc": [
   "constraints/xbar.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_egress_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Packet Mode Scheduling in Buffered Crossbar Switches (Passas), section 4.2",
   "Design Issues in Next-Generation Merchant Switch Fabrics (Abel et al.)"
  ]
 }
}
