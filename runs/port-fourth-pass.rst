Port partition, fourth full sign-off
====================================

This run rebuilt the partition on the RTL of commit 68ae854 (a receive lane
still in reset is kept out of the flush) with the flow of commit 3a91247, and
ran the whole sign-off with ``--record`` on the bench of commit 57e3bdd. It
ended in ``SIGNOFF OPEN``: 26 checks passed, and ``slack`` is open on its
pending row by 3.0 ps of hold on the transmit windows at SS. The gate-level
runs and the mutants pass for the first time.

What was run
------------

::

    make layout-port
    signoff run signoff/port.toml --record
    make flat-timing clock-report lane-table layout-figures TIMING_LEVEL=port
    make scan-shift-port shift-quiet-inputs

``runs/port-fourth-pass/`` holds the flow's own lines (``layout.txt``), every
check of sign-off with its open items (``signoff.txt``) and the project's own
checks (``own_checks.txt``), and ``partition.png`` is the routed partition.

Figures
-------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Synthesized cells                      20,049
Cells after routing                    24,330 (1.9% SLVT)
Die, utilization                       7,447 um2 (goal 7,500); 57.6% at the
                                       floorplan
Router violations, DRC, LVS            0, pass, pass
Setup, functional, SS / FF             +0.9 ps / +6.1 ps (transmit lanes)
Hold, functional, SS                   -3.0 ps on 17 pins of transmit lanes 0
                                       and 1 (19.5 ps in all)
Shift hold, SS and FF                  met
Static IR drop, power                  0.74% (limit 1%), 10.2 mW
Core insertion and skew, flat, SS      211 to 238 ps, skew 27.0 ps (share 40 ps)
Core insertion and skew, flat, FF      135 to 152 ps, skew 16.5 ps
Receive lane capture spread            at most 1.2 ps
Line and branch coverage               98.6%, 98.9%
Mutants caught                         27 of 30 (90%), 19 of 20 in control logic
Gate-level runs                        24 of 24 pass
=====================================  ============================================

What the changes did
--------------------

- **Transmit lane clock.** Each lane's flops and forwarded clock hang on one
  buffer behind the lane's clock multiplexer. Its slew at the lane's 23 pins
  was 44 ps in the late analysis and 36 ps in the early one at SS, which
  lengthens every flop's and the clock gate's late delay against its early
  one, and the common path's credit ends at the buffer. An SLVT BUFx12f in
  its place takes each pin's sum of setup and hold slack at SS from 1 to 5 ps
  to 2 to 6 ps (run port-window-trials), and setup now meets.
- **Tester clock of the transmit lanes.** Each lane's ``test_clk`` line now
  stops within 3 ps of its target rather than 10 ps. With the faster lane
  buffer, lane 2's line had stopped 7 ps short, and its outputs missed shift
  hold at FF by 1.7 ps.
- **Bench.** Three directed cases catch the mutants of a control beat taken
  as IDLE, of a newest-descriptor bit and of a pending mask bit, so the
  partition's score rose from 24 to 27 of 30. The gate-level runs pass since
  commits 9b5991d and 68ae854.

What stays open
---------------

The transmit windows miss hold at SS by 3.0 ps in lane 1 and 1.0 ps in lane
0 (``signoff/pending``). Lane 1's pins each have 2 ps between their setup and
hold limits, against 4 ps between its earliest and latest pin, and a Vt twin
of a port buffer or a lane flop moves a pin by 5 to 15 ps, too coarse to
centre them. A trim that tried the lane flop's twins with the port buffer's
found no better choice (run port-window-trials).

Flat timing fails at SS on the same pins, and in shift at FF it reads
-11.9 ps on the transmit outputs where sign-off passes: the router's timer
takes the reference register's arrival differently, as listed in the
flat timing row of ``signoff/pending``. The clock report, the layout figures,
the scan shift through all four chains and the shift proof of the receive
lane inputs pass.
