Fragaria-XBAR integration
=========================

Fragaria-XBAR is one eight-port plane of a buffered-crossbar switch fabric
element, built in ASAP7 for a 1.0 GHz core clock. The fabric element carries
eight planes. Each plane is one hard block (``fragaria_xbar``) that contains
eight hardened port partitions (``xbar_port``), 64 crosspoint macros
(``fakeregfile_128x64``), the lock arbiter, the top's ring node and the
status registers. This guide tells you how to place, clock, reset, power and
test a plane. The link format, the ring frames and the registers are in the
*Fragaria-XBAR specification*, and every port of both levels is listed in
*Fragaria-XBAR interfaces*.

The plane is not signed off, and the items still open are listed under
`Open items`_. Every measured figure stands once, in `Figures`_ or in the
generated pin table, with the run that made it (``runs/runs.rst``).

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/``, each level
from its final database. ``build/handoff/MANIFEST.rst`` lists every file
with its size and SHA-256, the commit it was made at and the layout stages
that its database came from. A level is made again only when one of those
stages, its constraints or the hand-off scripts changed in content. The
target stops when a level's layout is not current, and never starts the
layout stages itself.

=============  =======================================  =======================================
Kind           Plane (``xbar/``)                        Partition (``port/``)
=============  =======================================  =======================================
Layout         ``fragaria_xbar.gds``, with the          ``xbar_port.gds``
               partitions' layout merged in
Abstract       ``fragaria_xbar.lef``                    ``xbar_port.lef``
Timing model   ``fragaria_xbar_<corner>.lib``           ``xbar_port_<corner>.lib``
Netlist        ``fragaria_xbar.v``                      ``xbar_port.v``
Parasitics     ``fragaria_xbar_<corner>.spef``          ``xbar_port_<corner>.spef``
Constraints    ``xbar.func.sdc``, ``xbar.shift.sdc``,   ``port.func.sdc``, ``port.shift.sdc``,
               ``sdc.tcl``                              ``sdc.tcl``
=============  =======================================  =======================================

The corners are ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V,
25 C) and ``fast`` (FF, 0.77 V, 0 C).

You place and time the plane by its own files. The partition's files are the
abstract and timing views that the plane was built and timed with, and they
serve a flat timing run across the hierarchy: read both netlists and give
each instance ``u_port0`` to ``u_port7`` the partition's SPEF.

Note the following about the files:

- Each timing model was written in a session of its own corner, from the
  extracted layout with propagated clocks. Its delay arcs carry no derate, so
  your OCV applies to them as a whole. Its setup, hold, recovery and removal
  arcs carry the plane's own 5% derates on the clock and data paths behind
  them, since an OCV derate does not scale a check arc. The partition's
  views are written the same way. No driving cell was set at the ports,
  because its delay would go into every arc.
- One timing model serves both modes. ``test_mode``, ``scan_en`` and the scan
  inputs were left free and ``test_clk`` is a clock of its own, so the arcs
  exist on each functional clock and on ``test_clk``. In functional mode hold
  ``test_clk`` constant, as the plane's own functional constraints do, and in
  shift stop ``core_clk``, ``ring_clk`` and the lane clocks.
- The model gives ``tx_clk[n]`` as an output on ``core_clk``. To time the
  transmit windows in your constraints, define each ``tx_clk_<n>`` as a
  generated clock on the plane's ``tx_clk[n]`` pin, as ``xbar.func.sdc``
  does.
- The constraints source ``sdc.tcl`` by the path ``/opt/signoff/sdc.tcl``.
  Point that line at the copy beside them. ``sdc.tcl`` defines
  ``at_mean_arrival``, with which every port budget counts from the mean
  clock arrival at the plane's registers. The partition's constraints set a
  driving cell at every input unless ``port_drivers`` is 0 when they are read.
- The abstract blocks every layer from M1 to M9 over the whole die, so
  nothing of the chip can be routed over the plane. Its supply pins are the
  M9 straps.
- The 64 crosspoint macros are empty cells in the GDS, because the kit's
  ``fakeregfile_128x64`` has an abstract and a typical timing view only.
  Every figure that rests on that model is an estimate.
- The kit's extraction rules hold one model, so the three SPEF files of a
  level carry the same resistance and capacitance.

The files that ``make handoff`` wrote from the layouts of run release-1.1
make up release 1.1, from commit 0fb84f6, and its ``MANIFEST.rst`` names
that commit. Release 1.0 was made from commit 4728052 (run release-1.0).
A clone holds no tags, so the README's release table names each release by
its commit. Both levels route clean, so every SPEF was extracted without
connection faults. Since release 1.1 the hand-off takes both levels' SPEF
from sign-off's extraction and writes the plane's views on it. For runs
port-second-pass and xbar-first-pass the timing models were read into
OpenSTA, which gave no warning, and the netlists were compared with the
``final.v`` that each level's layout flow writes; no later hand-off was
read in this way. ``make view-check`` compares the partition's views, and
``make plane-view-check`` the plane's own views, with flat timing of the
plane. Neither the plane's abstract nor its timing model has been used in a
chip run.

Outline and pins
----------------

The plane is a rectangle with its long edges north and south. Ports 0 to 3
stand along the north edge and ports 4 to 7, mirrored, along the south edge,
and the lane pins of each port lie on the die edge right outside its
partition. The clock, reset, test, ring and status pins sit on the west edge,
within the height of the crosspoint rows, with ``core_clk`` at the spine. The
east edge has no pins. Signal pins are on M4 on the west edge and on M5 on
the north and south edges.

The tables below are generated by ``scripts/pin_table.py`` from the plane's
routed DEF.

.. pin table start

.. Generated by scripts/pin_table.py from build/xbar/final.def of run release-1.1. Do not edit
   by hand; run the script again with --update.

Signal pins of run release-1.1, die 504.522 x 205.470 um.
Positions run along the edge, in um from the die's south-west corner:

==================  ======  =====  =====  =====  ==============
Pins                Dir     Count  Side   Layer  Position
==================  ======  =====  =====  =====  ==============
ring_out_valid      output  1      west   M4     64.0
ring_out_data[7:0]  output  8      west   M4     64.5 to 67.7
scan_out[35:0]      output  36     west   M4     68.2 to 100.4
scan_in[35:0]       input   36     west   M4     68.7 to 100.9
scan_en             input   1      west   M4     101.3
test_mode           input   1      west   M4     101.8
test_clk            input   1      west   M4     102.3
core_clk            input   1      west   M4     102.7
ring_in_valid       input   1      west   M4     103.8
ring_in_data[7:0]   input   8      west   M4     104.9 to 112.4
ring_clk            input   1      west   M4     113.5
ring_rst_n          input   1      west   M4     114.6
fm_enable[7:0]      input   8      west   M4     115.6 to 123.2
fm_link_up[7:0]     output  8      west   M4     124.2 to 131.8
fm_error[7:0]       output  8      west   M4     132.8 to 140.4
core_rst_n          input   1      west   M4     141.5
rx_data[255:0]      input   256    north  M5     2.8 to 484.8
rx_ctl[15:0]        input   16     north  M5     15.7 to 485.6
rx_clk[15:0]        input   16     north  M5     16.5 to 486.4
tx_clk[15:0]        output  16     north  M5     17.3 to 487.2
tx_ctl[15:0]        output  16     north  M5     18.9 to 488.8
tx_data[255:0]      output  256    north  M5     19.7 to 501.7
rx_data[511:256]    input   256    south  M5     2.8 to 484.8
rx_ctl[31:16]       input   16     south  M5     15.7 to 485.6
rx_clk[31:16]       input   16     south  M5     16.5 to 486.4
tx_clk[31:16]       output  16     south  M5     17.3 to 487.2
tx_ctl[31:16]       output  16     south  M5     18.9 to 488.8
tx_data[511:256]    output  256    south  M5     19.7 to 501.7
==================  ======  =====  =====  =====  ==============

Lane pins by port, run release-1.1:

====  ========  =====  ==============
Port  Lanes     Side   Position
====  ========  =====  ==============
0     0 to 3    north  2.8 to 123.3
1     4 to 7    north  128.9 to 249.4
2     8 to 11   north  255.1 to 375.6
3     12 to 15  north  381.2 to 501.7
4     16 to 19  south  2.8 to 123.3
5     20 to 23  south  128.9 to 249.4
6     24 to 27  south  255.1 to 375.6
7     28 to 31  south  381.2 to 501.7
====  ========  =====  ==============

Supply pins of run release-1.1:

===  ======  =========  ==================  ================
Pin  Use     M9 straps  Layers              Strap width (um)
===  ======  =========  ==================  ================
VDD  power   46         M1, M2, M6, M8, M9  2.00
VSS  ground  47         M1, M2, M6, M8, M9  2.00
===  ======  =========  ==================  ================

.. pin table end

Clocks
------

==============  =========  =========  ===========================================
Clock           Pin        Period     Relation
==============  =========  =========  ===========================================
``core_clk``    west       1.0 ns     Main clock
``rx_clk_<n>``  north,     1.0 ns     Mesochronous to ``core_clk``, from the line
                south                 card
``tx_clk_<n>``  north,     1.0 ns     Forwarded to the line card, ``core_clk``
                south                 inverted
``ring_clk``    west       10 ns      Asynchronous to ``core_clk``
``test_clk``    west       10 ns      Scan shift only
==============  =========  =========  ===========================================

``core_clk`` enters at the middle of the west edge and runs along the spine
to an H-tree, whose four column nodes feed the partitions' clock pins. Delay
lines bring the transmit lane pins of each partition, and the macros and the
top's own registers, to the partitions' total insertion. The plane's limit is
595 ps of insertion from its ``core_clk`` pin to every flop and macro, with
at most 100 ps of skew. Of that, 300 ps are the top's, from the pin to the
partitions' clock pins, and 250 ps lie inside a partition.

When you build the chip's tree, take each plane's ``core_clk`` pin as a sink
with an insertion of its own, which the plane's timing model gives as the
``min_clock_tree_path`` and ``max_clock_tree_path`` of ``core_clk`` at each
corner. Use the measured insertion, not the limit, until the plane meets its
limit. The plane has no path on ``core_clk`` to another plane. Its only ports
on ``core_clk`` are the fabric manager's status ports, so the planes need to
be balanced against each other only as far as the fabric manager's timing to
each of them requires.

The port budgets count from the mean arrival of their clock at the plane's
registers, not from its pin. Every minimum delay is 0.

=====================================  ============  ===========  ============
Ports                                  Clock         Input delay  Output delay
=====================================  ============  ===========  ============
``fm_enable``                          ``core_clk``  450 ps
``fm_link_up``, ``fm_error``           ``core_clk``               400 ps
``ring_in_valid``, ``ring_in_data``    ``ring_clk``  4.5 ns
``ring_out_valid``, ``ring_out_data``  ``ring_clk``               5.0 ns
Every input and output, in shift       ``test_clk``  4.0 ns       4.0 ns
=====================================  ============  ===========  ============

The status budgets therefore assume that the fabric manager's registers take
``core_clk`` together with the plane's registers, later than the plane's pin
by its mean insertion. Any difference comes out of the 450 ps and 400 ps
budgets, or out of the hold margins.

``ring_clk`` and ``test_clk`` reach the partitions and the top's clock
multiplexers over H-trees of the same shape as the core trunk. In shift,
``test_clk`` enters the top's two multiplexers through delay lines of its own,
so that the top's registers take it no earlier than the partitions'
registers.

Lane interfaces
---------------

Each port has four receive and four transmit lanes. Lane ``n = 4p + l`` is
lane ``l`` of port ``p``, and carries 16 data bits (``rx_data[16n+15:16n]``
or ``tx_data[16n+15:16n]``), one control bit (``rx_ctl[n]`` or
``tx_ctl[n]``) and its clock. The windows hold at the plane's pins:

=========================  ===================================================
Interface                  Timing at the pins
=========================  ===================================================
Receive lane               Data and control valid from 300 ps before to 300 ps
                           after the rising edge of ``rx_clk[n]``
Lane skew within a port    Up to two cycles
Transmit lane              Data edges within 40 ps of the falling edge of
                           ``tx_clk[n]``, at both corners, so that the rising
                           edge falls in the middle of each beat
=========================  ===================================================

The chip's wiring between these pins and the line cards' links must keep
each lane's 17 signals matched to its clock. *Lane timing*
(``doc/lane_table.rst``) gives every lane's capture spread, pin skew and
slack from flat timing of the plane.

``tx_clk[n]`` stays high while the core domain is in reset. Its first rising
edge comes at the falling edge of ``core_clk`` that follows the fourth rising
edge after ``core_rst_n`` rises. In shift the lane flops are in the scan
chains, so the transmit lanes and their clocks toggle with the chain data, and
the line cards must ignore them.

Resets and bring-up
-------------------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the plane, so you can release them at any time with
respect to their clocks. Each domain leaves reset at the second edge of its
clock after its reset pin rises.

==============  ==========================  ==============================================
Reset           Domain                      Needs
==============  ==========================  ==============================================
``core_rst_n``  ``core_clk``, and each      ``core_clk`` running, and each lane's own
                receive lane's FIFO         clock for that lane's release
``ring_rst_n``  ``ring_clk``                ``ring_clk`` running
==============  ==========================  ==============================================

The two resets are independent of each other. This order brings a plane up:

#. Hold ``test_mode`` and ``scan_en`` low and ``test_clk`` constant.
#. Start ``core_clk`` and ``ring_clk``, and assert both resets.
#. Release ``ring_rst_n``. The ring node takes nothing until
   ``ring_in_valid`` has been low in a cycle after its release, so a frame
   that starts earlier is lost whole and must be sent again.
#. Release ``core_rst_n``. Until two ring cycles after it rises, writes to
   core registers over the ring are answered ``8'h02`` and must be retried.
   Reads are answered during a core reset as well.
#. Start the receive lane clocks. A lane stays empty until two edges of its
   own clock have passed, and a lane whose clock stops holds its link down
   until the clock runs again and the link is brought up.
#. Set ``fm_enable`` for each port to be used. A change acts three core
   cycles later. A link is down while its port is disabled, and comes up once
   the line card answers the plane's INIT beats with INIT_ACK, which
   ``fm_link_up`` then shows.

A core reset clears every core register, queue, lock and link state, and
takes every link down. It leaves the crosspoint contents, whose pointers make
them empty. A ring reset clears the ring registers and holding registers and
leaves the core registers as they are.

The register ring is a byte-wide daisy chain on ``ring_clk``, from
``ring_in_*`` to ``ring_out_*``. The top's node (node 8) comes first, then
``u_port0`` to ``u_port3`` and ``u_port7`` to ``u_port4``, each adding one
register stage, nine in all. Every frame is seven bytes with ``ring_*_valid``
high, followed by at least one cycle with ``valid`` low. The frames, the status
codes and the registers of each node are given in the specification, section
"Register ring".

Partition boundary
------------------

Each partition is signed off on a budget at every class of pin, and the top
is held to the same budget. An input's budget is the edge that a BUFx4
driver (``BUFx4_ASAP7_75t_L``) gives with an external load on the port,
chosen so that the driver's edge covers what the top delivers with drivers
near the pins. A driving cell speeds up about twice from SS to FF while the
top's long wires do not, so the loads are set at FF. An output's budget is
the largest load that the top hangs on it. The partition's timing views
carry each input's budget edge at their corner as the pin's
``max_transition`` and each output's budget load as its
``max_capacitance``. The top's repair, its ECO and its electrical check
therefore hold the top to the budget, and ``make boundary-check`` compares
every pin of the eight copies with it at SS, TT and FF.

The top drives every clock pin from a buffer of its own beside the pin. The
transmit lane clock pins lie on the partition's outer edge, where the band up
to the die edge is kept free of cells but for 20 um at each end, since its
rails are fed only from the ends, so the middle lanes are driven from the
nearer open end. The top buffers a data input beside its pin where the edge
comes near the budget.

The budget edges are the views' limits, which the open timer measured on the
routed partition (run port-eighth-pass). The top's figures are those of run
xbar-eighth-pass.

=====================================  ========  =====================  ===================
Inputs                                 Load      Budget SS / TT / FF    Top, worst SS / TT
                                                 (ps)                   / FF (ps)
=====================================  ========  =====================  ===================
``rx_clk``, ``rx_data``, ``rx_ctl``    5 fF      22 to 26 / 15 to 18    17.1 / 12.0 / 9.4
                                                 / 12 to 14
``core_clk``, ``core_clk_tx``,         6 fF      28 / 19 / 15           21.0 / 16.3 / 14.9
``ring_clk``, ``test_clk``
``core_rst_n``, ``ring_rst_n``,        30 fF     72 / 51 / 39           33.2 / 27.1 / 24.7
``fm_enable``
``lk_grant``, ``lk_deny``,             40 fF     92 / 65 / 50           73.2 / 48.1 / 39.5
``lk_busy``
``cm_in_valid``, ``dq_in_*``           55 fF     122 / 87 / 67          94.9 / 71.0 / 62.9
``cm_in_info``, ``ring_in_*``,         60 fF     132 / 94 / 73          104.5 / 77.8 / 67.5
``scan_in``
``xr_data``                            75 fF     163 / 117 / 90         152.0 / 104.2 / 85.0
``port_id``                            none      13 / 8 / 6             1.3 (tied)
=====================================  ========  =====================  ===================

=========================================================  ===========  =====================
Outputs                                                    Budget load  Top, worst (fF)
=========================================================  ===========  =====================
``fm_link_up``, ``fm_error``                               10 fF        6.9
``tx_*``, ``ring_out_*``, ``lk_rel_*``, ``xw_en``          12 fF        10.2
``lk_req_*``, ``xr_addr``, ``xw_addr``                     14 fF        11.8
``cm_out_info``, ``dq_out_*``, ``xr_en``, ``xw_data``      16 fF        15.0
``scan_out``                                               18 fF        9.9
``cm_out_valid``                                           20 fF        18.4
=========================================================  ===========  =====================

Every class is inside its budget (``runs/eighth-pass/boundary.rst``). The
nearest is ``core_clk_tx``, whose pin 1 on ``u_port6`` takes a 14.9 ps edge at
FF against the views' 15.1 ps. The budgets cost the partition little: it
meets setup with +3.2 ps and hold with +4.2 ps at SS on its transmit
windows. Note that the router's own
timer gives the same driver and load a slower edge than the open timer (191
against 132 ps at SS for 60 fF), so the views take their limits from the
open timer, which sign-off uses.

Power
-----

The plane has one supply pair, VDD and VSS. Its grid has rails on M1 and M2,
straps on M5 in the channels, straps on M6 and M7 over the whole die, and a
mesh on M8 and M9. The partitions join the top's M6 straps from their M5
supply pins, and the crosspoint macros join the M5 straps from their M4
rails.

The grid is fed from bumps on the M9 straps, in rows 50 um apart, with a bump
on every other VDD strap and VDD and VSS alternating like a checkerboard. The
24 feed points of each supply are listed in ``signoff/xbar.toml`` under
``[power]``. They were placed by ``scripts/bumps.py`` from the routed DEF, and
every IR drop figure of the plane assumes them, so your bump map must feed
exactly these points, or the plane's drop must be analysed again with yours.

The static drop from the bumps to any cell is limited to 3% of the supply.
The top's grid takes 2%, from the bumps to its cells, macros and the
partitions' supply pins, and each partition takes 1% inside, from its pins.
``make ir-pins`` judges the top's share at the partitions' pins with an own
solution of the top's grid, each partition's current spread over its supply
cuts as in its own run. In run release-1.1 it read 1.40% (VDD) and 1.38%
(VSS) there, and 2.14% and 2.02% with the partition's own drop.
Your package and bumps must therefore hold the supply at the bumps, since
nothing of the 3% is left to them. Each crosspoint macro is taken as drawing
1.5 mW, or 96 mW for the 64, since its abstract model gives no power of its
own.

Scan and test
-------------

=========  ===============  ============  ==========================================
Mode       ``test_mode``    ``scan_en``   Clocks
=========  ===============  ============  ==========================================
``func``   0                0             As under `Clocks`_, ``test_clk`` held
``shift``  1                1             Every clock root takes ``test_clk``
                                          through its clock multiplexer, and the
                                          functional clocks are held low
=========  ===============  ============  ==========================================

The plane has 36 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain
``4p + k`` is chain ``k`` of ``u_port<p>``, and chains 32 to 35 are the top's
own. Hold ``core_rst_n`` and ``ring_rst_n`` high during shift, and run
``test_clk`` at 100 MHz at most. Lockup latches join the clock domains
within a chain. Only shift is defined and timed. There is no capture mode,
no scan compression and no pattern set, and the chains were checked by a
shift simulation through every chain, not by test patterns.

Figures
-------

Refresh this table and the pin table after each run. Power and IR figures are
at TT with the testbench's workload, and rest on the crosspoint macro's model.

=====================================  ==================================================  ============================
Figure                                 Value                                               Run
=====================================  ==================================================  ============================
Core insertion from the ``core_clk``   487 to 544 ps at SS (mean 507 ps), 315 to 376 ps    release-1.1
pin, flat                              at FF (mean 354 ps), against 595 ps
Core skew, flat                        56.3 ps at SS, 60.9 ps at FF, against 100 ps        release-1.1
Receive lanes, flat                    capture spread at most 1.4 ps, all 32 lanes meet    release-1.1
Transmit lanes, flat                   all 32 lanes meet at SS and FF, +4.0 ps setup and   release-1.1
                                       +5.1 ps hold at SS at worst
Transmit windows through the views     -9.0 ps setup, -8.2 ps hold at SS                   release-1.1
Shift hold, flat                       +7.2 ps at FF; +12.7 ps at the worst scan input     release-1.1
Power, plane                           233.8 mW, of which 84.0 mW in the eight             release-1.1
                                       partitions (10.49 mW each) and 96 mW that the
                                       limits add for the macros (1.5 mW each)
Supply current                         about 0.33 A at 0.70 V, about 9 mA per bump         derived from the power above
Static IR drop, top                    1.40% on VDD, 1.38% on VSS at the partitions' pins  release-1.1
                                       and 1.90% and 1.97% at the top's own cells and
                                       macros, against 2%; 2.98% at the nodes where
                                       sign-off loads the partitions
Static IR drop, partition              0.73%, against 1%; 2.14% and 2.02% with the top's   release-1.1
                                       drop at its pins, against 3%
Bumps                                  36 of each supply, rows 30 um apart, four feed      release-1.1
                                       points each along the M9 strap under the pad
Router violations, DRC, LVS            0, pass, pass                                       release-1.1
=====================================  ==================================================  ============================

Open items
----------

Each item below is open in ``signoff/pending``, which gives its figure and
cause:

- The transmit windows read through the partition's timing views, by 9.0 ps
  of setup and 8.2 ps of hold at SS, since a view cannot carry the clock path
  that a lane's data and forwarded clock share inside the partition; flat,
  every lane meets
- The port buffer check on the lane pins, which sees the partitions' pins and
  not their own port buffers
- The IR drop check, which loads each partition at the centres of its supply
  stripes; ``make ir-pins`` judges the drop at the partitions' pins and
  ``make ir-standin`` at the top's own cells and macros
- The partition boundary, where the top brings more transition and load than
  the partition's constraints assume (`Partition boundary`_)
- The partition's views against flat timing: outputs reach the top's loads
  3 to 9 ps later through the views at SS than flat, and the ring inputs
  read up to 32.8 ps more pessimistic in setup (``runs/release-1.1.rst``)
