Partition budgets and the top held to them
==========================================

Both levels laid out again with ``THREADS=8`` in the build folder, not from a
clean checkout. Run port-sixth-pass is the partition on its per-class
budgets (layout of commit e16cdb4, views of commit 20c5794), signed off with
``signoff run signoff/port.toml --record``. Run xbar-sixth-pass is the top of
commit bffbc61 on those views, signed off with ``signoff run
signoff/xbar.toml --record``. Neither ``--release`` run was made.

Cause and fix
-------------

In release 1.1 the partition was signed off with a BUFx4 driver and 10 fF at
every pin, and the routed top brought more at 39 of 47 classes of pin. Each
class now has a budget: a BUFx4 driver with an external load on each input
and a load of 10 to 20 fF on each output (``doc/integration.rst``). The
views give every input its budget edge as ``max_transition`` and every
output its budget load as ``max_capacitance``, so that the top's repair and
its electrical check hold the top to them. The budget edges come from an
open timer session, since the router's timer read 191 ps at SS for a BUFx4
with 60 fF where the open timer, as sign-off, reads 132 ps.

The top drives each partition clock pin from a buffer beside it. Cells in
the middle of the bands beyond the partitions' outer edges read 3.2 to 3.7%
of static drop, since the grid keeps M5 and M6 out of the bands for the lane
wires, so those middles are placement blockages and the middle lanes' clock
pins are driven from the open band ends. Partition data inputs near their
limits on the global routes, and those that sign-off's extraction reads near
their limits after routing, are buffered beside their pins, the latter by
the ECO stage in two rounds (52 and 6 pins). The route stage releases the
crosspoint buses for its setup repair; kept, they left a write data bit
115 to 225 ps short at SS in two trial builds.

The views are now written on sign-off's extraction of the routed partition,
with inputs on one net timed one by one (``tools/timer_hooks.tcl``). On the
router's own extraction the outputs read 6 to 9 ps later through the views
than flat timing. The output load in the constraints was not the cause: a
view written with and without it was the same file.

Trials on the way
-----------------

Each trial ran the top's route stage alone from a copy of its tree database.

- M6 lowered by 70% along the partitions' inner edges, on release 1.1's
  database: the first detailed route went from 447 violations to none in one
  call. On the new views without released crosspoint buses it cost 225 ps of
  setup on a write data bit, from slew repair on the detoured routes; with
  the buses released it kept setup at -8.6 ps (transmit windows only).
- Partition inputs buffered at the route stage above three quarters of their
  limits (122 pins) still left six over their FF limits in extraction, whose
  estimates had stood below the mark. At half of their limits, 1,110 pins
  were buffered, the clock pins among them, and setup fell to -217 ps; clock
  pins are now left out and the ECO stage buffers what extraction reads.
- Lane clock buffers beside their pins in the bands read 3.20% of drop in
  sign-off and 3.70% in the own model; at the band ends with the whole band
  blocked, the west partitions' buffers found no site within 60 um.

Results
-------

=================================  ======================  ======================
Figure                             Release 1.1             This run
=================================  ======================  ======================
Sign-off, ``port``                 PASS, 28 checks         PASS, 27 checks, the
                                                           record written
Sign-off, ``xbar``                 OPEN (tool rows)        FAIL on the electrical
                                                           slew of 3 inputs, else
                                                           open on tool rows
Boundary classes inside budget     8 of 47                 46 of 47
Clock pin edges at the top, SS     99.7 to 155.0 ps        10.4 to 20.8 ps
Partition setup / hold, SS         +4.1 / +5.1 ps          +3.2 / +4.2 ps
Top windows via views, SS          -9.0 / -8.2 ps          -8.6 / -8.0 ps
Flat windows, SS                   +4.0 / +5.1 ps          +4.2 / +4.3 ps
First detailed route               447 violations, second  clean in one call
                                   call
Top ECO                            0 swaps                 58 pin buffers in two
                                                           rounds, 0 swaps
=================================  ======================  ======================

The own checks ran on the same build, each as its make target:

=================================  ============================================
Check                              Result
=================================  ============================================
Flat timing, top                   all four sessions pass: func SS setup
                                   +4.2 ps, hold +4.3 ps (transmit windows);
                                   FF setup +7.8 ps, hold +2.3 ps; shift FF
                                   hold +5.8 ps
Clock report, top                  pass: core insertion 487.6 to 542.5 ps at
                                   SS, 316.7 to 369.0 ps at FF, skew 54.9 and
                                   52.3 ps, capture spread at most 1.2 ps
Lane table                         64 of 64 lanes met (``doc/lane_table.rst``)
Layout figures, top                pass, widest channel 11.00 um
Scan inputs                        worst flat shift hold at FF +6.1 ps
                                   (``u_port0/scan_in[1]``)
Boundary check                     FAIL, 46 of 47 classes inside budget;
                                   its test target passed
View check                         FAIL, 25 of 31,196 figures beyond 3 ps, all
                                   ``ring_in_data`` setup on the pessimistic
                                   side past the listed bounds (up to 45.6 ps
                                   at SS); the outputs agree within 3 ps
Plane view check                   FAIL, 4,846 of 30,096 figures beyond 3 ps
                                   (25,509 on release 1.1's hand-off); lane
                                   outputs up to 10.8 ps later at SS
Hold cells                         577 in 168 chains, 226 asked for by flat
                                   timing; 230 on the macros' read enables,
                                   5 of them asked for
IR at the partitions' pins         pass: 1.43% (VDD), 1.41% (VSS) against 2%;
                                   2.20% and 1.99% with the partition's own
IR stand-in at the top's cells     FAIL: 2.29% (VDD), 2.50% (VSS) at the lane
                                   clock buffers at the west band ends
=================================  ============================================

Flat timing now grounds the partition side's coupling on boundary nets. On
the build of release 1.1, read before and after the change, the open timer
had dropped 10.85 of the 284.74 fF of coupling on a copy's 985 boundary
nets, and no worst figure moved:

=====  ======  =====  =======  ======  =========================================
Mode   Corner  Check  Before   After   Worst endpoint
=====  ======  =====  =======  ======  =========================================
func   SS      setup  +4.0     +4.0    ``tx_data[407]``
func   SS      hold   +5.1     +5.1    ``tx_data[114]``
func   FF      setup  +7.8     +7.8    ``tx_data[366]``
func   FF      hold   +7.2     +7.2    ``u_port4`` egress FIFO scan input
shift  FF      hold   +7.2     +7.2    the same
=====  ======  =====  =======  ======  =========================================

The top's hold cells by class of path on the build of release 1.1 are in
``runs/xbar-sixth-pass/hold_cells_release-1.1.rst``: 284 cells, 185 of which
flat timing asks for, 144 of these on the ring node's holding flops in shift.
The growth from 12,466 to 15,131 cells in release 1.1 was setup rebuffering
of the write buses at placement, not hold cells. The top of this run has
13,860 cells, 577 of them hold cells, of which flat timing asks for 226
(``runs/xbar-sixth-pass/hold_cells.rst``).

``runs/xbar-sixth-pass/`` holds the sign-off verdict lines of both levels
(``signoff.txt``), the boundary tables (``boundary.rst``), the view checks
(``view_check.rst``, ``plane_view_check.rst``), the hold cells of this run and
of release 1.1, and the routed top (``top.png``).

What failed or went unchecked
-----------------------------

- Three ``dq_in_words`` inputs of ``u_port1`` stay over their limit after the
  ECO's second round, up to 73.9 ps against 67.1 ps at FF: sign-off's
  electrical check fails them, and ``make boundary-check`` fails the class.
  A third round was not tried.
- The boundary check's own sessions of the partition read the budget edges
  up to 7 ps above the views' limits, from the same netlist, parasitics and
  constraints. The cause was not traced.
- The lane clock buffers at the west ends of the bands beyond ``u_port0``
  and ``u_port4`` read 2.29% and 2.50% of static drop in sign-off's solution
  (``make ir-standin``), since those band ends have no channel beyond them.
- No clean ``make signoff`` run and no ``--release`` run was made of this
  commit, so release 1.2 is not made.
