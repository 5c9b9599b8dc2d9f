After release 1.0
=================

This run repeated the release build on commit f4ad5c6, which raises the top's
shift hold margin from 5 to 10 ps (commit 6f7245a): ``make signoff THREADS=8``
on a clean checkout with ``build/`` empty. It ended as run release-1.0 did,
with both sign-offs in ``SIGNOFF OPEN`` (port 27 passed, open on slack; xbar
26 passed, open on ir, slack, electrical and levels) and 18 of its 20 targets
passed, the lane tables of both levels failing on the transmit windows. No
release run was made.

``runs/post-release/`` holds the list of targets (``make_signoff.txt``) and
the project's own checks (``own_checks.txt``).

=====================================  ======================  ======================
Figure                                 release-1.0             post-release
=====================================  ======================  ======================
Flat shift hold at FF, top             -1.8 ps (scan_in[20])   +1.4 ps (scan_in[20])
Flat hold at SS, transmit windows      -3.0 ps                 -3.0 ps
Core skew, flat, SS / FF               86.3 / 77.3 ps          87.2 / 77.9 ps
Core insertion, flat, SS               454 to 540 ps           453 to 540 ps
Top cells after routing                13,216                  13,212
IR drop at the top's cells and macros  1.89% / 1.97%           1.89% / 1.97%
=====================================  ======================  ======================

Flat timing now fails only on the transmit windows at SS, at both levels, and
on the partition alone in shift at FF, where it reads -11.9 ps on the
transmit outputs while the partition's sign-off passes them: the router's
timer takes the reference register's arrival differently from sign-off's,
as listed in ``signoff/pending``.
