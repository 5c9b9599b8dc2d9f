Design review
=============

The plan was reviewed against the statement of work before any design work,
by readers who had no part in it. Each reader worked concrete cases through
the plan and reported only faults that a failing case shows. A second reading
of the plan, also by case, followed once the first fixes were in (rows S1 to
S6). The change that registers the lock requests at the arbiter's inputs and
gates the crosspoint macros' clocks was read the same way, by a reader who
had no part in it (rows T1 and T2). This page keeps the outcome. The
testbench runs named here are those of ``tb/README.rst``; runs/ holds the
layout runs.

=====  ======================================  =========  ================================================  ==================================
ID     Failing case                            Severity   Fix                                               Covered by
=====  ======================================  =========  ================================================  ==================================
R1     Four 32-word slots with slot credits    serious    Crosspoints are circular word buffers with word   Bench run ``short``
       carry 64 B segments at about half the              credits and a 12-entry descriptor queue per
       link rate                                          input
R2     A long packet that never fits the       serious    The output sends its synchronization request as   Bench run ``workload``
       buffer waits for its refill, leaving               soon as the lock is granted, and the transmitter  (``egress_rate_pct``)
       idle beats inside it                               sends it ahead of credits
R3     Asking for a lock only after the        minor      The scheduler requests the next lock while the    Bench run ``workload``
       current packet ends costs about 7 idle             current tail is read
       cycles per packet
R4     A credit that waits for the next        minor      Side words ride in every header, trailer and      Bench run ``short`` (each credit
       header holds the round trip at about               IDLE beat and in the control bits of payload      within 8 cycles)
       86 cycles                                          beats
R5     A packet that loses its tail holds its  serious    Abort notices for open packets on disable,        Bench run ``aborts``
       output and a lock until a core reset               alignment loss and drops; the output ends the
                                                          packet with an inverted CRC; the arbiter frees a
                                                          disabled output's locks; a lock timeout
R6     Credits of a dropped segment, or lost   serious    Dropped segments' credits return through the      Bench runs ``errors``, ``mixed``
       in a core reset, never come back                   sent counts; credits are cumulative modulo 256;   and ``resets``
                                                          bring-up re-bases them
R7     A dropped segment inside a packet       serious    The header carries a packet-start flag; the       Bench runs ``errors`` and
       truncates or merges packets                        input tracks the open packet, aborts it on a      ``mixed``
                                                          drop and discards its later segments
R8     An 8-entry lane FIFO overflows at two   serious    16 entries, derived in the specification; the     Bench run ``skew``
       cycles of lane skew at the worst phase             write side never stalls
R9     A core register write during a core     serious    Frames for core registers are answered "not       Bench run ``resets``
       reset is acknowledged and lost                     accepted" during a core reset or a busy
                                                          handshake; the master retries
R10    A port with stopped lane clocks shows   minor      The core side treats a lane as empty until the    Bench run ``errors`` (port 7
       an unknown link state after reset                  lane's own reset release has come back through a  starts with stopped lane clocks);
                                                          synchronizer                                      the four-state reset simulation
                                                                                                            (``make reset-x``, port 7's lane
                                                                                                            clocks stopped)
R11    The transmit window cannot be met       serious    Each transmit lane group is clocked from its own  Partition sign-off (run port-
       through the partition's timing view                partition pin ``core_clk_tx[l]``, fed and         second-pass, 0.7 ps short at SS);
       (37 ps of OCV against a 40 ps window)              balanced by the top; views are written without    top sign-off and the lane table
                                                          ``set_driving_cell``; ``clock_mux`` takes each    (run xbar-first-pass); open, see
                                                          clock on one pin                                  ``signoff/pending``
R12    A 100 x 50 um partition is too small    minor      The partition is sized from the first synthesis   Floorplan check in CI
       and the channels exceed 12 um                      and the die from the partition
R13    The cell ceiling allows three times     minor      No change: the egress FIFO depth and the size     Cell counts in the README
       the estimate                                       reported at each synthesis hold the partition to
                                                          its estimate
S1     A packet of twenty 3-beat segments      serious    A partly stored packet is also eligible, under    Bench run ``contention``
       uses all 12 descriptors while below                its lock, when its crosspoint has fewer than 31
       the word threshold, so it never starts             free words or 12 queued descriptors
       and the crosspoint hangs
S2     A corrupted destination returns a       serious    Headers and IDLE side words carry cumulative      Bench runs ``errors`` and
       dropped segment's credits to the wrong             words and segments sent; a gap frees the missing  ``mixed``
       output and lets its packet through                 credits and aborts the open packet; a failed
       without that segment                               header returns nothing
S3     Paths from ``core_clk`` to the          serious    The transmit pins get early and late source       Partition sign-off at both corners
       ``core_clk_tx`` flops are closed on an             latency bounds that cover all 32 placements;      (run port-second-pass); the clock
       assumed skew that neither level checks             lockup latches separate the transmit flops in     report holds the top's 32 pins to
                                                          the scan chains; the top's tree holds the 32      the bounds in flat timing (run
                                                          pins to the same bounds by delay lines            xbar-first-pass)
S4     Segments in flight during a core reset  serious    Bring-up is two-way: the line card resets its     Bench run ``resets``
       give the line card credits that do not             counts before it sends INIT_ACK, and the
       exist                                              receiver discards everything until it has
                                                          aligned on INIT_ACK; freed counts start at minus
                                                          the words still held
S5     An abort that arrives after the output  serious    The output ends such a packet with an abort       Bench run ``abort_race`` (the
       has sent the packet's last queued                  segment: a header with ``start`` 0, ``end`` 1     sweep must end a packet with an
       segment finds no segment to carry an               and ``len`` 2, one zero payload word and a        abort segment)
       inverted CRC, so the downstream line               trailer with an inverted CRC
       card takes the packet's start as good
S6     Freed descriptors have no return        serious    A descriptor credit side word (type 1) carries    Bench run ``short`` (each
       message, so a line card cannot tell                the freed-descriptor count of each output,        descriptor credit within 8 cycles
       when a descriptor comes free and stops             cumulative modulo 256, beside the word credit     of its segment reaching egress)
       once it has sent 12 segments to one
       output
T1     An ICGx1 drives each crosspoint         serious    The layout sizes each crosspoint gate to          Top sign-off slew check and the
       macro's 25 fF clock pin with no tree               ICGx5p33DC (about 54 ps, 71 ps slew) and          clock report
       below it: 181 ps and a 357 ps slew                 sets it beside its macro; the delay line of
       at SS against a 320 ps limit, and                  the macros and top flops counts it in
       the macros about 120 ps after the
       partitions' registers
T2     A whole free of another input that      minor      A packet's first segment goes ahead of a          ``make grant-latency`` (6 cycles
       the scheduler picks two edges after a              pending whole free, which takes the next gap      with each input colliding) and its
       grant takes the first read's cycle,                (commit 8d36742). The input registers did not     failing case
       so the first word is registered 7                  cause it
       cycles after the grant, one over the
       bound
=====  ======================================  =========  ================================================  ==================================
