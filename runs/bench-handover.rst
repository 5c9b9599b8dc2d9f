bench-handover: bench, coverage and mutants with the lock handover run
======================================================================

Commit 7a2d1bb, ``signoff run signoff/xbar.toml --only
lock,design,bench,coverage,mutants`` and the same for ``signoff/port.toml``,
each with its own output folder, in a new build folder. No layout was made,
since no RTL changed after the eighth runs.

The specification counts the edges of a lock's handover at the start of a
packet's last segment and gives its figure at the line cards
(*Fragaria-XBAR specification*, "Lock arbiter"). The run lock_handover holds
the plane to them, joined to the locks run, so sign-off still has twelve runs
(``tb/README.rst``). On the RTL, three of its six trials read:

.. code-block:: text

   lock_handover: trial 1: header to synchronization 8 cycles, synchronization to trailer 23 cycles, carried in an IDLE beat on a link without payload
   lock_handover: trial 3: header to synchronization 14 cycles, synchronization to trailer 17 cycles, carried in a payload group on a link with payload
   lock_handover: trial 6: header to synchronization 8 cycles, synchronization to trailer 23 cycles, carried in a trailer on a link with payload

On a copy of the RTL whose scheduler releases the lock only when the packet
ends, every trial fails, at 38 to 44 cycles from the header and after the
trailer. A copy that releases one cycle late fails the trials on links without
payload. Neither copy is in the repository.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 471 s
   SIGNOFF PARTIAL xbar (not signed off): 5 passed

=================================  =========================  ======================
Figure                             Before (eighth runs)       After (7a2d1bb)
=================================  =========================  ======================
Plane mutants, all and control     27 of 30, 20 of 20         27 of 30, 20 of 20
Partition mutants                  27 of 30, 19 of 20         27 of 30, 19 of 20
Plane lines and branches           99.0%, 99.1%               99.0%, 99.1%
Partition lines and branches       98.9%, 99.1%               98.9%, 99.1%
=================================  =========================  ======================

Sign-off drew the same mutants, and the survivors are those listed in
``tb/README.rst``. At the plane's level the twelve runs took 42 s in all, and
sign-off noted that this is over the 40 s it advises. The locks run, now with
lock_handover, took 5.0 s of them. At the partition's level the runs took
39 s and drew no note. Gate-level runs, timing and the layout checks were not
run again.
