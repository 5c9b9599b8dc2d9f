Design review
=============

The plan was reviewed against the statement of work before any design work,
by readers who had no part in it. Each reader worked concrete cases through
the plan and reported only faults that a failing case shows. A second reading
of the plan, also by case, followed once the first fixes were in (rows S1 to
S4). This page keeps the outcome. The testbench runs named here are those of
``tb/README.rst``; runs/ holds the layout runs.

========  ================================================  ========  ===========================================================  ==========================================
ID        Failing case                                      Severity  Fix                                                          Covered by
========  ================================================  ========  ===========================================================  ==========================================
R1        Four 32-word slots with slot credits carry        serious   Crosspoints are circular word buffers with word credits      Bench run ``b2b64``
          64 B segments at about half the link rate                   and a 12-entry descriptor queue per input
R2        A long packet that never fits the buffer waits    serious   The output sends its synchronization request as soon as      Bench run ``workload``
          for its refill, leaving idle beats inside it                the lock is granted, and the transmitter sends it ahead of   (``egress_rate_pct``)
                                                                      credits
R3        Asking for a lock only after the current packet   minor     The scheduler requests the next lock while the current       Bench run ``workload``
          ends costs about 7 idle cycles per packet                   tail is read
R4        A credit that waits for the next header holds     minor     Side words ride in every header, trailer and IDLE beat and   Assertion in the line card model
          the round trip at about 86 cycles                           in the control bits of payload beats                         (credit wait), bench run ``b2b64``
R5        A packet that loses its tail holds its output     serious   Abort notices for open packets on disable, alignment loss    Bench run ``errors``
          and a lock until a core reset                               and drops; the output ends the packet with an inverted CRC;
                                                                      the arbiter frees a disabled output's locks; a lock timeout
R6        Credits of a dropped segment, or lost in a core   serious   Dropped segments' credits return through the sent counts;    Bench runs ``errors`` and ``resets``
          reset, never come back                                      credits are cumulative modulo 256; bring-up re-bases them
R7        A dropped segment inside a packet truncates or    serious   The header carries a packet-start flag; the input tracks     Bench run ``errors``
          merges packets                                              the open packet, aborts it on a drop and discards its later
                                                                      segments
R8        An 8-entry lane FIFO overflows at two cycles of   serious   16 entries, derived in the specification; the write side     Bench run ``skew``
          lane skew at the worst phase                                never stalls
R9        A core register write during a core reset is      serious   Frames for core registers are answered "not accepted"        Bench run ``resets``
          acknowledged and lost                                       during a core reset or a busy handshake; the master retries
R10       A port with stopped lane clocks shows an          minor     The core side treats a lane as empty until the lane's own    Four-state reset simulation; bench
          unknown link state after reset                              reset release has come back through a synchronizer           run ``dead_lanes``
R11       The transmit window cannot be met through the     serious   Each transmit lane group is clocked from its own partition   Top-level sign-off and the lane table
          partition's timing view (37 ps of OCV against               pin ``core_clk_tx[l]``, fed and balanced by the top; views   (not run yet)
          a 40 ps window)                                             are written without ``set_driving_cell``
R12       A 100 x 50 um partition is too small and the      minor     The partition is sized from the first synthesis and the      Floorplan check in CI
          channels exceed 12 um                                       die from the partition
R13       The cell ceiling allows three times the estimate  minor     No change: the egress FIFO depth and the size reported at    Cell counts in the README
                                                                      each synthesis hold the partition to its estimate
S1        A packet of twenty 3-beat segments uses all 12    serious   A partly stored packet is also eligible, under its lock,     Bench run ``short_segments``
          descriptors while below the word threshold, so              when its crosspoint has fewer than 31 free words or 12
          it never starts and the crosspoint hangs                    queued descriptors
S2        A corrupted destination returns a dropped         serious   Headers and IDLE side words carry cumulative words and       Bench run ``errors``
          segment's credits to the wrong output and lets              segments sent; a gap frees the missing credits and aborts
          its packet through without that segment                     the open packet; a failed header returns nothing
S3        Paths from ``core_clk`` to the ``core_clk_tx``    serious   The transmit pins get early and late source latency bounds   Partition sign-off at both corners (not
          flops are closed on an assumed skew that                    that cover all 32 placements; the top's tree is held to the  run yet); scan lockup latch at the
          neither level checks                                        same bounds; a lockup latch separates the transmit flops in  transmit flops (not built yet)
                                                                      the scan chains
S4        Segments in flight during a core reset give the   serious   Bring-up is two-way: the line card resets its counts before  Bench run ``resets``
          line card credits that do not exist                         it sends INIT_ACK, and the receiver discards everything
                                                                      until it has aligned on INIT_ACK; freed counts start at
                                                                      minus the words still held
========  ================================================  ========  ===========================================================  ==========================================
