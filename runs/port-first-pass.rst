Port partition, first full sign-off
===================================

This run took the port partition (``xbar_port``) from its placed database
through the clock trees, routing and GDS, wrote its timing views for the top,
and ran the whole sign-off once on the result. It ended in ``SIGNOFF FAIL``
with 22 checks passed. One timing item of the layout failed by 0.9 ps. The
other failures are a gate-level simulation that fails on the synthesized
netlist as well, two entries that the sign-off configuration still lacks, and
the missing run record. Each stands in ``signoff/pending``.

What was run
------------

All commands run from the repository's root, and build into ``build/port``::

    make layout-port
    signoff run signoff/port.toml
    signoff run signoff/xbar.toml --early build/xbar/synth/fragaria_xbar.v

The first runs the flow from synthesis to the views and keeps each stage's log
in ``build/port/log``. The second is the full sign-off, which took 25 min 43 s
and wrote ``build/signoff/port/report.json``. The third is the top's early run
against the new views.

The excerpts in ``runs/port-first-pass/`` are copied from these runs:
``layout.txt`` (the flow's own figures), ``signoff.txt`` (the failed items and
the figures), ``tx_window_ss.txt`` (the failing path), ``top_early.txt`` (the
top's early run) and ``partition.png`` (the routed partition).

Figures
-------

Timing is from the sign-off run, with extracted parasitics and 5% OCV, unless
the table says otherwise.

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Synthesized cells                      19,580
Cells after routing                    25,573 (Vt: 2.9% LVT, 94.2% RVT, 3.0% SLVT)
Cell area, utilization                 4,637 um2 of 6,928 um2 core, 67%
Global route overflow                  0 (19.4% of the M2 to M5 tracks used)
Router violations, antenna             0, 0
DRC, LVS                               Pass (36 of 91 windows), pass
Worst setup slack                      +0.3 ps (transmit lane 2 at SS)
Worst hold slack                       -0.9 ps (transmit lane 2 at SS)
Setup TNS, hold TNS                    0, -1.5 ps
Static IR drop                         0.62% (VDD), 0.53% (VSS)
Power at TT, workload                  10.3 mW
Core clock insertion at SS             194 to 276 ps, 240 ps mean (flow's extraction)
Receive lane capture spread at SS      0.4 to 0.6 ps (after the tree, estimated)
=====================================  ============================================

The transmit window per lane, as slack against 40 ps either side of the
forwarded clock's falling edge, from the flow's own extraction:

====  ==========  =========  ==========  =========
Lane  SS setup    SS hold    FF setup    FF hold
====  ==========  =========  ==========  =========
0     +1.5 ps     +0.5 ps    +4.5 ps     +12.1 ps
1     +0.4 ps     +0.9 ps    +4.3 ps     +11.8 ps
2     +0.4 ps     -1.4 ps    +3.5 ps     +10.8 ps
3     +1.7 ps     -0.1 ps    +4.7 ps     +12.4 ps
====  ==========  =========  ==========  =========

What failed and why
-------------------

``slack:output_hold/func/SS`` fails by 0.9 ps on ``tx_data[32]``. The window
is 80 ps wide, and 40 ps of it goes to uncertainty. The data and the forwarded
clock share their path up to the lane's clock buffer, but beyond it each runs
through a flop, one gate and a port buffer, about 100 ps at SS, and the 5%
derates on both take most of what is left. The forwarded clock's flop also
drives three pins against the data flop's two. Every lane cell is already
SLVT, so what remains is a trim bit by bit. ``tx_data[32]`` has 5.9 ps of
setup slack beside its 1.4 ps hold miss (the flow's own extraction), and an
LVT inverter on that bit alone moved it about 2 ps later in a session that
timed the slow corner only. The same trim decided on global routes, in a
session with both corners, picked the wrong bits and broke setup by 1.3 ps,
so it was left out of the flow. It must be decided on extracted wires with
one corner loaded.

``gatesim`` fails ``test=errors`` from random start ``seed3`` on the
synthesized and the routed netlist alike: egress 4 misses segment 0 of packet
2 from input 3 at 1540 ns, just after port 7's lane clocks start. The RTL run
passes. The layout is not the cause, and the RTL and the bench need a look at
what the lane state holds before its reset synchronizer sees the lane clock.

``structure:latch`` lists the 14 scan lockup latches, which need an
``[[allow]]`` entry with ``what = "latch"``. ``crossings:unlisted/func`` wants
``[[crossing]]`` entries for the lane FIFO and ring handshake synchronizers,
the reset synchronizers and the transmit pipeline from ``core_clk`` into
``core_clk_tx_<l>``. The run wrote drafts of them to
``build/signoff/port/crossings/unlisted.toml``. ``record`` had no row for the
partition in ``runs/signoff.csv``, because this run was not made with
``--record``.

How the layout got there
------------------------

Four short runs of ``signoff run signoff/port.toml --only slack,electrical``
came before the full one, each on a new layout. The first tree had LVT
buffers, RVT lane cells and a fixed 250 ps source latency at the transmit lane
pins. The left column holds the worst figure that any of these layouts gave.

==================================  ==================  ====================
Item                                Worst seen before   This run
==================================  ==================  ====================
Core insertion at SS, latest        294 ps (estimated)  276 ps (extracted)
Transmit window hold at SS          -30.5 ps            -0.9 ps
Hold at FF, core to lane flops      -180 ps             met
Clock ports without a buffer        11                  0
Hold in shift at FF                 -44.6 ps, 108 ends  met
Removal in shift at SS              -83.0 ps            met
==================================  ==================  ====================

These changes made the difference:

- The clock tree is built of SLVT buffers, since LVT ones left the latest
  insertion 30 to 45 ps over the partition's 250 ps.
- Every transmit lane cell is SLVT, and the forwarded clock's gate is an
  AOI22x1 in place of the AOI22xp33, so that its edge meets the data's.
- The transmit lane pins take the mean insertion of the corner being timed,
  not a fixed 250 ps, because the top's tree follows the partition's own
  insertion at every corner. In the flow, setup is repaired with the slow
  corner's figure and hold with the fast one's.
- The lane flops are kept from repair, so their data inputs get delay cells
  by script, 179 in all.
- Each clock port has its own buffer at the pin.
- Buffers on ``test_clk`` ahead of each clock multiplexer bring every domain's
  mean arrival in shift within 20 ps of the core tree's, and hold is then
  repaired on the shift constraints after the tree and again on the global
  routes. Both steps keep the nets of the transmit lanes untouched, because
  the first try buffered the lane outputs and broke the window by 50 ps.

The top's early run
-------------------

The views now carry both modes: ``test_clk`` is a clock beside the functional
ones, ``test_mode`` and ``scan_en`` are free, and each lane's outputs relate to
their own ``core_clk_tx[l]`` pin. Against them the top's early run no longer
fails ``constrained:endpoints/shift``, so that pending row can go.
``constrained:clock/shift`` still fails on 48 pins, because in shift the top
feeds each partition's ``core_clk``, ``core_clk_tx`` and ``ring_clk`` pins
from its own functional clock ports, which carry no clock in that mode.

Not checked
-----------

The receive lane spread was measured after the tree on estimated wires, not
after routing. The core insertion was read from the flow's own extraction; the
sign-off run checks the port registers' skew (all within 12 ps of their mean)
but not the insertion budget. Flat timing of the partition inside the top was
not run. The scan chains were not simulated.

Next
----

#. Trim the transmit window of lane 2 at SS, and recheck it with
   ``--only slack``.
#. Add the ``[[allow]]`` and ``[[crossing]]`` entries, and find the cause of
   the gate-level failure from ``seed3``.
#. Run the full sign-off again with ``--record``.
