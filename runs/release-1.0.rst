Release 1.0
===========

This run is the release build: ``make signoff THREADS=8`` on a clean checkout
of commit 4728052, with ``build/`` empty, which built both levels from the RTL
to GDS, ran the whole sign-off of each and every own check. It took 65
minutes. Then ``signoff run signoff/NAME.toml --release`` ran once for each
level, each with a folder of its own, and ``make handoff`` wrote the hand-off
files from the same layouts. The commits after 4728052 change only documents
and records.

The design is not signed off: sign-off ended in ``SIGNOFF OPEN`` at both
levels, and the release runs in ``SIGNOFF FAIL``, since the release bars admit
no open item.

What was run
------------

::

    git clone ... && cd ... && ln -s <empty folder> build
    make signoff THREADS=8
    signoff run signoff/port.toml --release --out build/signoff/port_release
    signoff run signoff/xbar.toml --release --out build/signoff/xbar_release
    make handoff THREADS=4
    python3 scripts/lane_table.py --run release-1.0 --output doc/lane_table.rst ...

``runs/release-1.0/`` holds the list of ``make signoff``'s targets with their
verdicts (``make_signoff.txt``), every check of both sign-offs with its open
items (``signoff.txt``), the project's own checks (``own_checks.txt``) and the
release runs' verdicts (``release.txt``). ``runs/xbar_final.png`` showed
this run's routed top until run closure-clean replaced it, and
``runs/port-fourth-pass/partition.png`` is its partition, which equals that
run's. The lane table was written again
from this run's lane figures so that it names the run; its figures are those
that ``make lane-table`` wrote.

Verdicts
--------

=================================  ============================================
Run                                Verdict
=================================  ============================================
Sign-off, ``port``                 ``SIGNOFF OPEN``: 27 passed; open: slack
Sign-off, ``xbar``                 ``SIGNOFF OPEN``: 26 passed; open: ir, slack,
                                   electrical, levels
``make signoff``                   18 of 20 targets passed; the lane table of
                                   each level failed
Release, ``port``                  ``SIGNOFF FAIL``: 27 passed; failed: slack
Release, ``xbar``                  ``SIGNOFF FAIL``: 26 passed; failed: ir, slack,
                                   electrical, levels
``make handoff``                   passed: GDS, LEF, Liberty at SS, TT and FF,
                                   netlist, SPEF at each corner and SDC of both
                                   levels, with a manifest
=================================  ============================================

The partition built in this run equals that of run port-fourth-pass: the
same trims, the same slacks and the same figures. The top was built afresh
from the flow of commit 4728052.

Figures
-------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Cells, partition                       20,049 synthesized, 24,330 routed
Cells, top                             1,734 synthesized, 13,216 routed
Cells, all levels                      162,126 synthesized, 207,856 routed
Die                                    7,447 um2 and 103,664 um2
Router violations, DRC, LVS            0, pass, pass at both levels
Partition timing                       setup +0.9 ps at SS; hold -3.0 ps at SS on
                                       17 transmit pins; shift met
Top timing                             met in both modes at every corner but the
                                       transmit windows through the views
                                       (-12.8 ps setup, -16.8 ps hold at SS)
Flat timing                            transmit lanes 0 and 1 of every port miss
                                       hold at SS by 1.0 and 3.0 ps (48 of 64
                                       lanes met); in shift at FF -1.8 ps from
                                       ``scan_in[20]`` into ``u_port5``
Core clock, flat                       insertion 454 to 540 ps at SS, 289 to
                                       366 ps at FF; skew 86.3 and 77.3 ps
Transmit lane pins                     inside the partition's source latency
                                       bounds at both corners
Receive lanes, flat                    capture spread at most 1.2 ps
Static IR drop                         partition 0.74%; top 1.89% (VDD) and 1.97%
                                       (VSS) at its own cells and macros, 2.91% at
                                       the partitions' load nodes
Power, workload at TT                  10.2 mW a partition, 231.0 mW the plane
Mutants caught                         plane 27 of 30 and 20 of 20; partition 27
                                       of 30 and 19 of 20
Coverage, partition / plane            lines 98.6% / 98.7%, branches 98.9% / 98.9%
Scan shift, reset, grant latency       pass
=====================================  ============================================

Open items
----------

Each is a row of ``signoff/pending`` with its figure and cause.

- The transmit windows miss hold at SS by 3.0 ps in the partition and flat,
  after three attempts, and by 12.8 and 16.8 ps through the partition's views.
- Two checks cannot judge the design as built (``tool:`` rows): the port
  buffer check, which sees the 1,120 lane pins meet the partitions with no
  top buffer, and the drop check, which loads each partition at one node.
  ``make ir-standin`` stands in for the top's own cells and macros.
- Flat timing in shift at FF misses by 1.8 ps at one scan input of a
  partition, which the top reads through the partition's view with margin.
- The top's levels check is open while the partition's sign-off is.
