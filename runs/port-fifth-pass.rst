Port partition, fifth full sign-off
===================================

This run rebuilt the partition from the RTL with the flow of commit ecc69d0
(transmit lane flops on SDFHx4 in fences of four pins, commit b021c19), with
``build/`` empty, and ran the whole sign-off on it. It ended in ``SIGNOFF
PASS``: 28 checks passed, the record among them, since the figures of the
trial run with ``--record`` on the same flow (run closure-trials) came out
again. It is the partition's first sign-off with nothing open.

What was run
------------

::

    make layout THREADS=8
    signoff run signoff/port.toml
    make flat-timing clock-report lane-table layout-figures shift-quiet-inputs TIMING_LEVEL=port THREADS=4
    make scan-shift-port

``runs/port-fifth-pass/`` holds the flow's own lines (``layout.txt``), every
check of sign-off (``signoff.txt``) and the project's own checks
(``own_checks.txt``), and ``partition.png`` is the routed partition.

Figures
-------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Synthesized cells                      20,049
Cells after routing                    24,412 (2.1% SLVT)
Die, utilization                       7,447 um2 (goal 7,500); 57.6% at the
                                       floorplan, 64.5% routed
Router violations, DRC, LVS            0, pass, pass
Setup, functional, SS / TT / FF        +4.1 / +6.6 / +7.9 ps (transmit lanes)
Hold, functional, SS / TT / FF         +5.1 / +10.0 / +7.3 ps
Shift hold, SS / FF                    +7.0 / +5.7 ps
Static IR drop, power                  0.73% on VDD, 0.64% on VSS (limit 1%),
                                       10.49 mW
Core insertion and skew, flat, SS      213.7 to 235.4 ps, skew 21.7 ps (share
                                       40 ps)
Core insertion and skew, flat, FF      135.6 to 149.5 ps, skew 13.9 ps
Receive lane capture spread            at most 1.4 ps
Transmit lanes, flat                   8 of 8 met at SS and FF
Line and branch coverage               98.6%, 98.9%
Mutants caught                         27 of 30 (90%), 19 of 20 in control logic
Gate-level runs                        24 of 24 pass
=====================================  ============================================

Flat timing passes in all four sessions (functional SS: setup +4.1 ps, hold
+5.2 ps; shift FF: hold +7.3 ps), read now in the open timer, which takes
the reference register's early arrival in a hold check as sign-off does.
The clock report, the lane table, the layout figures, the scan shift through
all four chains and the shift proof of the receive lane inputs pass.

What stays open
---------------

Nothing at this level. The mutants that survive are the four listed in
``signoff.txt``, as in run port-fourth-pass.
