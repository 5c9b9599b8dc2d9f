Top on views with derated check arcs
====================================

The top laid out again with ``THREADS=8`` on the partition of run
closure-clean, whose views now carry the partition's derates in their setup
and hold arcs (commit b4b8801), with the router's second call (commit
0459bd1), then signed off with ``signoff run signoff/xbar.toml --record``
(commit 3378000 for the layout, 0fb84f6 for the record). The partition's
layout and sign-off are those of run closure-clean, since its constraints
and flow are unchanged; only its views were written again.

Cause and fix
-------------

Flat timing of run closure-clean read -0.5 ps of shift hold at FF from
``scan_in[3]`` into ``u_port0``, where the top read through the view met
with +5.7 ps. The view's hold arc there is the partition's tester clock
path to the capturing flop less its data path, written without derates. The
top's 5% derates scale a view's delay arcs but not its check arcs, so the
arc lacked 5% of the 126 ps of clock path and the 24 ps of data path
behind it, 7.5 ps in all, where flat timing counts them. Each view is now
written twice in its corner's session, with the derates in place and
without, and ``flow/view_checks.py`` takes the 3,035 check arcs of the first
into the second. At ``scan_in[3]`` the FF hold arc grew by 7.1 ps; over all
check arcs the change is 2.8 to 38.6 ps at FF and 4.0 to 74.5 ps at SS. The
top's hold repair, its margin unchanged at 10 ps in shift and 15 ps in
functional mode, then saw the requirement that flat timing reads.

With the OpenSTA sessions holding the scan flops' SE pins in place of the
``scan_en`` port (commit b149dd7), the registers behind clock gates are timed
in shift as well; on the layout of run closure-clean that showed
``u_port5/scan_in[1]`` at -1.1 ps, which the earlier sessions had left
untimed.

Worst scan input of each partition, shift hold at FF (``make scan-inputs``),
before on the layout and views of run closure-clean, after on this run:

========  ==========  =========  =========  ===========  =========  =========
Partition Before,     Flat       View       After,       Flat       View
          worst pin   (ps)       (ps)       worst pin    (ps)       (ps)
========  ==========  =========  =========  ===========  =========  =========
u_port0   scan_in[3]  -0.5       +5.7       scan_in[0]   +12.7      +12.5
u_port1   scan_in[0]  +9.6       +17.8      scan_in[1]   +27.3      +26.3
u_port2   scan_in[1]  +139.3     +145.3     scan_in[0]   +144.5     +144.3
u_port3   scan_in[2]  +223.8     +231.2     scan_in[0]   +226.8     +226.6
u_port4   scan_in[0]  +1.3       +8.4       scan_in[0]   +18.3      +18.1
u_port5   scan_in[1]  -1.1       +5.5       scan_in[3]   +25.1      +23.9
u_port6   scan_in[1]  +165.8     +171.7     scan_in[1]   +179.9     +178.8
u_port7   scan_in[2]  +273.2     +280.6     scan_in[3]   +310.8     +309.5
========  ==========  =========  =========  ===========  =========  =========

The view read 5.9 to 8.2 ps more than flat timing before, and 0.2 to 1.3 ps
less after.

Results
-------

The first detailed route left 447 violations after three rounds; the second
call closed them. The top has 15,131 cells, 2,665 more than in run
closure-clean, most of them hold cells on the partitions' inputs that the
derated arcs asked for.

==============================  ================================================
Figure                          Value
==============================  ================================================
Sign-off                        SIGNOFF OPEN, 26 checks passed, record written;
                                slack, electrical and ir open on ``tool:`` rows
Setup, SS                       +49.9 ps (``u_port4/dq_out_valid[3]`` to
                                ``u_port3/dq_in_valid[4]``)
Hold, FF                        +16.5 ps; shift through the views +12.5 ps
Transmit windows, views         -9.0 ps setup, -8.2 ps hold at SS; -2.9 ps
                                setup at TT
Flat timing                     func SS setup +4.0 ps, hold +5.1 ps; func FF
                                +7.8 and +7.2 ps; shift FF hold +7.2 ps; all
                                four sessions pass
Power                           233.8 mW
IR drop, sign-off               2.98% (VDD), 2.93% (VSS) at the partitions'
                                load nodes
IR drop at the partitions'      1.40% (VDD, ``u_port7``), 1.38% (VSS,
pins, ``make ir-pins``          ``u_port3``); with the partition's own drop
                                2.14% and 2.02%, against 3%
IR stand-in                     1.90% (VDD), 1.97% (VSS)
Boundary check                  39 of 47 classes of partition pin above the
                                partition's assumption (``make boundary-check``)
==============================  ================================================

``runs/xbar-fifth-pass/`` holds every check of the sign-off
(``signoff.txt``), the route stage's lines (``route.txt``), the scan input
tables before and after (``scan_inputs_before.rst``,
``scan_inputs_after.rst``) and the routed top (``top.png``), which equals
``runs/xbar_final.png`` of run release-1.1.
