Closure run from a clean checkout
=================================

``make signoff THREADS=8`` on a clean checkout of commit 66fc353 with
``build/`` empty: both levels from the RTL to GDS, the whole sign-off of each,
and every own check. It took 95 minutes. The partition ended in ``SIGNOFF
PASS`` (28 checks passed), and the top in ``SIGNOFF OPEN`` (27 passed; slack,
electrical and ir open, each on a ``tool:`` row of ``signoff/pending``). Both
sign-offs passed their record check, and every figure of both sign-off
reports (120 of the partition, 96 of the top, the simulation times aside)
equals that of runs port-fifth-pass and xbar-fourth-pass, whose records give
them in full.

``make signoff`` ended with "0 targets failed", but one own check had
missed: flat timing of the top in shift at FF printed ``FAIL`` (-0.5 ps from
``scan_in[3]`` into ``u_port0``), and its target then still passed, since it
failed only with ``FLAT_STRICT=1``. After this run a miss fails the target by
default (next commit); the check itself is unchanged.

``runs/closure-clean/`` holds the list of targets with both verdicts
(``make_signoff.txt``), every check of both sign-offs with their open items
(``signoff.txt``) and the project's own checks (``own_checks.txt``, without
the ``test-`` targets' failing cases, which all failed as they must).
``doc/lane_table.rst`` and the pin table in ``doc/integration.rst`` were
written from this run, and ``runs/xbar_final.png`` is its routed top; its
partition equals ``runs/port-fifth-pass/partition.png``.

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Sign-off, ``port``                     SIGNOFF PASS, 28 checks
Sign-off, ``xbar``                     SIGNOFF OPEN, 27 checks passed; slack
                                       (transmit windows through the views: -9.0 ps
                                       setup, -8.2 ps hold at SS, -2.9 ps setup at
                                       TT), electrical (port buffers) and ir
                                       (2.98% and 2.93% at the partitions' load
                                       nodes) open on ``tool:`` rows
Flat timing, partition                 all four sessions pass (func SS setup
                                       +4.1 ps, hold +5.2 ps; shift FF hold +7.3 ps)
Flat timing, top                       func SS and FF and shift SS pass (transmit
                                       windows +4.0 ps setup, +5.1 ps hold at SS);
                                       shift FF misses by 0.5 ps
Clock report, both levels              pass: flat core insertion 471 to 526 ps at
                                       SS, 312 to 362 ps at FF, skew 54.7 and
                                       50.3 ps; the partition alone 21.7 and 13.9 ps
Lane tables                            8 of 8 lanes in the partition, 64 of 64 in
                                       the plane
Layout figures                         pass at both levels (SLVT 2.1% of the
                                       plane; utilization 57.6% at the floorplan;
                                       widest channel 11.00 um)
IR stand-in                            1.89% on VDD, 1.98% on VSS at the top's own
                                       cells and macros
Scan shift, reset, grant latency       pass: 4 and 36 chains; 4 reset runs; first
                                       word 6 cycles after the grant
Shift proof of the receive inputs      pass at SS and FF
Tests of the own checks                every failing case failed as it must
=====================================  ============================================
