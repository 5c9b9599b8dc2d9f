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

The plane is not signed off. Release 1.1 (tag `v1.1`, run release-1.1) is
`make signoff` from a clean checkout of commit 0fb84f6, with `build/` empty,
which built both levels from the RTL to GDS, signed off each in both modes
and ran every own check. The partition ends in `SIGNOFF PASS`, with all 28
of its checks passed. The top ends in `SIGNOFF OPEN`: 27 checks pass, routing,
DRC, LVS, the levels check and the record among them, and three stay open
(slack, electrical and ir), each on one `tool:` row in `signoff/pending`,
where the sign-off command cannot judge the design as built and the smallest
own check stands in. Every own check passes but two listed misses: the
boundary check, since the routed top brings more transition and load to
most classes of partition pin than the partition's constraints assume, and
the view check, run on the same build afterwards, where the partition's
views and flat timing differ beyond what the common-path credit and the
derates explain. `runs/` has the
records of every run.

## Open items

| Item | Figure | Cause | Stands in |
|---|---|---|---|
| Transmit windows through the partition's views (`xbar:slack:output_*`) | -9.0 ps setup, -8.2 ps hold at SS; -2.9 ps setup at TT | `tool:` the top times the partitions through Liberty views, which cannot carry the 11.8 ps of clock path that a lane's data and forwarded clock share inside the partition; the partition alone meets the same pins with +4.2 and +5.1 ps, and the rest of the gap, 1.4 to 1.5 ps, is the derate on the arcs at the slew that the top brings to the lane clock pins; each miss is smaller than the credit | Flat timing and the lane table: all 64 lanes met at SS and FF, the transmit windows with +4.0 ps of setup and +5.1 ps of hold at SS at worst |
| Port buffer check on the 1,120 lane pins (`xbar:electrical:port_buffers`) | fails | `tool:` the check cannot see the partitions' own port buffers through their abstract | The partition's own port buffer check, which passes |
| Static IR drop at the top (`xbar:ir:drop/*`) | 2.98% (VDD) and 2.93% (VSS) at the nodes where the check loads the partitions | `tool:` the check draws each partition's 15.0 mA at the centres of its 11 supply stripes, where the partition takes it through some 1,200 cuts along them | `make ir-pins`: 1.40% (VDD) and 1.38% (VSS) at the partitions' pins, against 2%, and 2.14% and 2.02% with the partition's own drop, against 3%; `make ir-standin`: 1.90% and 1.97% at the top's own cells and macros |
| Views against flat timing (`make view-check`) | 2,193 of 31,200 figures differ by over 3 ps beyond the credit and derates: outputs 3 to 9 ps later through the views at SS, ring inputs up to 32.8 ps | Not found in the view script; the transmit lanes and the input check arcs agree once the credit is counted | Flat timing, which reads every partition cell; its reading of the partitions' boundary nets drops their coupling on the partition side (listed in `signoff/pending`) |
| Partition boundary (`make boundary-check`) | 39 of 47 classes of pin above the assumption: inputs up to 210.8 ps (`scan_in`), clock pins 99.7 to 155.0 ps, outputs up to 16.1 fF | The partition's constraints assume a BUFx4 driver (13 to 16 ps at SS) and 10 fF at every pin. Budgets of the top's own figures met timing in the partition's flow, but sign-off's constraint check wants a driving cell at every input (run port-budget-trial), so they were taken back | None: listed as a miss. The top's timing through the views and flat timing read the top's real slews and loads |

## Release 1.1

Release 1.0 (tag `v1.0`, run release-1.0) was built from commit 4728052,
when both levels failed sign-off; its notes are in `runs/release-1.0.rst`.
Since then:

- The lane flops are SDFHx4 in fences of four pins, and the partition's
  transmit windows meet at both corners (run port-fifth-pass).
- The top keeps its setup repair on the global routes, closes its last setup
  path by a scripted ECO, and routes a second time where its first detailed
  route leaves violations (runs closure-trials and xbar-fifth-pass).
- The timing views' setup and hold arcs carry the block's own derated clock
  and data paths, so the top's hold repair sees what flat timing reads. Flat
  shift hold at FF went from -0.5 ps to +7.2 ps, and the views and flat
  timing now agree within 1.8 ps at every partition's worst scan input (run
  xbar-fifth-pass).
- Flat timing runs in the open timer, and in shift it times the registers
  behind clock gates, which it had left untimed.
- New own checks: the drop at the partitions' supply pins (`make ir-pins`),
  the slew and load at every partition pin against the partition's
  assumption (`make boundary-check`), the scan inputs flat and through the
  views (`make scan-inputs`) and the views against flat timing (`make
  view-check`).

The items still open are those in the table above, each with its figure and
cause. Under `signoff run ... --release`, which admits no open item, the
partition ends in `SIGNOFF PASS` and the top in `SIGNOFF FAIL` on its three
open checks, so the top does not meet the release bars
(`runs/release-1.1.rst`).

## Targets

Each figure names the run that made it; the runs are in `runs/runs.rst`, with
a record of each. Figures that rest on the crosspoint macro's abstract,
typical-only model are estimates. The partition of run release-1.1 equals
that of run closure-clean, and its top equals that of run xbar-fifth-pass.

| Target | Limit | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Partition setup, SS and FF, 5% OCV | 1.0 GHz | +4.1 ps at SS, +7.9 ps at FF, both on transmit lanes | release-1.1 (0fb84f6) | met |
| Partition hold, SS and FF | 0 | +5.1 ps at SS, +7.3 ps at FF; shift +5.7 ps at FF | release-1.1 (0fb84f6) | met |
| Top setup, SS and FF | 1.0 GHz | +49.9 ps at SS; met on every path but the transmit windows through the views | release-1.1 (0fb84f6) | met; windows pending (`tool:`) |
| Top hold, FF and shift | 0 | +16.5 ps at FF, +12.5 ps in shift at FF through the views; flat in shift at FF +7.2 ps | release-1.1 (0fb84f6) | met |
| Transmit lane window, SS and FF | data within 40 ps of the forwarded clock's falling edge | partition and flat: all 64 lanes met, +4.0 ps setup and +5.1 ps hold at SS at worst; through the views: -9.0 ps setup, -8.2 ps hold at SS | release-1.1 (0fb84f6) | met flat; views pending (`tool:`) |
| Receive lane capture spread | 20 ps | at most 1.4 ps on every one of the 32 lanes, flat | release-1.1 (0fb84f6) | met |
| Core clock insertion, top pin to every flop and macro | 595 ps | 487 to 544 ps at SS, 315 to 376 ps at FF, flat | release-1.1 (0fb84f6) | met |
| Core clock skew | 100 ps | 56.3 ps at SS, 60.9 ps at FF, flat; the partition alone 21.7 ps against its 40 ps share | release-1.1 (0fb84f6) | met |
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
| Power, workload at TT |  | 233.8 mW for the plane, 10.49 mW for a partition | release-1.1 (0fb84f6) | estimate |
| Partition cells | 22,000 planned | 20,049 synthesized, 24,412 placed and routed | release-1.1 (0fb84f6) | a plan, not a limit; routed above it |
| Top cells | 10,000 planned | 1,738 synthesized, 15,131 placed and routed | release-1.1 (0fb84f6) | a plan, not a limit; routed above it |
| All levels | 186,000 planned | 162,076 synthesized, 210,427 placed and routed | release-1.1 (0fb84f6) | a plan, not a limit; routed above it |
| Sign-off, `port` | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed | release-1.1 (0fb84f6) | met |
| Sign-off, `xbar` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; slack, electrical and ir open on `tool:` rows | release-1.1 (0fb84f6) | open |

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
(`make ir-pins`), which stand in for the sign-off drop check, and the
partition pins' slews and loads against the partition's constraints (`make
boundary-check`). The views against flat timing (`make view-check`) ran on
the build of run release-1.1 after it. Each is shown failing on bad inputs
by its `test-` target. In run release-1.1 every one of them passes but the
boundary check and the view check, as listed above.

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
