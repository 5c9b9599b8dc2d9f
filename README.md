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

![Placed top level](runs/xbar_place.png)

The design is not signed off. The partition is routed, streamed to GDS and
through one full sign-off run, which failed five items, all listed in
`signoff/pending`. The top is placed; its clock tree, routing and GDS are the
next work. The RTL is not frozen yet.

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates.

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup at SS, 5% OCV | 1.0 GHz | worst +0.3 ps, extracted | port-first-pass (6d633a3) | met |
| Partition hold, SS and FF | 0 | -0.9 ps at SS on transmit lane 2 | port-first-pass (6d633a3) | open, pending |
| Top setup at SS | 1.0 GHz | +50.3 ps on core paths, placed, ideal clocks (estimate) | xbar-place-1 (84bda4c) | open: no clock tree |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | partition: -0.9 to +1.7 ps at SS, +3.5 to +12.4 ps at FF | port-first-pass (6d633a3) | open at SS; top not timed |
| Receive lane capture spread | 20 ps | 0.4 to 0.6 ps in the partition, estimated wires | port-first-pass (6d633a3) | met in the partition; top not built |
| Core clock insertion, top pin to every flop and macro | 595 ps | partition tree 194 to 276 ps at SS (250 ps budget) | port-first-pass (6d633a3) | open: top tree not built |
| Core clock skew | 100 ps | 82 ps inside the partition | port-first-pass (6d633a3) | open: top tree not built |
| SLVT share | 35% of cells | 3.0% of the partition | port-first-pass (6d633a3) | met in the partition |
| Partition utilization | 58% | outline sized at 58%; 61% placed, 67% routed | port-place-2 (626eb05), port-first-pass | met at the floorplan |
| Top channel width | 12 um | 11.08 um widest | xbar-place-1 (84bda4c) | met |
| Static IR drop | 1% partition, 2% top | 0.62% (VDD) in the partition | port-first-pass (6d633a3) | met in the partition; top not run |
| Routing layers | partition M1 to M5, top M1 to M7 | partition routed on M1 to M5 | port-first-pass (6d633a3) | met in the partition |
| Egress rate, workload | at least 99.5% | 99.8% | bench-first (d7dd355) | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | bench-first (d7dd355) | met |
| Partition cells | 22,000 planned | 19,580 synthesized (24 egress entries), 25,573 routed | port-first-pass (6d633a3) | |
| Top cells | 10,000 planned | 1,549 synthesized, 14,433 placed | xbar-place-1 (84bda4c) | |
| All levels | 186,000 planned | 158,189 synthesized (8 x 19,580 + 1,549) | port-first-pass (6d633a3), xbar-place-1 (84bda4c) | below plan |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed, 5 failed | port-first-pass (6d633a3) | open |
| Sign-off, `xbar` | SIGNOFF PASS | not run in full | | open |

The first synthesis counted the partition at 17,918 cells with 8 egress FIFO
entries, 18,694 with 16 and 19,504 with 24 (run port-synth-trial), all below
the planned 22,000, so the FIFO has 24 entries, the depth that comes nearest.

The protocol models (`make model`, outside CI) find seven counterexamples
against the specification as it stands, each with a proposed rule; with all
proposed rules on, both models find no error. The rules are not yet in the
specification, the RTL or the bench (`model/README.rst`).

What is not yet checked by the project's own scripts: the scan shift
simulation through every chain, the four-state reset simulation, flat timing
across the hierarchy, the insertion and skew of the whole plane, and the lane
table. They belong to the first full pass of both levels.

## Building

You need the machine's sign-off command (`signoff`), which judges every
level, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names, with the ASAP7 platform under `$FLOW_HOME`, OpenROAD
and KLayout. Everything else is in this repository. `tools/README.rst` says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and mutants through sign-off, partition placement, equivalence with the RTL, early sign-off of both levels, and the floorplan check with its failing case |
| `make bench` | The testbench on the RTL, as sign-off runs it |
| `make place` | Both levels through placement |
| `make layout-port` | The partition through clock tree, routing, GDS and views |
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
| `scripts/` | CI driver, floorplan check, pictures |
| `doc/` | Specification, interfaces, design review |
| `runs/` | Run table, run records, pictures and report excerpts |
| `tests/cases/` | Inputs that the project's own checks are tested on |
