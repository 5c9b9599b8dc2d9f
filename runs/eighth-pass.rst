Eighth pass: the receiver's held side words at every beat
=========================================================

Both levels were built from the RTL with ``THREADS=8`` in a new build folder,
from a clean clone of the repository, and signed off with ``--record``. The
layout stages of both levels ran at commit 2ea0907, which holds the mended
receiver. Run port-eighth-pass is the partition signed off at commit 8f4acac,
which adds the short_held case to the testbench, and run xbar-eighth-pass is
the top on that partition's views, signed off at commit a728ac5, whose
pending list drops the rows of the clock pin edge. Neither commit changes an
input of the layout, so no stage ran again. The two runs are still not one
uninterrupted ``make signoff``, and neither ``--release`` run was made.

Cause and fix
-------------

The receiver holds the side word of a trailer or IDLE beat and judges it with
the next beat. Only headers, payload beats and IDLE beats took a held word.
A header with ``len`` below 2 in the next beat takes the link down, which
cleared the held word, so a gap that it showed raised no ``fm_error`` cycle.
INIT and INIT_ACK beats gave no strobe either.

The framer now marks every control beat of a known kind outside a segment
that starts none (``control_valid``). The write logic also takes a held word
in the cycle of ``framing_late``, which is the short header's place in the
stream, after the link has fallen. A held word for the short header's own
destination is skipped, as for any header. Lost framing now raises its
``fm_error`` cycle one cycle later, so that the held word's verdict and the
lost framing each raise a cycle of their own.

The short_held case, joined to the errors run, sends a words-sent gap in a
trailer's side word and then on an IDLE beat, each followed at once by a
header with ``len`` 0 for another output:

=================================  ==================  ==================
Trial                              RTL of 787bee0      RTL of 2ea0907
=================================  ==================  ==================
Gap in a trailer's side word       1 ``fm_error``      2 ``fm_error``
                                   cycle (expected 2)  cycles
Gap in an IDLE beat's side word    1 cycle             2 cycles
Seeds 1 to 3, Verilator and the    fail                pass (seeds 1 to 4
simulator                                              in Verilator, 1 and
                                                       2 in the simulator)
=================================  ==================  ==================

On the old RTL, the run fails with ``short_held: a words-sent gap for output
2 in the side word of a trailer and a header with len 0 in the next beat
raised fm_error in 1 cycles on port 4, expected 2``.

Layout
------

No stage script changed. The partition met its windows in the ECO stage with
+3.4 ps of setup and +4.1 ps of hold at SS. The top's ECO swapped 17 cells to
a faster Vt on the path into ``u_port3/dq_in_words[24]``, which the routed
top had left 80.3 ps short on sign-off's extraction, and buffered 46 and
then 1 partition pin in two rounds. The ECO stage's own check, on the
router's extraction, then read -10.6 ps of setup at SS at the lock arbiter's
``deny[3]``, away from the transmit windows. Sign-off's extraction meets
every endpoint but the transmit lane outputs (``setup/func/SS`` +3.5 ps), and
flat timing meets every path with +4.1 ps.

The edge at ``u_port4``'s ``core_clk_tx[1]``, a listed miss of run
xbar-seventh-pass, meets its limit in this layout. The nearest clock pin is
now ``u_port6``'s ``core_clk_tx[1]``, with a 14.9 ps edge at FF against
15.1 ps, so the two pending rows of that edge and the ``boundary_check`` row
are gone.

Sign-off
--------

``runs/eighth-pass/signoff.txt`` has every check line of both runs.

=====================================  ==================  ==================
Figure                                 xbar-seventh-pass   xbar-eighth-pass
                                       and port-seventh    and port-eighth
=====================================  ==================  ==================
``port`` verdict                       SIGNOFF PASS        SIGNOFF PASS
``port`` setup, hold at SS             +2.9, +3.7 ps       +3.2, +4.2 ps
``port`` hold at FF, shift at FF       +7.2, +6.4 ps       +5.7, +5.7 ps
``xbar`` verdict                       SIGNOFF OPEN        SIGNOFF OPEN
``xbar`` transmit outputs at SS        -9.2 setup, -8.6    -8.8 setup, -8.0
(``tool:`` rows)                       hold                hold
``xbar`` transmit outputs at TT        -2.8 ps, 256 miss   -2.7 ps, 392 miss
``xbar`` other endpoints, setup SS     +54.6 ps            +3.5 ps
``xbar`` hold at FF                    +4.9 ps             +4.1 ps
Edge at a partition clock pin, FF      16.6 ps (15.1)      14.9 ps (15.1)
Sign-off drop at the load nodes        3.06%, 3.01%        3.05%, 3.00%
Mutants, partition                     26 of 30, 19 of 20  27 of 30, 19 of 20
Mutants, plane                         27 of 30, 20 of 20  27 of 30, 20 of 20
Coverage, partition                    98.9%, 99.1%        98.9%, 99.1%
Coverage, plane                        99.0%, 99.1%        99.0%, 99.1%
Power, workload at TT (estimates)      235.2, 10.80 mW     235.5, 10.75 mW
Cells, partition synthesized, routed   19,914, 23,651      19,925, 23,401
Cells, top synthesized, routed         1,743, 15,189       1,739, 15,473
=====================================  ==================  ==================

The top is open on its ``tool:`` rows only: the transmit windows through the
views, the lane port buffers and the drop at the partitions' load nodes. In
each slack item every failing path of sign-off's report is a transmit lane
output. The partition's views are written in one session a corner, from
constraints without port drivers, as before. The partition's draw 20 is now
another mutant, which the abort_race run catches.

Own checks
----------

``runs/eighth-pass/own_checks.txt`` has the lines of every target. Two
targets failed, each a listed miss in ``signoff/pending``.

=====================================  ============================================
Check                                  Result
=====================================  ============================================
Scan shift, both levels                pass: 4 and 36 chains; the broken netlists
                                       fail as they must
Reset simulation                       pass; the four broken copies fail
Grant latency, lock probe              pass (8 and 5 runs)
Flat timing, partition                 all four sessions pass: func SS +3.3 ps
                                       setup, +4.3 ps hold; FF +7.5 and +5.7 ps;
                                       shift FF hold +5.7 ps
Flat timing, top                       all four sessions pass: transmit windows
                                       +4.1 ps setup, +4.3 ps hold at SS; FF +7.8
                                       and +3.3 ps; shift FF hold +5.7 ps
Clock report                           pass: insertion 495 to 561 ps at SS, 338 to
                                       385 ps at FF, skew 65.4 and 46.7 ps; capture
                                       spread at most 1.1 ps; the transmit clock
                                       pins inside their latency bounds
Lane tables                            8 of 8 lanes in the partition, 64 of 64 in
                                       the plane
Layout figures                         pass: SLVT 2.2%, 1.6% and 2.1% of the
                                       partition, top and plane; utilization
                                       57.8% at the floorplan; widest channel
                                       11.00 um
Shift proof, scan inputs               pass; worst flat hold at a scan input
                                       +22.9 ps (``u_port4/scan_in[0]``, FF)
IR drop at the partitions' pins        pass: 1.42% (VDD) and 1.40% (VSS) against
                                       2%; 2.27% and 1.99% with the partition's own
IR stand-in                            FAIL (listed): 2.56% (VDD) and 2.27% (VSS)
                                       at the transmit clock buffers at the band
                                       ends of ``u_port5`` and ``u_port4``
Boundary check                         pass: 47 of 47 classes inside their budgets
                                       (``boundary.rst``)
View check                             FAIL (listed): 31,089 of 31,188 figures
                                       agree, 24 within the listed cause, 75
                                       beyond it
Tests of the own checks                every failing case failed as it must
=====================================  ============================================

The view check's 75 figures without a listed cause are the late arrivals at
SS of all 72 ring outputs, of ``u_port0/xw_data[17]`` and of
``u_port5/cm_out_valid[1]``, which read 3.2 to 3.7 ps beyond the 3 ps
tolerance later through the view, and ``u_port0/ring_in_data[2]`` setup at SS,
6.0 ps on the pessimistic side, as in run xbar-seventh-pass. In that run the
ring outputs were within the tolerance. Their cause was not traced, and the
bounds and causes were not widened.

Hand-off, plane views and hold cells
------------------------------------

``make handoff`` wrote both levels' hand-off from these layouts. ``make
plane-view-check`` fails (listed): 5,184 of 30,096 figures differ by more than
3 ps, the transmit lane outputs reading up to 11.5 ps later through the
plane's view at SS, about 10 ps of it from the partitions' views. ``make
hold-cells`` counts 591 hold cells at the top, 286 of which flat timing asks
for (``hold_cells.rst``), against 350 and 171 in run xbar-seventh-pass. The
largest classes are 209 cells between the top's own registers, 202 of them
asked for, and 157 at the crosspoint macros' ``ren_in`` pins, none asked
for.

What was not run
----------------

Neither ``--release`` run was made, and the two runs are not one
uninterrupted ``make signoff`` (see above). No run sends INIT or INIT_ACK to
a link that is up, so a held side word judged at those beats is not seen by
the testbench (``tb/README.rst``, "Limits").
