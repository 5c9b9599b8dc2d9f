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

![Routed top level](runs/xbar_final.png)

The design is not signed off. Both levels are routed, streamed to GDS and
through a full sign-off run in both modes. The partition passes 25 checks and
misses two slack items by under 1 ps. The top's first routed layout still has
router violations and shorts, an IR drop far over its share, and timing misses
on the lock arbiter's paths and on the transmit windows as read through the
partition's views. Every miss stands in `signoff/pending` with its figure, and
`runs/` has the records. The RTL is frozen at commit 9199953.

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates.

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup, SS and FF, 5% OCV | 1.0 GHz | -0.7 ps at SS on transmit lane 2; +3.2 ps at FF | port-second-pass (367fda7) | open, pending |
| Partition hold, SS and FF | 0 | +0.7 ps at SS, +6.8 ps at FF; shift -0.9 ps at FF on one scan input | port-second-pass (367fda7) | open, pending |
| Top setup at SS | 1.0 GHz | -202 ps on lock requests into the arbiter, 27 endpoints | xbar-first-pass (434c0f0) | open, pending |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | partition: -0.7 ps at SS; top through the views: -21 to -33 ps at SS; flat: see the lane table | port-second-pass (367fda7), xbar-first-pass (434c0f0) | open, pending |
| Receive lane capture spread | 20 ps | at most 1.5 ps on every one of the 32 lanes, flat | xbar-first-pass (434c0f0) | met |
| Core clock insertion, top pin to every flop and macro | 595 ps | 411 to 651 ps at SS, 259 to 410 ps at FF, flat | xbar-first-pass (434c0f0) | open, pending |
| Core clock skew | 100 ps | 240 ps at SS, 151 ps at FF, flat | xbar-first-pass (434c0f0) | open, pending |
| Transmit lane pins against their latency bounds | 60 ps either way | all 32 pins within 45 ps, flat | xbar-first-pass (434c0f0) | met |
| SLVT share | 35% of cells | 2.4% of the partition, 2.3% of the plane | port-second-pass (367fda7), xbar-first-pass (434c0f0) | met |
| Partition utilization | 58% | 57.5% at the floorplan, 64.4% routed | port-second-pass (367fda7) | met at the floorplan |
| Top channel width | 12 um | 11.04 um widest | xbar-first-pass (434c0f0) | met |
| Static IR drop | 1% partition, 2% top | 0.75% in the partition; 18.3% (VDD) at the top, at 549 mW | port-second-pass (367fda7), xbar-first-pass (434c0f0) | open at the top, pending |
| Routing layers | partition M1 to M5, top M1 to M7 | as limited | port-second-pass (367fda7), xbar-first-pass (434c0f0) | met |
| Router violations, DRC, LVS | none | partition clean; top 15,101 router violations, 596 shorts | port-second-pass (367fda7), xbar-first-pass (434c0f0) | open at the top, pending |
| Egress rate, workload | at least 99.5% | 99.8% | xbar-first-pass (434c0f0) | met |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 and 17; top 28 and 20 | port-second-pass (367fda7), xbar-first-pass (434c0f0) | met |
| Line and branch coverage | 90% | 98.9% and 99.1% | port-second-pass (367fda7) | met |
| Partition cells | 22,000 planned | 19,724 synthesized, 23,740 routed | port-second-pass (367fda7) | |
| Top cells | 10,000 planned | 1,472 synthesized, 15,681 routed | xbar-first-pass (434c0f0) | |
| All levels | 186,000 planned | 159,264 (8 x 19,724 + 1,472) synthesized | xbar-first-pass (434c0f0) | below plan |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed, slack open on its two pending items | port-second-pass (367fda7), judged again by `make signoff` (61ba080) | open |
| Sign-off, `xbar` | SIGNOFF PASS | 22 checks passed; routing, IR, DRC, LVS, slack, electrical and levels open on their pending rows; record failed on the power figure, since renewed | xbar-first-pass (434c0f0), judged again by `make signoff` (61ba080) | open |

The first synthesis counted the partition at 17,918 cells with 8 egress FIFO
entries, 18,694 with 16 and 19,504 with 24 (run port-synth-trial), all below
the planned 22,000, so the FIFO has 24 entries, the depth that comes nearest.

The protocol models (`make model`, outside CI) pass with the specification's
rules, and `make -C model findings` shows each of the seven counterexamples
that led to them again when its rule is taken out (`model/README.rst`).

The project's own checks (`make signoff` runs them all) are the scan shift
simulation through every chain of both levels, the four-state reset
simulation with one port's lane clocks stopped, flat timing across the
hierarchy, the clock report (insertion, skew, capture spread and the transmit
lane pins' latency bounds), the lane table (`doc/lane_table.rst`) and the
layout figures. Each is shown failing on bad inputs by its `test-` target.
Their results are in the record of the top's first pass. `make signoff` ran
once as one command on those layouts, with nothing to rebuild; its failing
targets were the top's sign-off, on its recorded power figure alone, the
clock report and the lane tables of both levels, which miss as listed.

## Building

You need the machine's sign-off command (`signoff`), which judges every
level, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform under `$FLOW_HOME`, OpenROAD
and KLayout. Everything else is in this repository. `tools/README.rst` says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through sign-off, the reset simulation, partition layout, equivalence with the RTL, early sign-off of both levels, the scan shift check, and the floorplan, reset and scan checks' failing cases |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Both levels through placement |
| `make layout-port` | The partition through clock tree, routing, transmit window trim, GDS and views |
| `make layout-xbar` | The top through clock trunks, routing and GDS, on the partition's views |
| `make signoff` | Both levels from RTL to GDS, the full sign-off of each, and every own check (outside CI) |
| `make model` | The protocol models (needs the `rumur` package) |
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
| `doc/` | Specification, interfaces, design review |
| `runs/` | Run table, run records, pictures and report excerpts |
| `tests/cases/` | Inputs and generators of bad inputs that the project's own checks are tested on |
| `tests/sim/` | Benches of the scan shift and reset simulations |
