Release 1.1
===========

``make signoff THREADS=8`` on a clean checkout of commit 0fb84f6 with
``build/`` empty: both levels from the RTL to GDS, the whole sign-off of each,
and every own check. It took 135 minutes. The partition ended in
``SIGNOFF PASS`` (28 checks passed), and the top in ``SIGNOFF OPEN`` (27
passed; slack, electrical and ir open, each on a ``tool:`` row of
``signoff/pending``). Both sign-offs passed their record check, so every
recorded figure equals that of runs closure-clean (partition) and
xbar-fifth-pass (top). ``make signoff`` ended with "1 targets failed":
``make boundary-check``, a listed miss. Every other own check passed.

Then, on the same build and commit:

- ``signoff run signoff/port.toml --release`` ended in ``SIGNOFF PASS`` (28 checks passed), so the partition meets the
  release bars, and
  ``signoff run signoff/xbar.toml --release`` in ``SIGNOFF FAIL`` (27 passed; ir, slack and electrical
  failed), since the release admits no open item; both ran
  with ``--out`` folders of their own, so that the runs of ``make signoff``
  stayed in place for the own checks.
- ``make view-check`` compared the partition's views with flat timing of
  the plane (below).
- ``make handoff`` wrote the hand-off files at the commit tagged ``v1.1``,
  whose ``MANIFEST.rst`` names that commit.

``runs/release-1.1/`` holds the targets with both verdicts
(``make_signoff.txt``), every check of both sign-offs (``signoff.txt``), the
own checks' lines (``own_checks.txt``), the release runs' verdicts
(``release.txt``), the boundary tables (``boundary.rst``), the scan inputs
(``scan_inputs.rst``) and the views against flat timing
(``view_check.rst``). ``doc/lane_table.rst`` and the pin table in
``doc/integration.rst`` were written from this run, and
``runs/xbar_final.png`` is its routed top.

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Sign-off, ``port``                     SIGNOFF PASS, 28 checks; with ``--release``
                                       the same
Sign-off, ``xbar``                     SIGNOFF OPEN, 27 checks passed; slack
                                       (transmit windows through the views: -9.0 ps
                                       setup, -8.2 ps hold at SS, -2.9 ps setup at
                                       TT), electrical (port buffers) and ir
                                       (2.98% and 2.93% at the partitions' load
                                       nodes) open on ``tool:`` rows; with
                                       ``--release`` these three fail
Flat timing, partition                 all four sessions pass (func SS setup
                                       +4.1 ps, hold +5.2 ps; shift SS hold +7.0 ps,
                                       now at a register behind a clock gate;
                                       shift FF hold +5.7 ps)
Flat timing, top                       all four sessions pass (transmit windows
                                       +4.0 ps setup, +5.1 ps hold at SS; shift FF
                                       hold +7.2 ps)
Scan inputs, top                       worst shift hold at FF +12.7 ps flat and
                                       +12.5 ps through the view (``u_port0``);
                                       the view reads 0.2 to 1.8 ps less than flat
                                       at every partition and corner
Clock report, both levels              pass: flat core insertion 487 to 544 ps at
                                       SS, 315 to 376 ps at FF, skew 56.3 and
                                       60.9 ps; the partition alone 21.7 and 13.9 ps
Lane tables                            8 of 8 lanes in the partition, 64 of 64 in
                                       the plane
Layout figures                         pass at both levels (SLVT 2.1% of the
                                       plane; utilization 57.6% at the floorplan;
                                       widest channel 11.00 um)
IR drop at the partitions' pins        1.40% (VDD) and 1.38% (VSS), against 2%;
                                       2.14% and 2.02% with the partition's own
                                       drop, against 3%
IR stand-in                            1.90% on VDD, 1.97% on VSS at the top's own
                                       cells and macros
Boundary check                         FAIL, listed: 39 of 47 classes above the
                                       partition's assumption (``boundary.rst``)
Scan shift, reset, grant latency       pass: 4 and 36 chains; 4 reset runs; first
                                       word 6 cycles after the grant
Shift proof of the receive inputs      pass at SS and FF
Tests of the own checks                every failing case failed as it must
=====================================  ============================================

Views against flat timing
-------------------------

``make view-check`` ran on this run's build after ``make signoff`` (its
flat session at SS in the functional mode once more, since the script
changed under the first), with the scripts of commit aaf863b, which
``make signoff`` now runs as well. It compared 31,200 figures at SS and FF
and failed: 2,193 differ from flat timing by more than 3 ps beyond the
common-path credit, the top's own arrivals and the derates.

=====  =======  ==========================================  ================================  ===========
Class  Figures  Largest difference                          Cause                             Unexplained
=====  =======  ==========================================  ================================  ===========
core   25,568   -28.2 ps, ``u_port4/cm_in_valid[4]`` setup  common-path credit (54.4 ps flat  1,954; up to
                at SS                                       against 32.9 ps)                  +9.0 ps at
                                                                                              ``xw_data``
                                                                                              arrivals
lane   4,608    -13.5 ps, ``u_port5/tx_data[16]`` hold at   common-path credit (67.9 ps flat  0
                SS                                          against 56.2 ps)
scan   288      +8.9 ps, ``u_port3/scan_out[1]`` arrival    suspected fault of the views      54
                at SS
ring   736      -32.8 ps, ``u_port4/ring_in_data[2]`` setup suspected fault of the views      185
                at SS
=====  =======  ==========================================  ================================  ===========

The transmit lanes are explained whole by the credit. The check arcs at the
inputs now agree with flat timing. The hold arcs at ``xr_data`` and the
scan inputs agree within 1.7 ps at FF. Through the views, the outputs
arrive at the top's loads 3 to 9 ps later at SS than flat, their early
arrivals too, so the top reads up to about 6 ps more hold margin there than
flat timing does. The ring inputs read up to 33 ps more pessimistic in
setup. Neither cause was found, so ``flow/port/views.tcl`` was not changed
for them, and the row ``view_check`` lists them. While building the check,
the flat session was seen to lose the partition side's coupling
capacitance of every net that crosses a partition's boundary (4.0 fF of
16.8 fF on ``u_port3/xw_data[19]``) when the partition's SPEF is read with
``read_spef -path``. The check's flat session grounds it, but
``scripts/flat_timing.tcl`` still reads it so, which is listed as a weakness
of flat timing.

What was not run
----------------

The plane's own timing model has not been compared with flat timing, and
no file of the hand-off has been read into a chip's flow. The boundary
check's fix, the partition's budgets written as driving cells with input
loads or the top driving each pin as the partition assumes, was not tried.
TT was not read by the boundary check or the scan input report.
