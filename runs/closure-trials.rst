Closure trials after the release
================================

These trials decided the changes between commit 2849265 and the next full
sign-off: the flat timing script's timer, the transmit lane flops, the top's
crosspoint enables and the top's setup ECO. Each was judged on the routed
database of its level with ``THREADS=8``. The figures are those the trial
printed; its logs are not kept.

Flat timing's timer (commits e4d9e82, 4e8af94, 069c2ab, db0bc02)
-----------------------------------------------------------------

In run post-release the partition's flat shift hold at FF read -11.9 ps on
``tx_data[32]`` where the partition's sign-off passed. The path report of
the router's timer showed the reference register's clock at 151.7 ps, its
late arrival, in a hold check; the open timer, which sign-off runs, took the
early arrival, 129.4 ps, and read +8.6 ps, as sign-off did. The flat timing
sessions now run in the open timer (``tools/README.rst``), and read their
own libraries and link the top without the router's hierarchy. The open
timer did not end a ``report_checks -from`` on one receive lane input in
five minutes, so the clock report, the lane table and the shift proof stay
in the router's timer, whose figures for them equalled sign-off's.

Transmit lane flops (commit b021c19)
------------------------------------

The two flops that launch a forwarded clock's falling edges carried 1.8 and
2.9 fF, and an SDFHx1's clock-to-output grows by 5.5 ps a fF at SS, so their
paths to ``tx_clk[l]`` lay 10 ps apart and the early and late analyses took
one each. An SDFHx4 grows by 0.8 ps a fF. With SDFHx4 lane flops in fences
of four pins (a fence of two, 1.6 um, is narrower than the flop), the
routed windows at SS after the scripted trim read:

================  ===========  ===========
Figure            SDFHx1       SDFHx4
================  ===========  ===========
Hold at SS        -3.0 ps      +5.0 ps
Setup at SS       +0.9 ps      +4.3 ps
Hold at FF        --           +12.2 ps
Setup at FF       +6.1 ps      +7.9 ps
================  ===========  ===========

The partition's sign-off on it, with ``--record``, passed every check
(27), with setup +4.1 ps and hold +5.1 ps and 10.49 mW; a first run had
failed only on the pending row of the windows, under which nothing failed
any more, and on the recorded power (10.24 mW before, 2.5% off).

Crosspoint enables at the top (commit e84a900)
----------------------------------------------

The top had taken back the setup repair on the global routes, since it put
buffers on the write and read enables. Routed that way, setup at SS read
-144.7 ps. Keeping only the write data and the addresses out of repair
(each enable reaches one macro) and the repair in, it read -15.8 ps, on one
write data bit (``u_xpoint_4_3`` ``wdata_in[51]``) and the transmit windows
through the views; routing ended with no violation.

Top setup ECO (commit 795f6bd)
------------------------------

A trial sign-off of that top, stopped before its DRC ended, failed setup at
SS by 3.8 ps on the same write data bit. The ECO stage times the routed top
on sign-off's extraction and swaps Vt twins on the failing path: one swap,
and the bit reads +8.5 ps on that extraction, -3.3 ps on the flow's own
(which the trial had read 12 ps worse than sign-off's), with hold at FF at
14.1 ps. The same trial gave the transmit windows through the views at SS as
-9.0 ps of setup (``u_port5`` ``tx_data[27]``) and -8.2 ps of hold
(``u_port5`` ``tx_data[50]``), and -2.9 ps of setup at TT; the arithmetic
behind them is in the next full run's record.

Top shift hold margin of 15 ps (not kept)
-----------------------------------------

Run xbar-fourth-pass left flat timing of the top in shift at FF at -0.5 ps,
from ``scan_in[3]`` into ``u_port0``'s receive lane 3 chain, where the top
read through the partition's view meets with +5.5 ps at worst. The view's
hold arc at a scan input carries no derate on the partition's tester clock
path to the capture flop (174 ps at FF: the partition's input buffer, the
lane clock multiplexer and three tree levels), which flat timing derates by
5%, about 9 ps; the top's shift hold repair takes a margin of 10 ps for it.
A trial with a margin of 15 ps on the same database added hold cells on 80
shift endpoints (200 cells, 7 more than with 10 ps), and the detailed route
then stopped after four iterations with 332 violations, most of them on M6
and M7 and their vias over ``u_port5`` near the spine (x 200 to 250 um, y 50
to 100 um). That route did not close, and the margin stays at 10 ps.

``runs/closure-trials/route_margin15.txt`` holds that trial's route lines and
its 332 violations by type, and ``xbar_margin15.png`` its layout; the
router's own messages about it are not kept.
