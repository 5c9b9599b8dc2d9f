Partition budgets as the top brings them
========================================

This trial put the top's own figures into the partition's constraints
(commits decf318 and e95fa3b): each class of input took the worst transition
that the routed top of run closure-clean brings to its pins, with a fifth
added, in place of the BUFx4 driver, and each class of output the top's
worst load. Both levels were laid out again with ``THREADS=8``; the figures
are those the flow and sign-off printed, and the logs are not kept.

The partition met timing in its own flow on those budgets:

====================  ===============  ===============
Figure (eco stage)    closure-clean    e95fa3b
====================  ===============  ===============
Setup at SS           +4.1 ps          +3.3 ps
Hold at SS            +5.1 ps          +3.0 ps
Setup at FF           +7.9 ps          +7.2 ps
Hold at FF            +7.3 ps          +6.7 ps
====================  ===============  ===============

Its sign-off (``signoff run signoff/port.toml --record``) passed 26 checks
and failed the constraint check, which wants a driving cell at every input::

    FAIL  sdc          20 of 22 items passed, 1432 s
            fail driver/func: cm_in_info[0], cm_in_info[10], cm_in_info[11] and 752 more: no set_driving_cell for both edges, min and max
            fail driver/shift: cm_in_info[0], cm_in_info[10], cm_in_info[11] and 753 more: no set_driving_cell for both edges, min and max
    SIGNOFF FAIL port (not signed off): 26 passed; failed: sdc

A transition budget names no driver, so the budgets were taken back
(commit 3378000), and the partition is that of run closure-clean again.
Expressing the top's figures as driving cells with input loads, and laying
the partition out again on them, was not tried.

On the views of the decf318 partition, the top's detailed route ended its
first call with 476 violations, most of them on M6 and M7 over ``u_port5``,
after three rounds that did not close. A second call from the routed
database, with a wall-time budget, closed them in about four minutes
(``tools/route_hooks.tcl``, commits ad577b1 and 0459bd1). On the views of
the e95fa3b partition the first call closed, and the top's eco stage read
+30.0 ps of setup and +32.4 ps of hold at SS, the transmit windows aside.

``runs/port-budget-trial/`` holds every check of that sign-off
(``signoff.txt``) and the routed partition (``partition.png``).
