Port partition, second full sign-off
====================================

This run rebuilt the partition from the RTL that took the protocol models'
rules (commit 9199953) with the flow of commit 367fda7, and ran the whole
sign-off with ``--record``, which wrote the partition's rows of
``runs/signoff.csv``. It ended in ``SIGNOFF FAIL`` with 25 checks passed and
one failed, ``slack``, on two items that miss by under 1 ps. Both stand in
``signoff/pending``.

What was run
------------

::

    make layout-port
    signoff run signoff/port.toml --record

The excerpts in ``runs/port-second-pass/`` are copied from these runs:
``layout.txt`` (the flow's own figures), ``signoff.txt`` (every check and
the failed items), ``tx_window_ss.txt`` (the worst transmit path) and
``partition.png`` (the routed partition).

Figures
-------

Timing is from the sign-off run, with extracted parasitics and 5% OCV.

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Synthesized cells                      19,724
Cells after routing                    23,740 (2.3% LVT, 95.2% RVT, 2.5% SLVT)
Cell area, utilization                 4,487 um2 of 6,992 um2 core, 64.4%
Router violations, DRC, LVS            0, pass, pass
Setup, functional, SS / FF             -0.7 ps (transmit lane 2) / +3.2 ps
Hold, functional, SS / FF              +0.7 ps / +6.8 ps
Setup and hold in shift                +536 ps at SS; hold -0.9 ps at FF on one pin
Static IR drop                         0.75% (limit 1%)
Power at TT, workload                  10.06 mW
Core clock at the sinks, SS            mean 202 ps behind the pin; skew 196 ps
                                       over every clock of the partition
Line and branch coverage               98.9%, 99.1%
Mutants caught                         26 of 30, 17 of 20 in control logic
=====================================  ============================================

What changed since the first pass
---------------------------------

- The seven protocol rules are in the RTL, and the bench has three more runs.
  Gate-level simulation now passes every run from the random starts that it tries.
- ``clock_mux`` is one AND-OR gate, so each clock enters it on one pin. The
  synthesized multiplexer took the functional clock on two pins of a
  consensus gate, and the timing view carried both arcs, 33 ps apart.
- ``port_id`` is timed as a static input. With the full inner budget, hold
  cells shared with the ring inputs broke its setup into the ring clock by
  66 ps.
- A scripted stage after routing trims the transmit windows with SLVT, LVT
  and RVT twins of each lane's forwarded-clock gate and port buffer and of
  each data inverter, one corner a session. It took the window from -2.5 ps
  of setup to -1.0 ps on the flow's extraction. The rest is in the lane's
  cells: the data leave through a flop, an inverter and a port buffer, the
  forwarded clock through a flop, an AND-OR gate and a port buffer, and the
  derates and rise and fall difference of these cells fill the 40 ps that the
  uncertainty leaves.
- The tester clock reaches each transmit lane 25 ps after the core at the fast
  corner. The previous build missed output hold in shift by 6.2 ps on 53 pins.
- Every crossing is listed, the lockup latches are allowed, and the transmit
  lane clocks are declared related to ``core_clk``.

============================  ================  ================
Item                          port-first-pass   this run
============================  ================  ================
Checks passed                 22                25
Transmit setup at SS          +0.3 ps           -0.7 ps
Transmit hold at SS           -0.9 ps           +0.7 ps
Output hold in shift at FF    met               met (-6.2 ps in
                                                an earlier build)
Hold in shift at FF           met               -0.9 ps, 1 pin
Gate-level simulation         1 run failed      passed
Crossings unlisted            2,331             0
============================  ================  ================

Not checked
-----------

The run does not judge the partition inside the plane: the top times it by
its views. Flat timing of the plane, the insertion from the top pin and the
lane table are in the records of the top.

Judged again
------------

``make signoff`` later ran the whole sign-off again on the same layout, with
both slack items in ``signoff/pending`` and the recorded figures compared. It
ended in ``SIGNOFF OPEN``: 26 checks passed, and slack is open on its two
pending items.
