Runs
====

Each row is one run of the flow or of sign-off. Slacks are at SS (0.63 V,
100 C) with 5% OCV and the locked uncertainties, in ps; hold is at FF. Before
the clock tree the clocks are ideal, and figures that rest on the crosspoint
macro's typical-only model are estimates. A dash means the stage does not
give the figure.

==================  =======  =====  ==========  ==========  ==========  =====  ========  =====  ===========================
Run                 Commit   Level  Stage       WNS         TNS         Hold   Overflow  DRC    Area
==================  =======  =====  ==========  ==========  ==========  =====  ========  =====  ===========================
port-synth-trial    25075ca  port   synthesis   -19 (est.)  -125        --     --        --     18,694 cells, 3,279 um2
port-place-1        79c3ef9  port   placement   +19.4       0           --     --        --     20,398 cells, 61%
xbar-place-1        84bda4c  xbar   placement   +50.3       0           --     --        --     14,433 cells, 487 x 201 um
port-place-txclk    0aca58f  port   placement   -10.9 (tx)  see record  --     --        --     placed, 61%
port-place-2        626eb05  port   placement   +55.8       0           --     --        --     placed, 61%
bench-first         d7dd355  xbar   bench       --          --          --     --        --     egress 99.8%, mutants 29/30
port-first-pass     6d633a3  port   sign-off    +0.3        0           -0.9   0         0      25,573 cells, 4,637 um2, 67%
port-second-pass    367fda7  port   sign-off    -0.7        -0.8        -0.9   0         0      23,740 cells, 4,487 um2, 64%
xbar-first-pass     434c0f0  xbar   sign-off    -202        -1,394      -57    record    1,181  15,681 cells, 501 x 204 um
xbar-route-trial    a1ac076  xbar   routing     -230        --          --     0         0      16,466 cells, 502 x 205 um
port-third-pass     1184324  port   sign-off    +0.05       0           -1.2   0         0      24,053 cells, 4,523 um2, 64%
xbar-second-pass    ee82cb5  xbar   sign-off    -16 (tx)    see record  -114   0         0      14,135 cells, 505 x 205 um
bench-closure       3bc46fd  xbar   bench       --          --          --     --        --     mutants 27/30, 20/20
port-window-trials  3a91247  port   ECO         +0.9 (tx)   see record  -3.0   0         --     24,330 cells
xbar-clock-trials   9d37685  xbar   routing     -12.7 (tx)  see record  met    0         --     13,407 cells
port-fourth-pass    57e3bdd  port   sign-off    +0.9        0           -3.0   0         0      24,330 cells, 4,545 um2
xbar-third-pass     57e3bdd  xbar   sign-off    -12.8 (tx)  see record  -16.8  0         0      13,407 cells, 505 x 205 um
release-1.0         4728052  both   sign-off    -12.8 (tx)  see record  -16.8  0         0      24,330 and 13,216 cells
post-release        f4ad5c6  both   sign-off    -12.8 (tx)  see record  -16.8  0         0      24,330 and 13,212 cells
closure-trials      795f6bd  both   trials      -3.8        see record  --     0         --     see record
port-fifth-pass     ecc69d0  port   sign-off    +4.1        0           +5.1   0         0      24,412 cells, 4,551 um2
xbar-fourth-pass    ecc69d0  xbar   sign-off    -9.0 (tx)   see record  -8.2   0         0      12,466 cells, 505 x 205 um
closure-clean       66fc353  both   sign-off    -9.0 (tx)   see record  -8.2   0         0      24,412 and 12,466 cells
port-budget-trial   e95fa3b  port   sign-off    +3.4        0           +3.3   0         0      4,595 um2 of cells; sdc failed
xbar-fifth-pass     3378000  xbar   sign-off    -9.0 (tx)   see record  -8.2   0         0      15,131 cells, 505 x 205 um
release-1.1         0fb84f6  both   sign-off    -9.0 (tx)   see record  -8.2   0         0      24,412 and 15,131 cells
port-sixth-pass     e16cdb4  port   sign-off    +3.2        0           +5.8   0         0      23,430 cells, 4,465 um2, 64%
xbar-sixth-pass     bffbc61  xbar   sign-off    -8.6 (tx)   see record  -8.0   0         0      13,860 cells, 505 x 205 um
port-seventh-pass   dbfb423  port   sign-off    +2.9        0           +7.2   0         0      23,651 cells, 4,501 um2, 64%
xbar-seventh-pass   07302f0  xbar   sign-off    -9.2 (tx)   see record  -8.6   0         0      15,189 cells, 505 x 205 um
port-eighth-pass    8f4acac  port   sign-off    +3.2        0           +5.7   0         0      23,401 cells, 4,489 um2, 64%
xbar-eighth-pass    a728ac5  xbar   sign-off    -8.8 (tx)   see record  -8.0   0         0      15,473 cells, 505 x 205 um
bench-handover      7a2d1bb  both   bench       --          --          --     --        --     mutants 27/30, 20/20; 27/30, 19/20
==================  =======  =====  ==========  ==========  ==========  =====  ========  =====  ===========================

The routing trial ran on the first pass's netlist; its setup is that of the old
lock request paths and its DRC column is sign-off's on its second layout. The
third partition run's hold miss is on the transmit windows at SS. The top's
second run misses setup only on the transmit windows through the partition's
views, and its hold figure is in shift on the transmit outputs; its other
misses are in its record.
The trials of the transmit windows and of the top's clocks are judged at SS
on sign-off's extraction; their figures are those of the last trial of each,
and the record gives each trial's. The fourth partition run's hold miss is
on the transmit windows at SS. The top's third run misses setup and hold
only on the transmit windows through the partition's views; its IR drop
check fails on the partitions' load nodes (see its record). The release run
built both levels from a clean checkout with ``make signoff``; its slacks are
the top's, with the partition's in its record.
The synthesis trial has no record of its own; its counts and the egress
FIFO depth that they decided are in port-place-1. The WNS and TNS of the
placement rows are those of the ``core_clk`` paths.
The sign-off rows are full sign-offs of the routed levels. The first
partition run's worst
setup and hold are both on transmit lane 2 at SS. Its layout was built before
commit e7cf10b corrected the transmit clocks' name in synthesis and
placement, so the next build differs from it there.
The transmit lane windows are listed apart in each record, because before
the clock tree they measure the forwarded clock's balance, not the logic.
The second partition run's setup miss is transmit lane 2 at SS, and its hold
miss one scan input in shift at FF. The top's setup miss is on the lock
requests into the arbiter, its hold miss on the transmit lanes in shift, and
its DRC figure counts the deck's markers beside 15,578 router violations; the
top reads the partitions through their views, and its flat figures are in its
record.
The closure trials' setup figure is the top's at SS before its ECO, in a
sign-off trial stopped before its DRC. Run port-fifth-pass is the partition's first
sign-off with nothing open. The fourth top run and the clean run miss setup
and hold only on the transmit windows through the partition's views, a
``tool:`` row; flat, those windows meet (see their records).

The budget trial laid the partition out on the top's own transitions and
loads and failed sign-off's constraint check, which wants a driving cell at
every input; its top, laid out on its views, is in the same record. The
fifth top run is the first on views whose check arcs carry the derates; its
partition is that of run closure-clean.

The sixth runs put the partition on budgets of its own at every class of pin
and hold the top to them; both were made in the build folder, not from a
clean checkout, and the top's sign-off failed on the edge of three partition
inputs (``runs/sixth-pass.rst``).

The seventh runs lay out the RTL with its seven mends to the link, the
scheduler and the ring, from a clean clone in a new build folder; the
partition passes sign-off, and the top is open on its ``tool:`` rows and on
the listed edge of one transmit clock pin (``runs/seventh-pass.rst``).

The eighth runs lay out the receiver that judges a held side word at every
beat in alignment, from a clean clone in a new build folder; the partition
passes sign-off, and the top is open on its ``tool:`` rows only
(``runs/eighth-pass.rst``).

The bench-handover runs add the lock handover run to the bench and rerun the
bench, coverage and mutants at both levels, with no new layout
(``runs/bench-handover.rst``).
