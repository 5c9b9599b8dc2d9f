port-place-1: first placement of the partition
==============================================

Commit 79c3ef9, ``make place-port``, reports in ``build/port/reports/``.

The first full-size partition synthesized to 18,694 cells with 6,649
registers at 16 egress FIFO entries (17,918 at 8 and 19,504 at 24), and
placed at 61% utilization in a 117.7 x 58.9 um outline with 6,635 scan flops
on four chains and 14 lockup latches. No cell is SLVT.

==============================  ==========================
Path group                      Worst slack at SS (ps)
==============================  ==========================
``core_clk``                    +19.4
Receive lanes                   +211
Crossing bounds                 +97
Transmit window, setup          -96.8 to -120.4
Transmit window, hold (FF)      +50.5 to +57.5
==============================  ==========================

The worst core paths were in the receive accounting (the sent-count gap
compare feeding the free-word adders, about 20 levels) and in the ring node's
32-bit counters (a ripple of about 20 gates). Both were cut by registering a
stage, in commit 626eb05.

The transmit window missed by about 100 ps because the data path has the scan
flop's clock-to-output, an inverter and the port buffer, while the forwarded
clock went through a single inverter. The forwarded clock was rebuilt from
flops of the data flops' kind (run port-place-txclk).

The 24-entry egress FIFO was chosen from the three synthesis counts, as the
depth that brings the partition nearest its planned 22,000 cells.
