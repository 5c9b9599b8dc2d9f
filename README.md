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

![Routed top level: the eight partitions (pink), the 64 crosspoint macros (green), the spine with the lock arbiter (red) and the core clock trunk (yellow); run release-1.0](runs/xbar_final.png)

The design is not signed off. Release 1.0 (tag `v1.0`) was built by `make
signoff` from a clean checkout of commit 4728052 (run release-1.0): both
levels from the RTL to GDS, a full sign-off of each in both modes, and every
own check. The partition passes every sign-off check but one, its transmit
windows, which miss hold at SS by up to 3.0 ps. The top passes routing, DRC,
LVS, every hold and slew check in both modes, the crossings, the bench, its
gate-level runs and its mutants, and its flat core clock meets both its
insertion and its skew limit. What stays open is listed in `signoff/pending`
with its figure and in the release notes below. `runs/` has the records of
every run.

## Release 1.0

`make signoff` ended with both sign-offs in `SIGNOFF OPEN` and 18 of its 20
targets passed; `signoff run signoff/NAME.toml --release` ended in `SIGNOFF
FAIL` for both levels, since the release bars admit no open item
(`runs/release-1.0.rst`). The open items, each with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Transmit windows, partition and flat | hold -3.0 ps at SS on lane 1 and -1.0 ps on lane 0 of every port; setup met | The 5% derates on the forwarded clock's and the data's paths below the lane clock buffer leave each pin 2 to 6 ps between its limits, against 4 ps between a lane's 17 pins; a Vt twin moves a pin by 5 to 15 ps. Three attempts are recorded (`signoff/pending`). |
| Transmit windows through the partition's views | -12.8 ps setup, -16.8 ps hold at SS | The top derates each view arc whole and cannot credit the 65 ps of clock path inside the partition that both arcs share; flat timing and `doc/lane_table.rst` give the windows with that credit. |
| Port buffer check on the 1,120 lane pins | fails | `tool:` the check cannot see the partitions' own port buffers through their abstract; the partition's own check passes. |
| Static IR drop at the top | 2.91% at the partitions' load nodes; 1.89% and 1.97% at the top's own cells and macros | `tool:` the check draws each partition's 14.6 mA at one node of its middle supply stripe; `make ir-standin` stands in, and the drop at the partitions' own pins is judged by no check. |
| Flat shift hold at FF | -1.8 ps from `scan_in[20]` into `u_port5` | Hold inside a partition reads a few ps worse flat than through its view, which the top's shift repair used; +1.4 ps after the release with a 10 ps margin (run post-release). |
| Top's levels check | open | Follows the partition's sign-off. |

After the release, commit 6f7245a raised the top's shift hold margin from 5 to
10 ps. In its trial (run xbar-clock-trials, g) flat timing in shift meets at
FF, with +1.4 ps on the scan input that missed in run release-1.0, and the
top's slack and electrical checks show only the pending rows. `make signoff`,
repeated on it from a clean checkout (run post-release), gave the same
verdicts as run release-1.0, with flat timing of the top in shift met.

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates. The partition of run release-1.0 equals that
of run port-fourth-pass.

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup, SS and FF, 5% OCV | 1.0 GHz | +0.9 ps at SS, +6.1 ps at FF, both on transmit lanes | release-1.0 (4728052) | met |
| Partition hold, SS and FF | 0 | -3.0 ps at SS on 17 transmit pins of lanes 0 and 1; shift met at both corners | release-1.0 (4728052) | open, pending |
| Top setup, SS and FF | 1.0 GHz | met on every path but the transmit windows through the views | release-1.0 (4728052) | met |
| Top hold, FF and shift | 0 | met in both modes at every corner but the transmit windows through the views | release-1.0 (4728052) | met |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | partition and flat: lanes 0 and 1 of every port miss hold by 1.0 and 3.0 ps at SS, 48 of 64 lanes met; through the views: -12.8 ps setup, -16.8 ps hold at SS | release-1.0 (4728052) | open, pending |
| Receive lane capture spread | 20 ps | at most 1.2 ps on every one of the 32 lanes, flat | release-1.0 (4728052) | met |
| Core clock insertion, top pin to every flop and macro | 595 ps | 454 to 540 ps at SS, 289 to 366 ps at FF, flat | release-1.0 (4728052) | met |
| Core clock skew | 100 ps | 86.3 ps at SS, 77.3 ps at FF, flat; the partition alone 27.0 ps against its 40 ps share | release-1.0 (4728052) | met |
| Transmit lane pins' latency | inside the partition's source latency bounds | inside them at SS and FF | release-1.0 (4728052) | met |
| Lock request answer, first word after a grant | 4 and 6 cycles | 3 and 6 cycles, the second with every input colliding (`make grant-latency`) | release-1.0 (4728052) | met |
| SLVT share | 35% of cells | 1.9% of the partition, 1.9% of the plane | release-1.0 (4728052) | met |
| Die area | partition 7,500 um2, top 106,000 um2 | 7,447 um2 and 103,664 um2 | release-1.0 (4728052) | met |
| Partition utilization | 58% | 57.6% at the floorplan | release-1.0 (4728052) | met at the floorplan |
| Top channel width | 12 um | 11.00 um widest | release-1.0 (4728052) | met |
| Static IR drop | 1% partition, 2% top | 0.74% in the partition; at the top 1.89% (VDD) and 1.97% (VSS) at its own cells and macros, 2.91% at the partitions' load nodes | release-1.0 (4728052) | met in the partition; top pending (`tool:`), `make ir-standin` stands in |
| Routing layers | partition M1 to M5, top M1 to M7 | as limited | release-1.0 (4728052) | met |
| Router violations, DRC, LVS | none | 0, pass, pass at both levels | release-1.0 (4728052) | met |
| Egress rate, workload | at least 99.5% | 99.8% | release-1.0 (4728052) | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | plane 27 of 30 and 20 of 20; partition 27 of 30 and 19 of 20 | release-1.0 (4728052) | met |
| Line and branch coverage | 90% | partition 98.6% and 98.9%, plane 98.7% and 98.9% | release-1.0 (4728052) | met |
| Power, workload at TT | | 231.0 mW for the plane, 10.2 mW for a partition | release-1.0 (4728052) | estimate |
| Partition cells | 22,000 planned | 20,049 synthesized, 24,330 placed and routed | release-1.0 (4728052) | |
| Top cells | 10,000 planned | 1,734 synthesized, 13,216 placed and routed | release-1.0 (4728052) | |
| All levels | 186,000 planned | 162,126 synthesized, 207,856 placed and routed | release-1.0 (4728052) | |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; slack open on its pending row | release-1.0 (4728052) | open |
| Sign-off, `xbar` | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed; ir, slack, electrical and levels open on their pending rows | release-1.0 (4728052) | open |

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
target. In run release-1.0 every one of them passes but the lane tables of
both levels and flat timing, which fail on the transmit windows and on one
scan input in shift, as listed above.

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
