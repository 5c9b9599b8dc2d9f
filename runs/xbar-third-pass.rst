Top, third full sign-off
========================

This run rebuilt the top on the partition of run port-fourth-pass, with the
flow of commit 9d37685 and the shift constraints of commit 8661498, and ran
the whole sign-off with ``--record``. It ended in ``SIGNOFF FAIL`` with 25
checks passed: ``ir`` failed, and ``slack``, ``electrical`` and ``levels``
are open on their pending rows. The drop check's failure is on the eight
nodes where it loads the partitions, and its row was added after this run
started (``xbar:ir:drop/*``, a ``tool:`` row).

What was run
------------

::

    make layout-xbar THREADS=8
    signoff run signoff/xbar.toml --record
    make flat-timing clock-report lane-table layout-figures ir-standin
    make scan-shift-xbar reset-x grant-latency

The layout's stages were run with the shift constraints before commit
8661498, which changed only their comments. ``runs/xbar-third-pass/`` holds
the flow's lines (``layout.txt``), every check of sign-off with its failed
and open items (``signoff.txt``) and the project's own checks
(``own_checks.txt``). ``runs/xbar_final.png`` now shows the layout of run
release-1.0, which differs from this one only in the transmit lane lines and
the repairs.

Figures
-------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Synthesized cells, top                 1,734
Cells after routing, top               13,407 (1.4% SLVT; 1.9% over the plane)
Die                                    103,664 um2 (goal 106,000)
Router violations, DRC, LVS            0, pass, pass
Setup and hold, all corners            met but for the transmit windows through
                                       the views (-12.8 ps setup, -16.8 ps hold
                                       at SS); shift met at every corner
Slew, load, fan-out                    met
Static IR drop                         2.91% on VDD, 2.86% on VSS at the partitions'
                                       load nodes; 1.88% and 1.98% at the top's
                                       own cells and macros (``make ir-standin``)
Power, workload at TT                  231.2 mW, with each partition at the
                                       10.24 mW of its own run and each macro at
                                       1.5 mW over its Liberty figure
Core insertion, flat                   461 to 521 ps at SS, 294 to 364 ps at FF
                                       (limit 595)
Core skew, flat                        60.5 ps at SS, 70.7 ps at FF (limit 100;
                                       124.5 and 128.3 ps in xbar-second-pass)
Transmit lanes, flat                   48 of 64 lanes met; lanes 0 and 1 of every
                                       port miss hold at SS by 1.0 and 3.0 ps
Receive lanes, flat                    capture spread at most 1.1 ps
Scan shift, reset, grant latency       pass (36 chains; 4 reset runs; 6 cycles)
Mutants caught                         27 of 30, 20 of 20 in control logic
Gate-level runs                        24 of 24 pass
=====================================  ============================================

What the changes did
--------------------

The changes and the trials that led to them are in run xbar-clock-trials.
In short, the trunks route on M6 and M7 and the columns take the clock
within 10 ps of each other, the delay lines are SLVT and sized on the mean
of the corners, the tester clock's lines are sized at the tree stage with the
top's flops 25 ps ahead of the partitions in shift, the receive lane inputs
are false in shift, and nets over 220 ps of slew on the global routes are
repaired alone. Slew, FF hold, hold in shift and the crossings' scan chain
entry, which failed in run xbar-second-pass, pass.

Failures and open items
-----------------------

- ``ir``: the drop check now counts each partition with the power of its own
  run, which the earlier sign-off left out, so the plane draws 231 mW rather
  than 149 mW. It loads each partition's 14.6 mA at one node, the centre of
  the partition's middle M5 supply stripe, and reads 2.84 to 2.91% there.
  Every other node in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` lies
  within 2%. The partition takes its current over 11 stripes and their
  crossings with the top's M6 straps, so the row is a ``tool:`` row, with
  ``make ir-standin`` standing in for the top's cells and macros. The drop at
  the partitions' own pins is judged by no check.
- ``slack``: the transmit windows through the partition's views (the
  arithmetic is in ``signoff/pending``).
- ``electrical``: the port buffer check on the lane pins, a ``tool:`` row,
  tried again in this run with the same result.
- ``levels``: the partition's run is open on its transmit windows.

The clock report failed at SS on the 32 transmit lane pins, which arrive 67
to 79 ps before ``core_clk`` plus the partition's flat insertion of 226.5 ps,
beyond the partition's 60 ps bound. That check took the mean late arrival of
the partition's flops, not the insertion that the partition's constraints
take (198.6 ps at SS). Judged against the partition's own bounds since commit
809c574, the pins still come 5 to 8 ps before the early bound at SS, which
the next layouts mend (run xbar-clock-trials). Flat timing of the paths from
the core pipeline to the lane flops passes, and at FF every pin is within its
bound. Flat timing also reads -1.1 ps of shift
hold at FF from ``scan_in[5]`` into ``u_port1``, where the top through the
views passes.
