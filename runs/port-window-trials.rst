Partition transmit window trials
================================

These runs rebuilt the partition from its clock tree stage, each with one
change to the transmit lanes, and judged the windows on sign-off's own
extraction at SS. The first, port-window-a, is the partition rebuilt with the
flow of commit 6f19da2 on the RTL of commit 68ae854, and is the reference.

=================  ============================================  =================  ==============
Run                Change                                        Window at SS       Shift at FF
=================  ============================================  =================  ==============
port-window-a      none, RTL of commit 68ae854                   hold -3.6 ps,      hold -0.6 ps on
                                                                 setup -1.2 ps      4 lane 2 pins
port-window-b      lane clock buffer an SLVT BUFx12f             hold -3.0 ps,      hold -1.7 ps on
                   (was an LVT BUFx6f)                           setup +0.9 ps      15 lane 2 pins
port-window-c      as b, and each lane's ``test_clk`` line       hold -3.0 ps,      met
                   stops within 3 ps of its target               setup +0.9 ps
port-window-e      as c, and the trim tries the lane flop's      hold -3.0 ps,      met
                   Vt twins with the port buffer's               setup +0.9 ps
=================  ============================================  =================  ==============

Run a is a whole sign-off (``signoff run signoff/port.toml --record``), which
ended in ``SIGNOFF FAIL`` with 24 checks passed (its mutants at 24 of 30, and a
pending row on the gate-level runs that no longer failed), b a whole sign-off
stopped after its gate-level runs, c the layout of run port-fourth-pass, and e
a layout whose trim the flow's own log reports.

In run a, each pin's setup and hold slack summed to about 1 ps in lane 1 and
5 ps in lane 3, read from sign-off's SS extraction. In lane 1 the forwarded
clock's early and late arrivals at the pin lay 24.8 ps apart beyond the
common path's credit, against 20.8 ps in lane 3, and the data's 13.7 ps.
The lane buffer's slew at the flops' clock pins was 44 ps late and 36 ps
early, and that difference reaches every flop and the clock gate below it.
Run b's buffer took the sums to 2 ps in lane 1 and about 6 ps in lane 0,
and setup met, but lane 2's flops then took ``test_clk`` earlier, with its
line stopped 7 ps short, so its outputs missed shift hold at FF by more than
in run a. Run c mended that.

In run c, lane 1's 17 pins arrive within 4.1 ps of each other and lane 0's
within 3.6 ps, so lane 0 could meet both limits if its data came 2 ps later.
A port buffer's twins move tx_data[0] by 4.5 and 12.2 ps and the lane flop's
by about 10 and 25 ps, all too coarse for a window of 6 ps, so run e found
the same choices as run c and its change was not kept.

Lane 1's two flops that launch the forwarded clock's falling edges,
``u_rise_a`` and ``u_rise_b``, reach the clock gate 2.3 to 3.3 ps apart in run
c, and the early and late analysis each take the other one. In lane 0 they
are within 1.2 ps. Their placement in the lane's fence is left to the placer,
and a scan lockup latch loads one of them in lane 1. This was not changed.
