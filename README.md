# Fragaria-XBAR

Fragaria-XBAR is one eight-port plane of a buffered-crossbar switch fabric
element, built in ASAP7 for a 1.0 GHz core clock. Eight line cards connect to
it, each on four source-synchronous receive lanes and four transmit lanes with
forwarded clocks. Every input stores its segments in a row of 64 crosspoint
buffers (`fakeregfile_128x64`, one per input and output pair), and every
output serves its column round-robin in packet mode, with locks on partly
stored packets. The plane has two levels: eight identical hardened port
partitions (`xbar_port`) and a top (`fragaria_xbar`) that holds the
crosspoint buffers, the lock arbiter and the status registers.

![Routed top level: the eight partitions (pink), the 64 crosspoint macros (green), the spine with the lock arbiter (red) and the core clock trunk (yellow); run xbar-eighth-pass](runs/eighth-pass/top.png)

The plane is not signed off. The latest release is 1.1. Both levels of the
current design were built from the RTL in a new build folder and signed off
(runs port-eighth-pass and xbar-eighth-pass). The partition ends in
`SIGNOFF PASS`. The top ends in `SIGNOFF OPEN`, only on its `tool:` rows
(slack on the transmit windows through the views, the lane port buffers, and
ir), where the sign-off command cannot judge the design as built and the
smallest own check stands in. `runs/` has the records of every run.

## Releases

A clone of this repository holds no tags, so each release is named by the
commit that its clean `make signoff` run was made from.

| Release | Commit | Run | `port` | `xbar` |
|---|---|---|---|---|
| 1.0 | 4728052 | release-1.0 | `SIGNOFF OPEN`; `--release` `SIGNOFF FAIL` | `SIGNOFF OPEN`; `--release` `SIGNOFF FAIL` |
| 1.1 | 0fb84f6 | release-1.1 | `SIGNOFF PASS`; `--release` `SIGNOFF PASS` | `SIGNOFF OPEN` on three `tool:` rows; `--release` `SIGNOFF FAIL` |
| 1.2 | not made | | | |

Release 1.2 is not made. The figures below for the current design come from
runs port-eighth-pass and xbar-eighth-pass, which were built from a clean
clone in a new build folder but are not one uninterrupted `make signoff`, and
no `--release` run was made (`runs/eighth-pass.rst`).

## Open items

| Item | Figure | Cause | Stands in |
|---|---|---|---|
| Transmit windows through the partition's views (`xbar:slack:output_setup/func/SS`, `output_hold/func/SS`, `output_setup/func/TT`) | -8.8 ps setup and -8.0 ps hold at SS, -2.7 ps setup at TT, on transmit lane outputs only; output hold at TT, every FF item and shift pass | `tool:` the top times the partitions through Liberty views, which cannot carry the clock path that a lane's data and forwarded clock share inside the partition; the partition alone meets the same pins with +3.2 and +4.2 ps | Flat timing and the lane table: the transmit windows meet flat with +4.1 ps of setup and +4.3 ps of hold at SS |
| Port buffer check on the 1,120 lane pins (`xbar:electrical:port_buffers`) | fails | `tool:` the check cannot see the partitions' own port buffers through their abstract | The partition's own port buffer check, which passes |
| Static IR drop at the top (`xbar:ir:drop/*`) | 3.05% (VDD) and 3.00% (VSS) at the nodes where the check loads the partitions | `tool:` the check draws each partition's current at the centres of its 11 supply stripes, where the partition takes it through its cuts along them | `make ir-pins` at the partitions' pins and `make ir-standin` at the top's own cells and macros |
| Static drop at the top's own cells (`make ir-standin`) | 2.56% (VDD) and 2.27% (VSS) at the transmit clock buffers at the west ends of the bands beyond `u_port5` and `u_port4` | The bands beyond the partitions' outer edges have no M5 or M6 straps, for the lane wires, so their rails are fed from the ends only | None: listed as a miss; the partitions' pins read at most 1.42% and 1.40% (`make ir-pins`) |
| Views against flat timing (`make view-check`) | 75 of 31,188 figures beyond 3 ps with no listed cause: late arrivals at SS of all 72 ring outputs and of 2 others, 3.2 to 3.7 ps beyond the tolerance on the pessimistic side, and `u_port0/ring_in_data[2]` setup at SS, 6.0 ps on the pessimistic side; 24 more within the listed cause's bounds | The view serves every port number, so it keeps the compare's arcs with `port_id`; the listed cause covers copies whose `port_id` bit is tied to 1, and `u_port0`'s bits are tied to 0; the late arrivals were not traced; the causes and bounds were not widened | Flat timing, which reads every partition cell |
| The plane's own views against flat timing (`make plane-view-check`) | 5,184 of 30,096 figures beyond 3 ps; transmit lane outputs up to 11.5 ps later through the view at SS | About 10 ps from the partitions' views and 1 ps from the view writing, on the transmit lanes' clock-to-output arcs; not traced further | Flat timing of the plane |

## Changes since release 1.1

- Eight RTL faults at the link, the scheduler and the ring are mended:
  - Each INIT beat carries the epoch of the cycle in which it was chosen, so the INIT bursts on either side of a short up period differ.
  - A lane whose synchronized write pointer stands still for two core cycles counts as stopped, both while the port is disabled and while the link is up. It takes the link down, empties the lanes and blocks alignment until it runs again, so the link comes up only on words captured after a restart, and goes down before any lane FIFO overflows. Stops of less than two periods are not seen (*Fragaria-XBAR specification*, "Resets").
  - A lock whose packet ended before the grant is released at once, and the input's next packet asks for a lock of its own.
  - Every IDLE beat takes a held side word, so a gap shown in a trailer is judged with the next beat.
  - A header with `len` below 2 takes a held side word too, as do INIT and INIT_ACK on a link that is up, so the gap raises its own `fm_error` cycle before the lost framing raises another.
  - A dropped segment and a short header in the next beat each raise `fm_error` and count in `RX_DROPS`.
  - A ring write accepted before a core reset never lands after it, whatever the reset's width.

  The testbench judges each of them (`tb/README.rst`). Sign-off takes at most
  twelve runs, so seven of the new cases run after the run whose rules they
  share, and the late grant is judged by the lock probe (`make lock-probe`,
  now in CI and `make signoff`).
- The testbench times a lock's handover at the start of a packet's last
  segment, at the line cards, against the figures that the specification
  now derives (*Fragaria-XBAR specification*, "Lock arbiter"; run
  lock_handover). Bench, coverage and mutants were run again at both levels
  (runs bench-handover), with the same figures.
- Every class of partition pin has a budget that the top meets, derived in
  `doc/integration.rst`: each input a BUFx4 driver with an external load,
  each output a load of 10 to 20 fF. The partition's views carry the budgets
  as pin limits, so the top's repair, its ECO and its electrical check hold
  the top to them. In release 1.1, 39 of 47 classes were over the BUFx4 and
  10 fF assumption; now all 47 are inside their budgets at SS, TT and FF
  (`make boundary-check`, which now also reads TT).
- The top drives every partition clock pin from a buffer beside it, or from
  the nearer open end of the band beyond a partition's outer edge, so the
  clock pins take at most 21.0 ps of edge at SS, down from 99.7 to 155.0 ps.
- The partition's views are written on sign-off's extraction, with inputs
  on one net timed one by one as flat timing does. The outputs had read 6 to
  9 ps later through the views than flat timing. A view written with and
  without the constraints' output load was the same, so that load was not
  the cause. The view check lists the one remaining cause, the ring inputs'
  compare with the tied port number, with its condition. The ring outputs
  now read 3.2 to 3.7 ps beyond the check's tolerance, an open item.
- The hand-off views and SPEF come from sign-off's extraction, and `make
  plane-view-check` compares the plane's own views with flat timing.
- Flat timing grounds the partition side's coupling on boundary nets. No
  worst figure moved on the build of release 1.1.
- The top keeps cells out of the middle of the bands beyond the partitions'
  outer edges, where the rails are fed only from the ends, lowers M6 along
  the partitions' inner edges, and releases the crosspoint buses for the
  setup repair on the global routes. Its first detailed route now ends clean
  in one call.
- `make hold-cells` counts the top's hold cells by class of path, against
  flat timing.
- The top's ECO buffers partition pins near their limits in up to three
  rounds, each on a new extraction. A pin on a partition's west or east edge
  takes a BUFx4, which fits in the row that the keep-out leaves beside the
  die's edge, with the decaps around its spot cleared.
- The pending list names only the sign-off items that fail, each with its
  reason.

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates. Every figure is of the current design's
layouts, from runs port-eighth-pass and xbar-eighth-pass
(`runs/eighth-pass.rst`). The mutant and coverage figures were made again
with the lock handover run in the bench (runs bench-handover,
`runs/bench-handover.rst`).

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup, SS and FF, 5% OCV | 1.0 GHz | +3.2 ps at SS, +7.4 ps at FF, both on transmit lanes | port-eighth-pass (8f4acac) | met |
| Partition hold, SS and FF | 0 | +4.2 ps at SS, +5.7 ps at FF; shift +5.7 ps at FF | port-eighth-pass (8f4acac) | met |
| Top setup, SS and FF | 1.0 GHz | met on every path but the transmit windows through the views (+3.5 ps at SS elsewhere); +0.7 ps at FF | xbar-eighth-pass (a728ac5) | met; windows pending (`tool:`) |
| Top hold, FF and shift | 0 | +4.1 ps at FF, +14.4 ps in shift at FF through the views | xbar-eighth-pass (a728ac5) | met |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | flat: +4.1 ps setup and +4.3 ps hold at SS at worst; through the views: -8.8 ps setup, -8.0 ps hold at SS | xbar-eighth-pass (a728ac5) | met flat; views pending (`tool:`) |
| Receive lane capture spread | 20 ps | at most 1.1 ps on every one of the 32 lanes, flat | xbar-eighth-pass (a728ac5) | met |
| Core clock insertion, top pin to every flop and macro | 595 ps | 495 to 561 ps at SS, 338 to 385 ps at FF, flat | xbar-eighth-pass (a728ac5) | met |
| Core clock skew | 100 ps | 65.4 ps at SS, 46.7 ps at FF, flat | xbar-eighth-pass (a728ac5) | met |
| Transmit lane pins' latency | inside the partition's source latency bounds | inside them at SS and FF on all 32 pins | xbar-eighth-pass (a728ac5) | met |
| Lock request answer, first word after a grant | 4 and 6 cycles | 3 and 6 cycles, the second with every input colliding (`make grant-latency`, `make lock-probe`) | xbar-eighth-pass (a728ac5) | met |
| SLVT share | 35% of cells | 2.2% of the partition, 1.6% of the top, 2.1% of the plane | xbar-eighth-pass (a728ac5) | met |
| Die area | partition 7,500 um2, top 106,000 um2 | 7,447 um2 and 103,664 um2 | xbar-eighth-pass (a728ac5) | met |
| Partition utilization | 58% | 57.8% at the floorplan, 64% routed | port-eighth-pass (8f4acac) | met at the floorplan |
| Top channel width | 12 um | 11.00 um widest | xbar-eighth-pass (a728ac5) | met |
| Static IR drop | 1% partition, 2% top, 3% per rail in all | 0.85% in the partition; at the top 1.42% (VDD) and 1.40% (VSS) at the partitions' pins (`make ir-pins`), 2.56% and 2.27% at its own cells, 3.05% and 3.00% at the check's load nodes; 2.27% and 1.99% in all | xbar-eighth-pass (a728ac5) | partition and pins met; the top's own cells not met (listed); sign-off's top check pending (`tool:`) |
| Routing layers | partition M1 to M5, top M1 to M7 | as limited | xbar-eighth-pass (a728ac5) | met |
| Router violations, DRC, LVS | none | 0, pass, pass at both levels | xbar-eighth-pass (a728ac5) | met |
| Egress rate, workload | at least 99.5% | 99.8% | xbar-eighth-pass (a728ac5) | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | plane 27 of 30 and 20 of 20; partition 27 of 30 and 19 of 20 | xbar-eighth-pass (a728ac5) and port-eighth-pass (8f4acac); the same in bench-handover (7a2d1bb) | met |
| Line and branch coverage | 90% | partition 98.9% and 99.1%, plane 99.0% and 99.1% | xbar-eighth-pass (a728ac5) and port-eighth-pass (8f4acac); the same in bench-handover (7a2d1bb) | met |
| Power, workload at TT |  | 235.5 mW for the plane, 10.75 mW for a partition | xbar-eighth-pass (a728ac5) | estimate |
| Partition cells | 22,000 planned | 19,925 synthesized, 23,401 placed and routed | port-eighth-pass (8f4acac) | a plan, not a limit; routed above it |
| Top cells | 10,000 planned | 1,739 synthesized, 15,473 placed and routed | xbar-eighth-pass (a728ac5) | a plan, not a limit; routed above it |
| All levels | 186,000 planned | 161,139 synthesized, 202,681 placed and routed | xbar-eighth-pass (a728ac5) | a plan, not a limit; routed above it |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF PASS: 27 checks passed, the record written | port-eighth-pass (8f4acac) | met |
| Sign-off, `xbar` | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed; slack, electrical and ir open on `tool:` rows only | xbar-eighth-pass (a728ac5) | not met |

The first synthesis counted the partition at 17,918 cells with 8 egress FIFO
entries, 18,694 with 16 and 19,504 with 24 (run port-synth-trial), all below
the planned 22,000, so the FIFO has 24 entries, the depth that comes nearest.
The planned sizes of 22,000 and 10,000 cells were estimates of the placed
cells; the partition places about 24,000 and the top about 15,000, most of
them repeaters and hold cells of the buses that cross the die.

The protocol models (`make model`, outside CI) pass with the specification's
rules and the lock arbiter's input registers, and `make -C model findings`
shows each counterexample that led to a rule again when its rule is taken
out (`model/README.rst`).

The project's own checks (`make signoff` runs them all) are the scan shift
simulation through every chain of both levels, the four-state reset
simulation with one port's lane clocks stopped, the grant latency bench,
the lock probe on the partitions' pins (`make lock-probe`), flat timing across the hierarchy, the clock report (insertion, skew, capture
spread and the transmit lane pins' latency bounds), the lane table
(`doc/lane_table.rst`), the layout figures, the proof of the receive lane
inputs' false path in shift (`make shift-quiet-inputs`), the scan inputs
flat and through the views (`make scan-inputs`), the top's IR drop at its own
cells and macros (`make ir-standin`) and at the partitions' supply pins
(`make ir-pins`), which stand in for the sign-off drop check, the partition
pins' slews and loads against the partition's budgets (`make
boundary-check`) and the partition's views against flat timing (`make
view-check`). `make hold-cells` and, after `make handoff`, `make
plane-view-check` run apart from `make signoff`. Each is shown failing on
bad inputs by its `test-` target, but the lock probe, whose late grant case
was seen to fail on the RTL before its mend. On the build of the eighth
runs the IR stand-in and the view check fail, each on a listed miss, and the
others pass (`runs/eighth-pass.rst`).

## Building

You need the machine's sign-off command (`signoff`), which judges every
level, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform under `$FLOW_HOME`, OpenROAD
and KLayout. Everything else is in this repository. `tools/README.rst` says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, in two lanes side by side: bench, coverage and mutants through sign-off, the reset simulation, the grant latency bench, the lock probe and the partition's early sign-off in one; partition layout, equivalence with the RTL, the top's early sign-off, the scan shift check, and the floorplan and scan checks' failing cases in the other |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Both levels through placement |
| `make layout-port` | The partition through clock tree, routing, transmit window trim, GDS and views |
| `make layout-xbar` | The top through clock trunks, routing and GDS, on the partition's views |
| `make signoff` | Both levels from RTL to GDS, the full sign-off of each, and every own check (outside CI) |
| `make model` | The protocol models (needs the `rumur` package) |
| `make handoff` | The hand-off views of both levels from their final layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, with a manifest (`doc/integration.rst` describes them) |
| `make grant-latency` | The scheduler and read pipeline timed from a grant to the first word, against 6 cycles |
| `make lock-probe` | The lock runs and the late grant case with the lock probe on the partitions' pins, in the simulator (`make lock-probe-verilator` in Verilator) |
| `make picture` | Layout pictures of the placed partition and top |

Each flow stage keeps its database under `build/` and reruns only when the
content of its inputs changed. Make `build/` a link to a cache folder to keep
results between checkouts.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the crosspoint model for simulation |
| `tb/` | Testbench, reference model and line card models |
| `model/` | Protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stage scripts of both levels, and the step that writes the views' check arcs |
| `tools/` | Tool commands, the synthesis script and the equivalence job |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions for sign-off |
| `scripts/` | CI driver, floorplan, scan shift, reset, flat timing, scan input, clock, lane table, layout figure, IR drop, boundary and view checks, bump placement, pictures |
| `doc/` | Specification, interfaces, design review, integration notes, lane table |
| `runs/` | Run table, run records, pictures and report excerpts |
| `tests/cases/` | Inputs and generators of bad inputs that the project's own checks are tested on |
| `tests/sim/` | Benches of the scan shift, reset and grant latency simulations |
