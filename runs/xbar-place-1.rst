xbar-place-1: first placement of the top
========================================

Commit 84bda4c, ``make place-xbar`` on the partition views of port-place-1,
reports in ``build/xbar/reports/``.

The die is 486.9 x 200.6 um for a 117.2 x 58.6 um partition: four partitions
across the north (R0) and four across the south (MX), each column's eight
crosspoint macros against its partition, 6.3 um west of each macro, 4.7 um
between partitions and a 10 um spine. The widest channel is 11.08 um, under
the 12 um limit. The top's own logic synthesized to 1,549 cells; placement
added 12,869 buffers, about 7,100 of them on the 512 write-data nets that
cross the die.

The row 0 write bus to column 7, the longest path of the plan, closes in one
cycle with repeaters::

    u_port0/xw_data[32] (xbar_port)        160.9  (partition output)
    ... 9 repeaters ...                    634    (wire and repeaters)
    u_xpoint_0_7.u_regfile                 required 920, slack +124.7

So the write buses take no top-level register stage.

==========================  ======================
Path group                  Worst slack at SS (ps)
==========================  ======================
``core_clk``                +50.3
Write buses                 +111.3
Read buses                  +582.6
Receive lanes               +173.7
==========================  ======================

The transmit windows (worst -162.7 ps) were left to the clock tree, because
with ideal clocks the forwarded clock's own delay is not counted. The top's
shift mode could not be judged: the partition views model the functional
mode only (listed in ``signoff/pending`` for the early run).
