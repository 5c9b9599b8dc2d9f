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

![Routed top level: the eight partitions (pink), the 64 crosspoint macros (green), the spine with the lock arbiter (red) and the core clock trunk (yellow); run closure-clean](runs/xbar_final.png)

The plane is not signed off. `make signoff` from a clean checkout of commit
66fc353, with `build/` empty (run closure-clean), built both levels from the
RTL to GDS, signed off each in both modes and ran every own check. The
partition ends in `SIGNOFF PASS`, with all 28 of its checks passed. The top
ends in `SIGNOFF OPEN`: 27 checks pass, routing, DRC, LVS, the levels check
and the record among them, and three stay open (slack, electrical and ir),
each on one `tool:` row in `signoff/pending`, where the sign-off command
cannot judge the design as built and the smallest own check stands in. Every
setup, hold and slew figure of the top passes in both modes but the transmit
windows read through the partition's views. One own check misses: flat
timing of the top in shift at FF, by 0.5 ps. In that run its target still
passed, since a miss failed it only with `FLAT_STRICT=1`, so `make signoff`
ended with "0 targets failed"; since then a miss fails the target by
default, and `make signoff` fails on it. `runs/` has the records of every
run.

## Open items

| Item | Figure | Cause | Stands in |
|---|---|---|---|
| Transmit windows through the partition's views (`xbar:slack:output_*`) | -9.0 ps setup, -8.2 ps hold at SS; -2.9 ps setup at TT | `tool:` the top times the partitions through Liberty views, which cannot carry the 11.8 ps of clock path that a lane's data and forwarded clock share inside the partition; the partition alone meets the same pins with +4.2 and +5.1 ps, and the rest of the gap, 1.4 to 1.5 ps, is the derate on the arcs at the slew that the top brings to the lane clock pins | Flat timing and the lane table: all 64 lanes met at SS and FF, the transmit windows with +4.0 ps of setup and +5.1 ps of hold at SS at worst |
| Port buffer check on the 1,120 lane pins (`xbar:electrical:port_buffers`) | fails | `tool:` the check cannot see the partitions' own port buffers through their abstract | The partition's own port buffer check, which passes |
| Static IR drop at the top (`xbar:ir:drop/*`) | 2.98% (VDD) and 2.93% (VSS) at the nodes where the check loads the partitions | `tool:` the check draws each partition's 15.0 mA at one node of its middle supply stripe | `make ir-standin`: 1.89% and 1.98% at the top's own cells and macros, against 2%; the drop at the partitions' own pins is judged by no check |
| Flat shift hold at FF, top (`flat_timing`) | -0.5 ps from `scan_in[3]` into `u_port0` | The view's hold arc at a scan input carries no derate on the partition's 175 ps of tester clock path, which flat timing derates by 5%; the top's shift repair takes 10 ps for it, and a margin of 15 ps left a detailed route that did not close | None: listed as a miss |

Release 1.0 (tag `v1.0`, run release-1.0) was built the same way from
commit 4728052, when the partition's transmit windows missed hold at SS by
up to 3.0 ps; its notes are in `runs/release-1.0.rst`. Since then the lane
flops became SDFHx4 in fences of four pins, the top keeps its setup repair on
the global routes and closes its last setup path by a scripted ECO, and flat
timing runs in the open timer (runs closure-trials, port-fifth-pass and
xbar-fourth-pass).

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates. Every sign-off figure of run
closure-clean equals that of runs port-fifth-pass and xbar-fourth-pass.

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup, SS and FF, 5% OCV | 1.0 GHz | +4.1 ps at SS, +7.9 ps at FF, both on transmit lanes | closure-clean (66fc353) | met |
| Partition hold, SS and FF | 0 | +5.1 ps at SS, +7.3 ps at FF; shift +5.7 ps at FF | closure-clean (66fc353) | met |
| Top setup, SS and FF | 1.0 GHz | +8.6 ps at SS on a write data bit after the ECO; met on every path but the transmit windows through the views | closure-clean (66fc353) | met; windows pending (`tool:`) |
| Top hold, FF and shift | 0 | +13.6 ps at FF, +5.5 ps in shift at FF through the views; flat in shift at FF -0.5 ps | closure-clean (66fc353) | through the views met; flat pending |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | partition and flat: all 64 lanes met, +4.0 ps setup and +5.1 ps hold at SS at worst; through the views: -9.0 ps setup, -8.2 ps hold at SS | closure-clean (66fc353) | met flat; views pending (`tool:`) |
| Receive lane capture spread | 20 ps | at most 1.4 ps on every one of the 32 lanes, flat | closure-clean (66fc353) | met |
| Core clock insertion, top pin to every flop and macro | 595 ps | 471 to 526 ps at SS, 312 to 362 ps at FF, flat | closure-clean (66fc353) | met |
| Core clock skew | 100 ps | 54.7 ps at SS, 50.3 ps at FF, flat; the partition alone 21.7 ps against its 40 ps share | closure-clean (66fc353) | met |
| Transmit lane pins' latency | inside the partition's source latency bounds | inside them at SS and FF on all 32 pins | closure-clean (66fc353) | met |
| Lock request answer, first word after a grant | 4 and 6 cycles | 3 and 6 cycles, the second with every input colliding (`make grant-latency`) | closure-clean (66fc353) | met |
| SLVT share | 35% of cells | 2.1% of the partition, 1.4% of the top, 2.1% of the plane | closure-clean (66fc353) | met |
| Die area | partition 7,500 um2, top 106,000 um2 | 7,447 um2 and 103,664 um2 | closure-clean (66fc353) | met |
| Partition utilization | 58% | 57.6% at the floorplan, 64.5% routed | closure-clean (66fc353) | met at the floorplan |
| Top channel width | 12 um | 11.00 um widest | closure-clean (66fc353) | met |
| Static IR drop | 1% partition, 2% top | 0.73% in the partition; at the top 1.89% (VDD) and 1.98% (VSS) at its own cells and macros, 2.98% and 2.93% at the partitions' load nodes | closure-clean (66fc353) | met in the partition; top pending (`tool:`), `make ir-standin` stands in |
| Routing layers | partition M1 to M5, top M1 to M7 | as limited | closure-clean (66fc353) | met |
| Router violations, DRC, LVS | none | 0, pass, pass at both levels | closure-clean (66fc353) | met |
| Egress rate, workload | at least 99.5% | 99.8% | closure-clean (66fc353) | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | plane 27 of 30 and 20 of 20; partition 27 of 30 and 19 of 20 | closure-clean (66fc353) | met |
| Line and branch coverage | 90% | partition 98.6% and 98.9%, plane 98.7% and 98.9% | closure-clean (66fc353) | met |
| Power, workload at TT |  | 232.8 mW for the plane, 10.49 mW for a partition | closure-clean (66fc353) | estimate |
| Partition cells | 22,000 planned | 20,049 synthesized, 24,412 placed and routed | closure-clean (66fc353) | a plan, not a limit; routed above it |
| Top cells | 10,000 planned | 1,740 synthesized, 12,466 placed and routed | closure-clean (66fc353) | a plan, not a limit; routed above it |
| All levels | 186,000 planned | 162,132 synthesized, 207,762 placed and routed | closure-clean (66fc353) | a plan, not a limit; routed above it |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed | closure-clean (66fc353) | met |
| Sign-off, `xbar` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; slack, electrical and ir open on `tool:` rows | closure-clean (66fc353) | open |

The first synthesis counted the partition at 17,918 cells with 8 egress FIFO
entries, 18,694 with 16 and 19,504 with 24 (run port-synth-trial), all below
the planned 22,000, so the FIFO has 24 entries, the depth that comes nearest.
The planned sizes of 22,000 and 10,000 cells were estimates of the placed
cells; the partition places about 24,000 and the top about 13,000, most of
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
inputs' false path in shift (`make shift-quiet-inputs`) and the top's IR drop
at its own cells and macros (`make ir-standin`, which stands in for the
sign-off drop check). Each is shown failing on bad inputs by its `test-`
target. In run closure-clean every one of them passes but flat timing of the
top in shift at FF, as listed above. `make ir-standin` stays in the list
while sign-off's drop check loads each partition at one node.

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
| `flow/` | Layout stage scripts of both levels |
| `tools/` | Tool commands, the synthesis script and the equivalence job |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions for sign-off |
| `scripts/` | CI driver, floorplan, scan shift, reset, flat timing, clock, lane table and layout figure checks, bump placement, pictures |
| `doc/` | Specification, interfaces, design review, integration notes, lane table |
| `runs/` | Run table, run records, pictures and report excerpts |
| `tests/cases/` | Inputs and generators of bad inputs that the project's own checks are tested on |
| `tests/sim/` | Benches of the scan shift, reset and grant latency simulations |
