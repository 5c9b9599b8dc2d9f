Top level, first full pass
==========================

This run took the top (``fragaria_xbar``) from synthesis against the routed
partition's views (run port-second-pass) through its clock trunks, routing and
GDS at commit 434c0f0, ran the whole sign-off with ``--record``, and then the
project's own checks of the plane. The layout is the first of the top that
routes to the end, and it is dirty: ``SIGNOFF FAIL`` with 22 checks passed,
and routing, IR, DRC, LVS, slack, electrical and levels failed. Every failed
item now stands in ``signoff/pending`` with its figure.

What was run
------------

::

    make layout-xbar
    signoff run signoff/xbar.toml --record
    make scan-shift-xbar flat-timing clock-report lane-table layout-figures

The excerpts in ``runs/xbar-first-pass/`` are copied from these runs:
``layout.txt`` (the flow's own figures), ``signoff.txt`` (every check and the
failed items), ``own_checks.txt`` (the project's checks) and
``runs/xbar_final.png`` (the routed top).

Figures
-------

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
Synthesized cells                           1,472
Cells after routing                         15,681 (42.7% LVT, 55.9% RVT, 1.4% SLVT)
Die, utilization with partitions and macros  500.6 x 204.4 um, 77.2%
Widest channel                              11.04 um
Router violations, DRC markers, LVS         15,101 (flow) / 15,578 (sign-off), 1,181, 596 shorts
Setup at SS, through the views              -202 ps on the lock requests (27 endpoints)
Transmit windows at SS, through the views   -21 ps setup, -33 ps hold
Core insertion from the top pin, flat, SS   411 to 651 ps; the partitions' registers 452 to 548 ps
Core skew, flat                             240 ps at SS, 151 ps at FF
Transmit lane pins against their bounds     within 45 ps of 60, all 32 pins
Receive capture spread, flat                at most 1.5 ps; all 32 receive lanes meet
Transmit windows, flat, SS                  setup -4.5 to +1.3 ps, hold -9 to -16 ps
Static IR drop                              17.1% (VDD), 15.2% (VSS) at 468 mW; 18.3% and
                                            16.0% at 549 mW once the partition's run counts
Scan chains                                 all 36 shift, the longest in 1,802 cycles
Bench, mutants, coverage                    99.8% egress; 28 of 30 and 20 of 20; 98.9% and 99.1%
==========================================  ==================================================

How the layout got there
------------------------

The trunk was built as the specification's clock section draws it, and the
tree stage balanced it on placement estimates: the eight partitions' core_clk
pins within 1 ps of each other, and their transmit pins 189 ps behind them
against the partition's 195 ps. Four routing trials on the working tree came
before this run. Two ended in a router run that did not close, and two were
stopped in detailed routing once their repairs showed the cause:

- The first repaired slew and load again on the global routes. That added
  26,645 buffers to 16,590 nets, including the trunks, and the router ended
  with 10,580 violations on 36,892 cells. Flat timing showed the trunk's
  repair buffers as 357 ps of skew. Routing now leaves that repair out, and
  the trunk nets are kept from any repair.
- The tester clock reached the top's registers well ahead of the partitions'
  at FF, and shift hold repair put over 5,000 cells on the partitions' lane
  inputs.
  The test path into the core multiplexer now gets a delay line sized on the
  global routes at the fast corner, and the ring multiplexer one of its own,
  after 845 endpoints between the two domains missed hold in shift by up to
  253 ps.
- A trial that relaxed the shift output hold of the transmit lanes by a
  negative minimum delay made their hold harder instead, and was taken back.
- The shift repair still put hold cells on the transmit lane nets, which cost
  the functional windows up to 150 ps. The lane nets are now kept out of it,
  and the repair adds 1,378 cells.

==========================  ==========  =============  ==========
Trial                       Cells       Router         Worst setup
                                        violations     at SS
==========================  ==========  =============  ==========
Repair on global routes     36,892      10,580         -389 ps
Lane nets in shift repair   19,435      16,336         -193 ps
This run                    15,681      15,101         -207 ps
==========================  ==========  =============  ==========

The first global route ends with no overflow and 21.5% of the tracks used,
but after the timing repairs on it the incremental route leaves an overflow of
20,955, which it reroutes with the nets around the congestion, and 11% of the
die then asks for more than detailed routing can fill. The router's
violations sit over the crosspoint columns of the two middle
columns, where the write buses drop to the macros' pins on their west edges
and the spine holds the repeaters and the lock arbiter.

What failed and why
-------------------

- The lock request paths cross up to half the die and the arbiter's logic in
  the 550 ps that the partition's output budget leaves the top, and miss by up
  to 202 ps.
- The transmit windows, read through the partition's views, carry no
  common-path credit below the ``core_clk_tx`` pins, and miss by 21 to 33 ps.
  Flat timing credits that path and still misses hold by 9 to 16 ps at SS,
  because the top's port buffers on the data and the forwarded clock add
  their own derates and wires.
- The IR drop of 17% comes from 468 mW drawn through 24 bumps of each supply
  into a grid that is not yet sized for the crosspoint columns. The power
  leaves out the partitions here, because no passing or open run of the
  partition had judged its GDS, which was streamed again after its run.
- 14 pins exceed the slew limit: input port buffers that placement left beside
  their partitions far from the pins, and the ring multiplexer's select
  inverter, which stayed behind when the tree stage moved the gate.
- Flat insertion reaches 651 ps at a few top registers, and the macros take
  the clock about 60 ps ahead of the partitions' registers, so the skew over
  the plane is 240 ps.
- The levels check finds no passing run of the partition on this GDS.

Not checked
-----------

The power figure and every path into the crosspoint macros rest on the
abstract, typical-only macro model and are estimates. The router's violations
were not read one by one.

Judged again
------------

``make signoff`` later ran both sign-offs and every own check as one command
on the same layouts. The top's verdict was ``SIGNOFF FAIL`` on the record
alone: with the partition's open run now counting, the power came to 549 mW
against 468 mW recorded. The figure was renewed with ``signoff run
signoff/xbar.toml --only power --record``, and every other failed item was
open on its pending row, the IR drop at 18.3% (VDD) and 16.0% (VSS). A full
run after the renewal was not made. The own checks gave the figures above
again.

