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

![Routed top level: the eight partitions (pink), the 64 crosspoint macros (green), the spine with the lock arbiter (red) and the core clock trunk (yellow); run xbar-third-pass](runs/xbar_final.png)

The design is not signed off. Both levels are routed, streamed to GDS and
through a full sign-off in both modes (runs port-fourth-pass and
xbar-third-pass, on the RTL of commit 68ae854). The partition passes every
check but one: its transmit windows miss hold at SS by up to 3.0 ps. The top
passes routing, DRC, LVS, every hold and slew check in both modes, the
crossings, the bench, its gate-level runs and its mutants, and its flat core
clock meets both its insertion and its skew limit. What stays open is listed
in `signoff/pending` with its figure: the transmit windows, in the partition
and flat, and by 13 to 17 ps through the partition's timing views; two
`tool:` rows, where the sign-off command cannot judge the design as built
(the port buffer check on the 1,120 lane pins, and the IR drop check, which
loads each partition at one node); and the lane pins' latency bound in the
clock report. `runs/` has the records of every run.

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates.

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup, SS and FF, 5% OCV | 1.0 GHz | +0.9 ps at SS, +6.1 ps at FF, both on transmit lanes | port-fourth-pass (57e3bdd) | met |
| Partition hold, SS and FF | 0 | -3.0 ps at SS on 17 transmit pins of lanes 0 and 1; shift met at both corners | port-fourth-pass (57e3bdd) | open, pending |
| Top setup, SS and FF | 1.0 GHz | met on every path but the transmit windows through the views | xbar-third-pass (57e3bdd) | met |
| Top hold, FF and shift | 0 | met in both modes at every corner but the transmit windows through the views | xbar-third-pass (57e3bdd) | met |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | partition and flat: lanes 0 and 1 of every port miss hold by 1.0 and 3.0 ps at SS, 48 of 64 lanes met; through the views: -12.8 ps setup, -16.8 ps hold at SS | port-fourth-pass, xbar-third-pass (57e3bdd) | open, pending |
| Receive lane capture spread | 20 ps | at most 1.1 ps on every one of the 32 lanes, flat | xbar-third-pass (57e3bdd) | met |
| Core clock insertion, top pin to every flop and macro | 595 ps | 461 to 521 ps at SS, 294 to 364 ps at FF, flat | xbar-third-pass (57e3bdd) | met |
| Core clock skew | 100 ps | 60.5 ps at SS, 70.7 ps at FF, flat; the partition alone 27.0 ps against its 40 ps share | xbar-third-pass, port-fourth-pass (57e3bdd) | met |
| Transmit lane pins' latency | core_clk plus the partition's insertion, within 60 ps | 67 to 79 ps early at SS, within the bound at FF | xbar-third-pass (57e3bdd) | open, pending |
| Lock request answer, first word after a grant | 4 and 6 cycles | 3 and 6 cycles, the second with every input colliding (`make grant-latency`) | xbar-third-pass (57e3bdd) | met |
| SLVT share | 35% of cells | 1.9% of the partition, 1.9% of the plane | port-fourth-pass, xbar-third-pass (57e3bdd) | met |
| Die area | partition 7,500 um2, top 106,000 um2 | 7,447 um2 and 103,664 um2 | port-fourth-pass, xbar-third-pass (57e3bdd) | met |
| Partition utilization | 58% | 57.6% at the floorplan | port-fourth-pass (57e3bdd) | met at the floorplan |
| Top channel width | 12 um | 11.00 um widest | xbar-third-pass (57e3bdd) | met |
| Static IR drop | 1% partition, 2% top | 0.74% in the partition; at the top 1.88% (VDD) and 1.98% (VSS) at its own cells and macros, 2.91% at the partitions' load nodes | port-fourth-pass, xbar-third-pass (57e3bdd) | met in the partition; top pending (`tool:`), `make ir-standin` stands in |
| Routing layers | partition M1 to M5, top M1 to M7 | as limited | port-fourth-pass, xbar-third-pass (57e3bdd) | met |
| Router violations, DRC, LVS | none | 0, pass, pass at both levels | port-fourth-pass, xbar-third-pass (57e3bdd) | met |
| Egress rate, workload | at least 99.5% | 99.8% | port-fourth-pass (57e3bdd) | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | plane 27 of 30 and 20 of 20; partition 27 of 30 and 19 of 20 | xbar-third-pass, port-fourth-pass (57e3bdd) | met |
| Line and branch coverage | 90% | 98.6% and 98.9% | port-fourth-pass (57e3bdd) | met |
| Power, workload at TT | | 231.2 mW for the plane, 10.2 mW for a partition | xbar-third-pass, port-fourth-pass (57e3bdd) | estimate |
| Partition cells | 22,000 planned | 20,049 synthesized, 24,330 placed and routed | port-fourth-pass (57e3bdd) | |
| Top cells | 10,000 planned | 1,734 synthesized, 13,407 placed and routed | xbar-third-pass (57e3bdd) | |
| All levels | 186,000 planned | 162,126 synthesized, 208,047 placed and routed | xbar-third-pass (57e3bdd) | |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed; slack open on its pending row | port-fourth-pass (57e3bdd) | open |
| Sign-off, `xbar` | SIGNOFF PASS | SIGNOFF FAIL: 25 checks passed; ir failed on the partitions' load nodes; slack, electrical and levels open | xbar-third-pass (57e3bdd) | open |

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
target. On the layouts of runs port-fourth-pass and xbar-third-pass the scan
shift, reset, grant latency, layout figure, shift proof and IR stand-in checks
pass; flat timing, the clock report's lane pin bounds and the lane table fail
as listed.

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
