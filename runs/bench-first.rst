bench-first: testbench and mutants on the RTL
=============================================

Commit d7dd355, ``signoff run signoff/xbar.toml --only lock,design,bench,mutants``.

The first runs of the testbench failed two of eight runs (workload and
resets): a lock granted in the cycle its packet started, or after the
packet had started as a complete one, was never released, so the input's
next partly stored packet hung and the design's own assertion on held locks
fired. The scheduler now gives such a lock to that packet (commit 626eb05).
A continuation discarded for no room now aborts its open packet.

=========================  ===========  =========
Figure                     Before       After
=========================  ===========  =========
Runs passing               6 of 8       8 of 8
``egress_rate_pct``        80.08        99.8
Mutants, all modules       25 of 30     29 of 30
Mutants, control logic     13 of 20     18 of 20
Bench time under sign-off  about 29 s   24.4 s
=========================  ===========  =========

The mutant figures before are from an older RTL, with the workload run left
out. Three mutants survive: a lane reset stage that releases one edge early
(the extra word is discarded before any INIT_ACK), a FIFO entry written half
a cycle early with the same word, and a descriptor queue losing a notice when
a commit and a pop meet on it, which the runs rarely produce.

Runs of other seeds (2 to 21, five runs each) failed 4 of 100: deskew that
does not re-align after a misaligned beat (one seed), a link loss that also
drops the next packet already in the egress FIFO (two seeds), and a dropped
segment's credits returning later than the bench allows (one seed). These
are not yet resolved.
