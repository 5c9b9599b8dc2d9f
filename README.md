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

![Routed top level: the eight partitions (pink), the 64 crosspoint macros (green), the spine with the lock arbiter (red) and the core clock trunk (yellow); run release-1.1](runs/xbar_final.png)

The plane is not signed off. The latest release is 1.1. On the current
commit both levels were built and signed off in this build folder, not from a
clean checkout (runs port-sixth-pass and xbar-sixth-pass, at commit bffbc61).
The partition ends in `SIGNOFF PASS`. The top ends in `SIGNOFF FAIL` on
one design miss, three lane-adjacent `dq_in_words` inputs of `u_port1` whose
edge stays up to 10% over the budget that the partition's views give them as
a limit, and is otherwise open only on its `tool:` rows (slack on the transmit
windows through the views, the lane port buffers, and ir), where the sign-off
command cannot judge the design as built and the smallest own check stands
in. `runs/` has the records of every run.

## Releases

A clone of this repository holds no tags, so each release is named by the
commit that its clean `make signoff` run was made from.

| Release | Commit | Run | `port` | `xbar` |
|---|---|---|---|---|
| 1.0 | 4728052 | release-1.0 | `SIGNOFF OPEN`; `--release` `SIGNOFF FAIL` | `SIGNOFF OPEN`; `--release` `SIGNOFF FAIL` |
| 1.1 | 0fb84f6 | release-1.1 | `SIGNOFF PASS`; `--release` `SIGNOFF PASS` | `SIGNOFF OPEN` on three `tool:` rows; `--release` `SIGNOFF FAIL` |
| 1.2 | not made | | | |

Release 1.2 is not made: its clean `make signoff` run was not done, and
neither were the `--release` runs. The figures below for the current commit
come from runs port-sixth-pass and xbar-sixth-pass in the build folder.

## Open items

| Item | Figure | Cause | Stands in |
|---|---|---|---|
| Transmit windows through the partition's views (`xbar:slack:output_*`) | -8.6 ps setup, -8.0 ps hold at SS; -2.7 ps setup, -0.1 ps hold at TT | `tool:` the top times the partitions through Liberty views, which cannot carry the 13.3 ps of clock path that a lane's data and forwarded clock share inside the partition; the partition alone meets the same pins with +3.2 and +4.2 ps, 11.8 and 12.2 ps apart, each less than the credit | Flat timing and the lane table: the transmit windows meet flat with +4.2 ps of setup and +4.3 ps of hold at SS |
| Port buffer check on the 1,120 lane pins (`xbar:electrical:port_buffers`) | fails | `tool:` the check cannot see the partitions' own port buffers through their abstract | The partition's own port buffer check, which passes |
| Static IR drop at the top (`xbar:ir:drop/*`) | 3.00% (VDD) and 2.96% (VSS) at the nodes where the check loads the partitions | `tool:` the check draws each partition's 15.1 mA at the centres of its 11 supply stripes, where the partition takes it through some 1,200 cuts along them | `make ir-pins` at the partitions' pins and `make ir-standin` at the top's own cells and macros |
| Static drop at the top's own cells (`make ir-standin`) | 2.29% (VDD) and 2.50% (VSS) at the lane clock buffers at the west ends of the bands beyond `u_port0` and `u_port4` | The bands beyond the partitions' outer edges have no M5 or M6 straps, for the lane wires, and those two ends have no channel beyond them | None: listed as a miss; the partitions' pins read at most 1.43% and 1.41% (`make ir-pins`) |
| Views against flat timing (`make view-check`) | 25 of 31,196 figures beyond 3 ps, all `ring_in_data` setup on the pessimistic side, up to 45.6 ps at SS | The view serves every port number, so it keeps the compare's inverting arc with `port_id`; the listed bounds (30 ps at SS, 15 ps at FF) were set on release 1.1 and not widened | Flat timing, which reads every partition cell; the outputs now agree within 3 ps |
| The plane's own views against flat timing (`make plane-view-check`) | 4,846 of 30,096 figures beyond 3 ps, down from 25,509; lane outputs up to 10.8 ps later through the view at SS, early arrivals 0.3 to 2.2 ps later | About 3 ps from the partitions' views and 1.3 ps from the view writing; not traced further | Flat timing of the plane |
| Partition input edges at the top (`xbar:electrical:slew/*`, `make boundary-check`) | 3 `dq_in_words` inputs of `u_port1` up to 125.6 ps against 121.9 ps at SS and 73.9 ps against 67.1 ps at FF; 46 of 47 classes of pin inside their budgets | The ECO's two rounds of pin buffers leave them over; each round's routes moved other pins of the class | None: listed as a miss |

## Changes since release 1.1

- Every class of partition pin has a budget that the top meets, derived in
  `doc/integration.rst`: each input a BUFx4 driver with an external load,
  each output a load of 10 to 20 fF. The partition's views carry the budgets
  as pin limits, so the top's repair, its ECO and its electrical check hold
  the top to them. In release 1.1, 39 of 47 classes were over the BUFx4 and
  10 fF assumption; now 46 are inside their budgets at SS, TT and FF (`make
  boundary-check`, which now also reads TT).
- The top drives every partition clock pin from a buffer beside it, so the
  clock pins take 10.4 to 20.8 ps of edge, down from 99.7 to 155.0 ps.
- The partition's views are written on sign-off's extraction, with inputs
  on one net timed one by one as flat timing does. The outputs had read 6 to
  9 ps later through the views than flat timing. A view written with and
  without the constraints' output load was the same, so that load was not
  the cause. The view check lists the one remaining cause, the ring inputs'
  compare with the tied port number, with its condition.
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

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates. Figures of runs port-sixth-pass and
xbar-sixth-pass are of the current commit's layouts; those of run
release-1.1 are of the last release and were not measured again.

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup, SS and FF, 5% OCV | 1.0 GHz | +3.2 ps at SS, +7.5 ps at FF, both on transmit lanes | port-sixth-pass (e16cdb4) | met |
| Partition hold, SS and FF | 0 | +4.2 ps at SS, +5.8 ps at FF; shift +5.8 ps at FF | port-sixth-pass (e16cdb4) | met |
| Top setup, SS and FF | 1.0 GHz | met on every path but the transmit windows through the views; +0.7 ps at FF | xbar-sixth-pass (bffbc61) | met; windows pending (`tool:`) |
| Top hold, FF and shift | 0 | +3.0 ps at FF, +5.2 ps in shift at FF through the views | xbar-sixth-pass (bffbc61) | met |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | flat: +4.2 ps setup and +4.3 ps hold at SS at worst; through the views: -8.6 ps setup, -8.0 ps hold at SS | xbar-sixth-pass (bffbc61) | met flat; views pending (`tool:`) |
| Receive lane capture spread | 20 ps | at most 1.2 ps on every one of the 32 lanes, flat | xbar-sixth-pass (bffbc61) | met |
| Core clock insertion, top pin to every flop and macro | 595 ps | 488 to 543 ps at SS, 317 to 369 ps at FF, flat | xbar-sixth-pass (bffbc61) | met |
| Core clock skew | 100 ps | 54.9 ps at SS, 52.3 ps at FF, flat | xbar-sixth-pass (bffbc61) | met |
| Transmit lane pins' latency | inside the partition's source latency bounds | inside them at SS and FF on all 32 pins | release-1.1 (0fb84f6) | met |
| Lock request answer, first word after a grant | 4 and 6 cycles | 3 and 6 cycles, the second with every input colliding (`make grant-latency`) | release-1.1 (0fb84f6) | met |
| SLVT share | 35% of cells | 2.1% of the partition, 1.3% of the top, 2.1% of the plane | release-1.1 (0fb84f6) | met |
| Die area | partition 7,500 um2, top 106,000 um2 | 7,447 um2 and 103,664 um2 | release-1.1 (0fb84f6) | met |
| Partition utilization | 58% | 57.6% at the floorplan, 64.5% routed | release-1.1 (0fb84f6) | met at the floorplan |
| Top channel width | 12 um | 11.00 um widest | release-1.1 (0fb84f6) | met |
| Static IR drop | 1% partition, 2% top, 3% per rail in all | 0.73% in the partition; at the top 1.40% (VDD) and 1.38% (VSS) at the partitions' pins (`make ir-pins`), 1.90% and 1.97% at its own cells and macros, 2.98% and 2.93% at the check's load nodes; 2.14% and 2.02% in all | release-1.1 (0fb84f6) | met by the own checks; sign-off's top check pending (`tool:`) |
| Routing layers | partition M1 to M5, top M1 to M7 | as limited | release-1.1 (0fb84f6) | met |
| Router violations, DRC, LVS | none | 0, pass, pass at both levels | release-1.1 (0fb84f6) | met |
| Egress rate, workload | at least 99.5% | 99.8% | release-1.1 (0fb84f6) | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | plane 27 of 30 and 20 of 20; partition 27 of 30 and 19 of 20 | release-1.1 (0fb84f6) | met |
| Line and branch coverage | 90% | partition 98.6% and 98.9%, plane 98.7% and 98.9% | release-1.1 (0fb84f6) | met |
| Power, workload at TT |  | 234.0 mW for the plane, 10.59 mW for a partition | xbar-sixth-pass (bffbc61) | estimate |
| Partition cells | 22,000 planned | 19,980 synthesized, 23,430 placed and routed | port-sixth-pass (e16cdb4) | a plan, not a limit; routed above it |
| Top cells | 10,000 planned | 1,739 synthesized, 13,860 placed and routed | xbar-sixth-pass (bffbc61) | a plan, not a limit; routed above it |
| All levels | 186,000 planned | 162,076 synthesized, 210,427 placed and routed | release-1.1 (0fb84f6) | a plan, not a limit; routed above it |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF PASS: 27 checks passed, the record written | port-sixth-pass (e16cdb4) | met |
| Sign-off, `xbar` | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed; electrical failed on the slew of 3 partition inputs, now listed; slack and ir open on `tool:` rows | xbar-sixth-pass (bffbc61) | not met |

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
flat timing across the hierarchy, the clock report (insertion, skew, capture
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
bad inputs by its `test-` target. In run release-1.1 every one of them
passed but the boundary check and the view check. On the build of the sixth
runs the boundary check fails on one class, as listed above; the others ran
as `runs/sixth-pass.rst` says.

## Building

You need the machine's sign-off command (`signoff`), which judges every
level, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform under `$FLOW_HOME`, OpenROAD
and KLayout. Everything else is in this repository. `tools/README.rst` says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, in two lanes side by side: bench, coverage and mutants through sign-off, the reset simulation, the grant latency bench and the partition's early sign-off in one; partition layout, equivalence with the RTL, the top's early sign-off, the scan shift check, and the floorplan and scan checks' failing cases in the other |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Both levels through placement |
| `make layout-port` | The partition through clock tree, routing, transmit window trim, GDS and views |
| `make layout-xbar` | The top through clock trunks, routing and GDS, on the partition's views |
| `make signoff` | Both levels from RTL to GDS, the full sign-off of each, and every own check (outside CI) |
| `make model` | The protocol models (needs the `rumur` package) |
| `make handoff` | The hand-off views of both levels from their final layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, with a manifest (`doc/integration.rst` describes them) |
| `make grant-latency` | The scheduler and read pipeline timed from a grant to the first word, against 6 cycles |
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
