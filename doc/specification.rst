Fragaria-XBAR specification
===========================

Fragaria-XBAR is one eight-port plane of a buffered-crossbar switch fabric
element. Eight line cards connect to it, one on each port. A line card sends
variable-size segments on four source-synchronous receive lanes, and the plane
stores each segment in the crosspoint buffer of its input and destination
output. Each output serves its column of crosspoint buffers round-robin in
packet mode and sends the segments to the line card on four transmit lanes with
forwarded clocks. The fabric element carries eight such planes, for 64 ports
and 4 Tb/s.

The plane is built in ASAP7 for a 1.0 GHz core clock. It has two levels: eight
identical hardened port partitions (``xbar_port``, sign-off name ``port``) and
a top (``fragaria_xbar``, sign-off name ``xbar``) that holds the 64 crosspoint
buffers, the lock arbiter, the top's ring node and the status registers.

Packet-mode scheduling follows *Packet Mode Scheduling in Buffered Crossbar
Switches* (Passas), section 4.2. Crosspoint buffer sizing follows *Design
Issues in Next-Generation Merchant Switch Fabrics* (Abel et al.), on the
switch-fabric-internal round trip.

The RTL is frozen. A change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, named in its commit.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A segment from line card ``i`` to output ``j`` takes this path:

#. Each receive lane of port ``i`` captures 16 data bits and one control bit on
   its own lane clock and writes them into a lane FIFO.
#. The deskew logic reads the four lane FIFOs on ``core_clk`` and aligns them
   into 64-bit beats.
#. The framer finds headers, counts the segment length and checks the CRC-32.
#. The write logic stores the header and payload words in crosspoint buffer
   ``(i, j)`` and, once the trailer is good, sends a commit notice to output
   ``j``.
#. Output ``j`` keeps a descriptor queue for each input. Its scheduler picks
   an eligible input round-robin, holds it for a whole packet, and reads the
   segment words one per cycle into the egress FIFO.
#. The transmitter of port ``j`` sends each segment with a new CRC-32 trailer
   on four lanes, with one forwarded clock per lane.
#. As words leave crosspoint ``(i, j)``, output ``j`` reports them free to
   input ``i``, whose transmitter returns them as credits to line card ``i``.

Hierarchy
---------

==================  ====================  ===================================
Level               Module                Instances
==================  ====================  ===================================
Top                 ``fragaria_xbar``     1
Port partition      ``xbar_port``         ``u_port0`` to ``u_port7``
Crosspoint buffer   ``xpoint_ram``        ``u_xpoint_<i>_<j>`` (row ``i`` input, column ``j`` output)
==================  ====================  ===================================

The partition is hardened once and placed eight times, so it takes no
parameter override. Its port number arrives on ``port_id[2:0]``, tied at the
top. ``EGRESS_FIFO_ENTRIES`` is a parameter with a default only.

Partition units:

================  ==========================================================
Unit              Function
================  ==========================================================
``rx_lane``       Lane capture flops and asynchronous lane FIFO (x4)
``rx_deskew``     Lane alignment and link state
``rx_frame``      Segment framing and CRC-32 check
``rx_write``      Crosspoint writes, per-output accounting, open packets,
                  commit and abort notices, credit counts
``out_queue``     Descriptor queues, one per input
``out_sched``     Round-robin packet-mode scheduler with lock requests
``out_read``      Crosspoint reads, 512-bit read data register, egress writes
``egress_fifo``   Egress beats with sideband
``tx_lane``       Link beat builder, side words, CRC-32 trailer, lane flops
                  and forwarded clocks
``ring_node``     The partition's registers on the register ring
================  ==========================================================

Top units: ``xpoint_ram`` (x64), ``lock_arbiter``, ``ring_node`` (top
registers) and the ``fm_*`` status registers.

Wrappers hold every cell that is not plain logic: ``xpoint_ram`` around
``fakeregfile_128x64``, ``clock_gate`` around the ICG cell, ``clock_mux``,
``clock_forward``, ``sync_cell`` (two-flop synchronizer) and ``reset_sync``
(reset synchronizer).

``clock_mux`` is one AND-OR gate (AO22) with an inverter on the select, so
each clock enters it on one pin. A synthesized multiplexer takes each clock on
two pins of a consensus gate, and the partition's timing view then carries
both arcs into every transmit lane window at the top.

Link format
-----------

Beats and lanes
~~~~~~~~~~~~~~~

A link carries one beat per cycle: 64 data bits ``d[63:0]`` and four control
bits ``c[3:0]``. Lane ``l`` carries ``d[16l+15:16l]`` and ``c[l]``. Both
directions of a link use the same beat kinds.

A segment is 3 to 32 beats: a header beat, 1 to 30 payload beats and a
trailer beat. The header and payload beats are the segment's *stored words*;
the header gives their number ``len`` (2 to 31). The trailer is checked and
dropped, and the transmitter at the output makes a new one.

Outside a segment every beat is a control beat with ``c = 4'b1111``. Its kind
is in ``d[63:60]``:

======  ==========  ====================================================
Kind    Name        Use
======  ==========  ====================================================
``1``   IDLE        No segment. Carries a side word in ``d[15:0]``.
``2``   HEADER      First beat of a segment.
``3``   INIT        Sent by the plane while a link is down.
``4``   INIT_ACK    Sent by a line card while it receives INIT.
======  ==========  ====================================================

Inside a segment, the receiver knows each beat's place from ``len``. Payload
beats carry a side word spread over the control bits (see below). The trailer
has ``c = 4'b1111``.

A beat outside a segment whose control bits are not ``4'b1111``, or whose kind
is not in the table, means the lanes have lost alignment.

Header
~~~~~~

===========  ===========================================================
Bits         Field
===========  ===========================================================
``63:60``    Kind, ``4'h2``
``59:57``    Destination output
``56:52``    ``len``, stored words (header and payload), 2 to 31
``51``       Packet start
``50``       Packet end
``49:42``    Packet number
``41:34``    Words sent: the sender's count of words sent to this
             destination since the link came up, this segment included,
             modulo 256
``33:26``    Segments sent: the same count in segments
``25:16``    Reserved, forwarded unchanged
``15:0``     Side word
===========  ===========================================================

The header is stored as received. At the output the transmitter replaces its
side word and forwards every other field unchanged.

Trailer
~~~~~~~

===========  ===========================================================
Bits         Field
===========  ===========================================================
``63:32``    CRC-32 of the segment's stored words
``31:16``    Zero
``15:0``     Side word
===========  ===========================================================

The CRC is the one of IEEE 802.3 (reflected, initial value and final XOR
``0xFFFFFFFF``) over the bytes of the header and payload words in order, each
word least significant byte first. It equals zlib's ``crc32`` of that byte
string. A trailer that carries the inverted CRC marks the segment bad on
purpose (see `Aborted packets`_).

INIT and INIT_ACK
~~~~~~~~~~~~~~~~~

Every lane word of an INIT or INIT_ACK beat is ``{kind[3:0], 3'b000, epoch,
seq[3:0], 2'b00, l[1:0]}``, with ``c[l] = 1``. ``seq`` counts beats modulo 16
and is the same on all four lanes of one beat. ``epoch`` (bit 8 of the lane
word, ``d[16l+8]``) is the same on all four lanes as well. INIT carries the
plane's epoch for the link, and INIT_ACK returns the epoch of the INIT that it
answers. The receiver uses these words to align the lanes.

Side words
~~~~~~~~~~

A side word is 16 bits:

===========  ===========================================================
Bits         Field
===========  ===========================================================
``15``       Valid
``14:13``    Type
``12:10``    Output ``j``
``9:2``      Count
``1:0``      Check: ``{^w[15:8], ^w[7:2]}``
===========  ===========================================================

A side word whose check fails is ignored. Types from the plane to a line card:

====  ====================  =============================================
Type  Name                  Count
====  ====================  =============================================
0     Word credit           Words freed in crosspoint ``(p, j)`` since the
                            link came up, modulo 256
1     Descriptor credit     Descriptors freed for ``(p, j)``, modulo 256
2     Synchronization       Zero; output ``j`` holds the lock on input ``p``
====  ====================  =============================================

Types from a line card to the plane:

====  ====================  =============================================
Type  Name                  Count
====  ====================  =============================================
0     Words sent            Words sent to output ``j`` since the link came
                            up, modulo 256
1     Segments sent         Segments sent to output ``j``, modulo 256
====  ====================  =============================================

Side words ride in every IDLE, HEADER and trailer beat (``d[15:0]``) and in
the control bits of payload beats. Payload beats carry one side word in each
group of four: payload beats 0 to 3 of a segment carry one word, beats 4 to 7
the next, and so on. Beat ``k`` of a group carries ``w[15-4k:12-4k]`` on
``c[3:0]``. A group that the segment's end cuts short carries zeros and is
ignored. The plane's receiver reads the side words of every beat kind, so that
it learns a line card's sent counts while the line card sends segments at full
rate. A line card's sent count includes every segment that it has started,
the one that carries the side word included.

The plane's transmitter chooses the next side word in this order:

#. A synchronization request that is waiting.
#. The word credit, then the descriptor credit, of the next output in
   round-robin order whose count changed since it was last sent.
#. When nothing changed, the next output in round-robin order, alternating
   word and descriptor credits, so that a lost side word is repeated.

A credit that changes therefore waits at most four beats for a carrier, or
seven where a segment's last group is cut short, because that group carries
none.

Link bring-up
~~~~~~~~~~~~~

A link is *down* after a core reset, while its port is disabled
(``fm_enable`` low), and after a loss of alignment. While a link is down:

- the plane's transmitter sends INIT beats;
- the plane's receiver discards every beat and aligns its lanes on INIT_ACK
  of the current epoch.

A line card that receives INIT stops sending segments, sets its words-sent and
segments-sent counts to zero, forgets every synchronization request, takes its
credits for every output to be *unknown*, and sends INIT_ACK for as long as it
receives INIT, each with the epoch of the last INIT received. A line card never
sends a segment to an output whose credits are unknown.

The plane toggles a link's epoch each time the link goes down, and a core reset
sets it to 0. INIT_ACK words left in the lanes or on the link from the previous
bring-up carry the old epoch and are discarded. Without the epoch, a link that
goes down again within a round trip of coming up could align on them before the
line card has seen the new INIT, and store a segment that the line card sent
between the two INIT bursts and then left out of its reset counts. Each INIT
beat carries the epoch in force in the cycle in which the transmitter chose it,
so the INIT beats sent before and after an up period differ in epoch, however
short the up period.

The receiver aligns once every lane has an INIT_ACK word of the current epoch
at the head of its FIFO with the same ``seq``. The link then comes *up*: the
transmitter stops sending INIT and starts with the word and the descriptor
credit of every output, 16 side words, and the receiver accepts segments.
Because the line card sends INIT_ACK only after it has reset its counts, no
segment that was sent before the reset of the counts is stored.

When the link comes up, input ``p`` sets its freed-word count for each output
``j`` to minus the words still held in crosspoint ``(p, j)``, modulo 256, and
its freed-descriptor count to minus the descriptors still queued. The first
credit side words therefore tell the line card exactly how much space is free.

Deskew
~~~~~~

The lanes of a port may differ by up to two cycles. Each lane FIFO is read on
``core_clk``. While the link is down, the deskew logic discards lane words that
are not INIT_ACK words of the current epoch, holds a lane whose head is such a
word, and, when all four heads are, discards one word from each lane whose
``seq`` is behind the newest. When all four ``seq`` are equal the lanes are
aligned, and from then on the four FIFOs are read together, one word each per
cycle, whenever all four hold data.

A lane that holds its head falls behind its writer and never catches up,
because it is read at most at the writer's rate. While the lanes are not
aligned, the deskew logic therefore empties all four lane FIFOs in the cycle
after one of them holds 8 or more words behind its head, as the reader counts
them, and aligns again on the words that follow. Holds add up while one lane
delivers no INIT_ACK word of the current epoch, or while damaged INIT_ACK
words reach each lane in turn.

A lane whose synchronized write pointer stands still for two core cycles in a
row counts as stopped. A running lane never shows this, because its clock
edges are one period apart, and a phase step or a Gray bit sampled at its edge
holds the pointer for one cycle at most. While a lane counts as stopped, the
link is down, the lanes are not aligned, all four lane FIFOs are emptied in
every other cycle, and no alignment is made. The lane counts as running again
once its pointer has moved in two cycles in a row, and the FIFOs are emptied
once more then. The first word written after a restart is the one that the
capture flops took before the stop, so it is discarded with every word before
it, and the next alignment is made only from words captured after the
restart.

A lane counts as empty until its reset release has come back to ``core_clk``
through a synchronizer, so a lane whose clock is stopped never delivers a
word. Until then it also counts as less than half full and keeps its read
pointer through a flush, because its synchronized write pointer holds only
the value that its stopped flops started with. Before the first edges of its clock after a core reset, a lane's capture
flops, FIFO entries and write pointer keep whatever they held. The lane's reset
synchronizer holds the write side in reset from the assertion of
``core_rst_n``, the first two edges of the lane clock clear the write pointer,
and the release reaches ``core_clk`` only after that. The first word read is
therefore the one captured at the second edge, and nothing captured or stored
while the lane clock was stopped reaches the core.

Receive rules
-------------

The receiver of port ``i`` handles each segment when its trailer arrives. It
keeps, for each output ``j``: the words and segments received, the words and
descriptors freed, the words and descriptors held in crosspoint ``(i, j)``,
and the open packet (a packet whose start segment is stored and whose end
segment is not).

The rules, in order:

================================  ===========================================
Case                              Action
================================  ===========================================
``len`` below 2                   The segment is dropped and the link goes
                                  down, because framing is lost.
CRC bad                           The segment is dropped. Nothing is counted
                                  for its destination, whose field cannot be
                                  trusted. If that destination has an open
                                  packet with the same packet number, that
                                  packet is aborted.
Sent counts ahead of received     Words and segments were lost on the link.
counts plus this segment          The difference is added to both received
                                  and freed counts, and the destination's
                                  open packet, if any, is aborted. The
                                  segment is then judged by the rows below.
No room: held words plus ``len``  The segment is discarded. If it continues
over 128, or 12 descriptors held  an open packet, that packet is aborted.
Continuation (start 0) with no    The segment is discarded.
open packet
Start 1 while a packet is open    The open packet is aborted, and the
                                  segment is stored as a new packet.
Otherwise                         The segment is stored and committed.
================================  ===========================================

A discarded segment counts as received and as freed, in words and in one
descriptor, so its credits return at once. A dropped segment (CRC bad or bad
length) counts nowhere. Its credits return when the next good header or
sent-count side word for its true destination shows the gap. Because the
receiver reads the side word of every header, trailer, IDLE beat and whole
payload group, that is when the line card's next sent count for that
destination arrives, also while the line card has no credit left for it.

A words-sent or segments-sent side word from the line card is judged in the
same way: a count ahead of the received count is a gap, which is freed and
aborts the open packet. A gap of more than 128 words or 64 segments takes the
link down. A segment whose header shows such a gap is dropped. The credits of
a side word's gap that is too big may reach the line card before INIT.
Whether the segment that carries such a side word is stored before the link
goes down is free.

Side words are judged in the order they arrive. A side word that names the
destination of the segment carrying it is ignored, because it can count that
segment before the segment is judged, and the segment's header carries that
destination's counts anyway. The side word of an IDLE beat or a trailer is
judged with the beat that follows it, an IDLE beat without a usable side word
of its own included. It is ignored if that beat is a header
for the same destination, whose counts include it, and is not judged if that
beat is out of alignment.

A committed segment's descriptor ``{start, end, len}`` goes to output ``j`` in
a commit notice. An abort goes to output ``j`` in an abort notice. One input
sends at most one notice per cycle to each output, and may send abort notices
to several outputs in one cycle.

When the link of port ``i`` goes down, input ``i`` aborts every open packet.
Every rule above also raises ``fm_error`` for one cycle, except the discard of
a continuation with no open packet that is a later segment of the packet just
aborted (its packet number, and no packet stored for that output since). A
segment raises ``fm_error`` once, however many rows it meets. A loss of
alignment and a disable raise no ``fm_error`` of their own.

Crosspoint buffers
------------------

Each crosspoint buffer is a ``fakeregfile_128x64``: 128 words of 64 bits with
a write port and a read port, both on ``core_clk``. The buffer is a circular
buffer of words. Input ``i`` writes segments to ``(i, j)`` at its write
pointer and moves the pointer back to the last commit when a segment is
dropped. Output ``j`` reads at its read pointer. Committed segments are
therefore contiguous, and each output knows where every segment starts.

A read address is captured at the clock edge after the output partition
registers it, and the read data is registered at the output partition's
boundary one edge later. The write mask is tied high inside ``xpoint_ram``.

Output scheduling
-----------------

Descriptor queues
~~~~~~~~~~~~~~~~~

Output ``j`` keeps, for each input ``i``, a queue of up to 12 descriptors
``{abort, start, end, len}`` in commit order, the number of committed words not
yet read or freed, those of descriptors to be skipped included, and the number
of queued descriptors whose ``end`` is set (*complete packets*).

An abort notice for input ``i`` acts on the queue as it stands after that
cycle's read, and is handled in this order:

#. If the newest descriptor still queued has ``end`` clear, the notice marks it
   with ``end`` and ``abort``.
#. Otherwise, if the output is sending a packet of input ``i`` whose last
   segment has not started, that packet's segments have all left the queue,
   and the scheduler ends it after the segment being read (see `Aborted
   packets`_). This is also the case when the notice meets the read of the
   input's only queued descriptor.
#. Otherwise nothing of the packet is queued or being sent, because the output
   has already ended or dropped it (lock timeout, link down, port disabled),
   and the notice is ignored.

Eligibility
~~~~~~~~~~~

The head packet of input ``i`` at output ``j`` is *complete* when the queue
holds a descriptor with ``end`` set. It is *partly stored* when the queue is not
empty and holds no such descriptor.

Input ``i`` is eligible at output ``j`` when port ``j`` is enabled and its link
is up, and either

- its head packet is complete, or
- its head packet is partly stored, output ``j`` holds the lock on input
  ``i``, and one of these holds: the committed words not yet read reach
  ``PARTIAL_WORDS``; the crosspoint has fewer than 31 free words; or 12
  descriptors are queued.

The last two conditions let a packet of many short segments start before it
fills the crosspoint's descriptors or words, which it would otherwise never
leave.

Scheduler
~~~~~~~~~

Output ``j`` is idle or busy with one input. When idle, it grants, in one
cycle, the first eligible input at or after its round-robin pointer, with one
exception: an input on which it holds a lock that it has not used yet is
served first. It then reads that input's segments until the one whose
descriptor has ``end`` set, and moves its pointer to the next input when that
segment's last word is read. A packet dropped at a link loss or a disable moves
the pointer past its input too.

The output requests a lock only for the input that round-robin order serves
next. That is the first input, counting from the one after the input being
sent, or from the pointer while the output is idle, whose head packet is
complete, or partly stored and meeting the word or descriptor condition above.
The output requests the lock only if that head packet is partly stored, the
lock is not busy and the output does not hold it already. It requests while
idle and also while busy, so that the lock for the next packet is held by the
time the current one ends, and it keeps at most one request outstanding and at
most one unused lock. The busy mask that a request is judged on is up to three
cycles old, so a request for a lock taken since is denied. Because the lock
goes to the input that is next in turn, serving an unused lock first never
passes over another input.

An output that holds an unused lock whose head packet became complete serves
it as a complete packet and releases the lock when the packet's last segment
starts to leave.

A grant that reaches a packet of its input while that packet is being sent
belongs to it and is released when its last segment starts to leave. An abort
can cut the requested packet short, so that it becomes complete and starts its
last segment, or leaves altogether, before the grant arrives. If the last
segment had already started, the grant sends no synchronization request, and
the lock is released when the packet ends, or at once if it has ended. Such a
lock never passes to the input's next packet, which asks for a lock of its
own. A grant that finds its input with
nothing queued is given back in the next cycle, also with no synchronization
request. Because the descriptors of a locked packet leave the queue only when
it is served, or when the port is disabled or the link goes down, an unused
lock otherwise always has its packet queued.

When the port of input ``i`` is disabled, the arbiter frees the lock on input
``i`` and denies every request for it (see `Lock arbiter`_). An output that
sees in the busy mask that a lock it holds is free forgets the lock without a
release. The input's link goes down with its port, and its open packets are
aborted, so no partly stored packet of a disabled input remains to be locked.

A lock is released when the last segment of its packet starts to leave, when
the packet is aborted, and when the output's port is disabled or its link
goes down. An output requests and takes locks only while its port is enabled
and its link is up, because the line card behind a lock must send the rest of
the packet to it.

When a lock is granted, the output sends a synchronization request to input
``i`` at once. The transmitter of port ``i`` sends it to the line card ahead of
credits. The line card then sends the rest of that packet for output ``j``
before any other segment, but only while it has credits for the packet's next
segment. Without them it sends to other outputs, so that a crosspoint that
stays full (behind an output whose link stays down with its port enabled) does
not stop the line card.

While it is busy with a partly stored packet and has no committed word left to
read, the output counts cycles. At ``LOCK_TIMEOUT`` cycles it aborts the
packet.

Lock arbiter
~~~~~~~~~~~~

The top keeps one lock per input. Each output sends at most one request and
one release per cycle, each naming an input.

==========================================  ================================
Requests in one cycle                       Outcome
==========================================  ================================
One output asks for a free input            Granted
Several outputs ask for one free input      Granted to the first at or after
                                            that input's round-robin pointer,
                                            denied to the others; the pointer
                                            moves past the winner
An output asks for a held input             Denied
A release and a request for one input       The release acts first, so the
                                            request is judged on a free lock
An output is disabled                       Every lock that it holds is freed,
                                            and its requests are denied
An input is disabled                        The lock on it is freed, and
                                            requests for it are denied
==========================================  ================================

The arbiter answers each request with a grant or a deny, and broadcasts a busy
mask of the held locks. A request is registered at the requesting partition's
boundary at edge 1 and at the arbiter's inputs at edge 2, the arbiter registers
its answer at edge 3, and the partition registers the answer at its boundary
at edge 4, three cycles after the request. Without contention, the answer must
be registered in the partition within four cycles of the request. Releases and
port enables pass the same input registers as the requests, which keeps the
outcomes above, and a release reaches the busy mask at the partitions at edge
4 as well.

Because a lock is released when its packet's last segment starts to leave, it
passes to another output while that segment is still on the holder's link.
Counting edges from the one that registers the first read address of that
segment at the holder's boundary, the holder registers the release at its
boundary at edge 1, and the partitions register the free lock in the busy mask
at edge 4. An output that waits for the lock registers its request at edge 6
and the grant at edge 9, and registers its synchronization request at its
boundary at edge 10. The segment's header is in the egress FIFO at edge 3 and
in the first stage of the holder's transmitter at edge 4. The input's
transmitter registers the request at edges 11 and 12 and puts it in the side
word of the first carrier that stands in its first stage from edge 12 on, so
the request travels at least eight cycles behind the header. While the input's
link sends a segment, the request waits up to three beats for the next carrier
(the first beat of a payload group, the trailer after a group that the
segment's end cuts short, or the next header), and a line card has a payload
group's side word whole only at the group's fourth beat, so the request reaches
the line card up to six cycles later still. When the last segment starts with
the holder's egress FIFO empty, the waiting output's synchronization request
must therefore reach the input's line card 8 cycles after that segment's header
reaches the holder's line card if no segment beat reaches the input's line card
in between, and 8 to 14 cycles after it otherwise. A last segment of 31 words
(32 beats) is then still on the holder's link.

Counting edges from the one at which the arbiter registers a grant, the
partition registers it at edge 1 and holds the lock as unused at edge 2. An
idle output then grants the packet at edge 3, and the read data of its first
word is registered at the partition boundary at edge 6 (see `Output
pipeline`_). The first word of a granted packet must be registered in the
output partition within six cycles of the grant.

Aborted packets
~~~~~~~~~~~~~~~

A packet that loses a segment must not reach the downstream line card as good.

- When the output reads a descriptor with ``abort`` set, it sends that segment
  with an inverted CRC in its trailer.
- When the packet's segments have all been sent and an abort notice or the
  lock timeout ends it, the output sends an *abort segment*: a header with
  ``start`` 0, ``end`` 1, ``len`` 2 and the packet's number, one zero payload
  word, and a trailer with an inverted CRC.

The downstream line card drops the bad segment and, since it is part of an
open packet, drops the whole packet.

After a lock timeout, the output skips the rest of that packet: it frees every
descriptor of that input with ``start`` clear, without sending it, up to the
next descriptor with ``start`` set.

Disabled ports and links that are down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the link of port ``j`` goes down, output ``j`` drops the packet it is
reading, releases its locks, empties the egress FIFO and skips the rest of that
packet as after a lock timeout. The downstream line card drops the packet it
is receiving, on INIT. These can be two packets, of one input or of two,
because the egress FIFO can hold the end of one packet and the start of the
next. Every packet of which a segment was read and not yet sent whole is
therefore lost.

The packet behind the one cut on the link is lost although none of it was
sent, because the output reported its words free as it read them, and the
input may already have given their space to new segments. Keeping it would
need the egress FIFO to hold its words through the bring-up and the scheduler
to resume the packet instead of dropping it. Holding back the free reports
until the words leave the egress FIFO would add up to 24 cycles to the credit
round trip, more than 128 words cover at full rate (see `Credit round trip`_).
A link goes down only on a fault or when its port is disabled, so the plane
accepts this loss (runs ``errors``, seeds 6 and 7, in the run record
*bench-first*).

While port ``j`` is disabled, output ``j`` frees the segments queued for it and
every committed segment of its column as it arrives, without sending them, so
that line cards sending to it do not stall. When port ``j`` is enabled again,
output ``j`` skips, for every input, the descriptors with ``start`` clear up to
the next one with ``start`` set, because they continue packets whose start it
freed. Their words and descriptors are freed and credited like those of any
dropped segment. While port ``j`` is enabled and its link is down, output ``j``
keeps its segments.

Output pipeline
~~~~~~~~~~~~~~~

Counting edges from the one that registers the grant, the read address is
registered at the partition boundary at edge 1, the macro captures it at edge
2, the read data is registered at the boundary at edge 3, and the selected
word is in the egress FIFO at edge 4. A read is issued only when the egress
FIFO has a free entry for it, counting reads in flight. The output reads the
words of one segment on consecutive cycles unless the FIFO is full.

Each word read is reported free to its input, and each descriptor is reported
free when its segment's first word is read.

Transmitter
-----------

The transmitter of port ``p`` sends, in priority order: INIT while the link is
down; the segments of the egress FIFO, each beat on consecutive cycles with a
new trailer; IDLE beats. Segments start only when the header word is in the
egress FIFO. Every beat carries a side word as described above.

The lane flops sit at the pins, each lane clocked from its own partition pin
``core_clk_tx[l]``. The forwarded clock ``tx_clk[l]`` is that clock inverted,
so its falling edge is aligned with the data edges and its rising edge is in
the middle of each beat.

The forwarded clock is built from flops of the same kind as the lane's data
flops, so that both track from the slow to the fast corner. A flop toggles on
every rising edge of the lane clock, two flops on the rising edge launch the
forwarded clock's falling edges, two on the falling edge launch its rising
edges, and one gate combines them. Each data and control flop stores the
complement of its bit and drives the pin from its inverted output through the
port buffer alone, so the data edges lead the forwarded clock's falling edge by
about that gate's delay. The pins' window runs from 30 ps before to 10 ps after
that edge once the uncertainties are taken off, so its centre lies 10 ps before
the edge. Each lane's flops and the forwarded clock's flops hang on one SLVT
BUFx12f behind the lane's clock multiplexer, since the slew at its 23 pins is
not covered by the common path's credit. The lane flops are SDFHx4, whose
clock-to-output at SS grows by 0.8 ps for each fF of load, against 5.5 ps for
an SDFHx1. The two flops that launch the forwarded clock's falling edges carry
unequal loads, since one also drives a scan input or lockup latch, and with
SDFHx1 their paths to ``tx_clk[l]`` lay 10 ps apart at SS. The late analysis
takes one and the early the other, so with the 5% derates each pin kept only 2
to 7 ps of its window (run port-fourth-pass). With SDFHx4 the lanes leave at
least 5.2 ps of hold and 4.1 ps of setup at SS and 7.9 ps at FF (run
port-fifth-pass). A lane's data flops sit in fences of four pins, since a fence
of two pins (1.6 um) is narrower than an SDFHx4. While the core domain is in
reset the toggle stops and ``tx_clk[l]`` stays high. Its first rising edge
comes at the falling edge of ``core_clk`` that follows the fourth rising edge
after ``core_rst_n`` rises. After a core reset the lanes carry four beats of
zeros, with ``c = 4'b0000``, before the first INIT. In scan shift these flops
are in the chains, so ``tx_clk[l]`` follows the chain data.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk`` (100 MHz). The top's node
comes first, then ``u_port0`` to ``u_port3`` and ``u_port7`` to ``u_port4``.
Each node adds one register stage. A frame is seven consecutive bytes with
``ring_*_valid`` high, and frames are separated by at least one cycle with
``valid`` low.

======  =====================================================================
Byte    Content
======  =====================================================================
0       ``{op[1:0], 2'b00, node[3:0]}``; op ``2'b01`` read, ``2'b10`` write
1       Register index
2 to 5  Data, least significant byte first
6       Status: the master sends ``8'h00``
======  =====================================================================

Node numbers are the port number for a partition and 8 for the top. The
addressed node answers in place as the frame passes: a read replaces the data
bytes, and every answer replaces the status byte.

=========  ==================================================================
Status     Meaning
=========  ==================================================================
``8'h00``  No node answered
``8'h01``  Done
``8'h02``  Not accepted: the core domain is in reset or the node's previous
           handshake is still busy. The master retries.
``8'h03``  No such register, a write to a read-only register, or a read of
           ``SNAPSHOT``
=========  ==================================================================

A write to a core register starts a request and acknowledge handshake to
``core_clk`` and is answered ``8'h01``. A write that arrives while the core is
in reset or a handshake is busy has no effect. Reads return the node's holding
registers, which a write to ``SNAPSHOT`` loads from the core domain in one
handshake. A read of a register that exists, ``SNAPSHOT`` aside, is answered
``8'h01``, also while the core is in reset. Holding registers clear on a ring
reset.

Partition registers:

=====  =================  ====  =====  =========================================
Index  Name               Bits  Reset  Meaning
=====  =================  ====  =====  =========================================
0      ``ID``             32    --     ``{16'h5842, 13'h0, port_id}``, read
                                       directly
1      ``PARTIAL_WORDS``  7     32     Eligibility threshold for partly stored
                                       packets, in words
2      ``LOCK_TIMEOUT``   16    1024   Cycles without progress before a locked
                                       packet is aborted
3      ``SNAPSHOT``       --    --     Write: copy every register below, and
                                       the two above, into the holding
                                       registers
4      ``RX_SEGMENTS``    32    0      Segments committed
5      ``RX_DROPS``       32    0      Segments dropped or discarded, those
                                       whose header shows a gap too big
                                       included
6      ``TX_SEGMENTS``    32    0      Segments sent, abort segments included
7      ``ABORTS``         32    0      Packets that the output ended as bad
8      ``STATUS``         4     0      ``{fm_enable, output p holds a lock,
                                       link up, lanes aligned}``
=====  =================  ====  =====  =========================================

Indices 1 and 2 read back their holding copy, which only a ``SNAPSHOT``
loads. Counters wrap.

Top registers (node 8):

=====  =================  ====  ============================================
Index  Name               Bits  Meaning
=====  =================  ====  ============================================
0      ``ID``             32    ``32'h58420100``, read directly
3      ``SNAPSHOT``       --    Write: copy ``LOCK_STATE`` into its holding
                                register
9      ``LOCK_STATE``     32    Nibble ``i``: ``{held, owner[2:0]}`` of the
                                lock on input ``i``
=====  =================  ====  ============================================

Clocks
------

==============  ==============  ======  ======================================
Clock           Source          Period  Relation
==============  ==============  ======  ======================================
``core_clk``    port, west      1.0 ns  Main
``rx_clk_<n>``  ``rx_clk[n]``   1.0 ns  Mesochronous, timed as asynchronous
``tx_clk_<n>``  ``tx_clk[n]``   1.0 ns  Generated from ``core_clk``, inverted
``ring_clk``    port, west      10 ns   Asynchronous
``test_clk``    port, west      10 ns   Scan shift only
==============  ==============  ======  ======================================

Lane ``n = 4p + l`` is lane ``l`` of port ``p``. In the partition the clock
names are the same with ``n = l``.

Receive lane data crosses to ``core_clk`` through the lane FIFO, whose Gray
pointers pass through two-stage synchronizers. Ring and core cross through the
request and acknowledge handshake, with the data held stable while the request
is up. Every crossing is bounded to one period of the faster clock.

The partition's ``core_clk`` and ``core_clk_tx[3:0]`` pins belong to one
clock, fed by the top's core tree. The partition is timed with the transmit
pins arriving later than ``core_clk`` by the partition's own tree insertion,
within early and late bounds that cover all 32 transmit pins of the plane (see
`Clock insertion`_). In scan shift the transmit lane flops form their own
chain segment behind a lockup latch.

Resets
------

====================  =======================================================
Reset                 Effect
====================  =======================================================
``core_rst_n``        Asynchronous assertion, released through a synchronizer
                      in each partition and at the top. Clears every core
                      register, pointer, queue, counter, lock and link state,
                      and each receive lane's FIFO pointers through the
                      lane's own reset synchronizer. Every link goes down.
                      Crosspoint contents are not cleared; the pointers make
                      them empty. A core register write that the ring
                      answered ``8'h01`` lands before the assertion, and is
                      then cleared, or not at all, whatever the reset's
                      width.
``ring_rst_n``        Clears the ring registers, holding registers and any
                      frame in flight. Core registers keep their values. A
                      handshake in progress still completes with the data
                      that was held, because the data register has no reset.
Receive lane          A lane has no reset input of its own. Its FIFO write
                      side is reset by ``core_rst_n`` through the lane's
                      reset synchronizer, which needs the lane clock. A lane
                      whose clock stops holds its link down until it runs
                      again and the link is brought up. A gap of three
                      periods or more between two rising edges of the lane
                      clock is always seen, and the link goes down before
                      any lane FIFO overflows (see `Deskew`_). A gap of
                      less than two periods is never seen, because a lane
                      whose phase steps by a whole period shows the same
                      pointers. The lane is then a word out of step with
                      the others, and the link stays up until a beat
                      breaks the receive rules.
====================  =======================================================

No port accepts a transfer while the logic behind it is in reset:

- While the core domain is in reset, every partition and top input on
  ``core_clk`` is ignored, every output is held at its reset value, and the
  ring answers core register writes with ``8'h02``. Outputs take their reset
  values by the second ``core_clk`` edge after ``core_rst_n`` falls, and
  ``tx_clk[l]`` stays high from the third.
- While the ring domain is in reset, ``ring_out_valid`` is low and ring input
  is ignored.
- While a lane is in reset, its FIFO is empty.

A domain leaves reset at the second edge of its clock after its reset pin
rises, when its synchronizer releases. From the next cycle on it takes every
input on ``core_clk``, so an access in the first cycle after the release is
handled as in any other cycle, and the links start bring-up. A ring node
cannot tell whether a byte in its first cycle out of reset starts a frame or
continues one that began during the reset, so it takes nothing until
``ring_in_valid`` has been low in a cycle after its release. A frame that
starts in the first ring cycle after the release, or earlier, is therefore
lost whole, and the master retries it; from the second cycle on frames are
answered normally. The ring side sees a
core reset through its own synchronizer, so core register writes are refused
from the assertion until two ring cycles after ``core_rst_n`` rises.

Every register takes a synchronous reset from its domain's reset synchronizer,
because ASAP7's scan flops have no asynchronous clear. Only the synchronizers
clear asynchronously.

Modes and scan
--------------

=========  ===============  ============  ======================================
Mode       ``test_mode``    ``scan_en``   Clocks
=========  ===============  ============  ======================================
``func``   0                0             As above
``shift``  1                1             Every domain root takes ``test_clk``
                                          through its ``clock_mux``
=========  ===============  ============  ======================================

Each partition has four scan chains, ``scan_in[k]`` to ``scan_out[k]``. The
top has four chains of its own and passes the partitions' chains to top-level
ports, 36 chains in all: chain ``4p + k`` is chain ``k`` of ``u_port<p>`` and
chains 32 to 35 are the top's. In the RTL the scan outputs are tied low; scan
flops are swapped in and chains stitched by placement after the floorplan.
``core_rst_n`` and ``ring_rst_n`` are held high during shift.

Sizes and margins
-----------------

Lane FIFO depth
~~~~~~~~~~~~~~~

A word takes at most four core cycles from its write to the moment the reader
sees it (one cycle for the write pointer register, two synchronizer stages and
up to one cycle of phase). The reader pops all four lanes together, so the
earliest lane holds its words up to two more cycles for deskew, 4 + 2 = 6
words in all. During alignment the deskew logic empties the lanes a cycle
after the reader sees 8 words behind a head, so a lane then holds at most
9 + 4 = 13 words, which needs more than 8 entries. The FIFO has 16, the next
depth that a Gray pointer supports. A lane that stops while the lanes are
aligned is seen two cycles after its synchronized write pointer stops, and the
lanes are emptied in the next cycle, so the other lanes then hold at most
6 + 3 = 9 words.

Credit round trip
~~~~~~~~~~~~~~~~~

From the read of a word at output ``j`` to the arrival at input ``i`` of a
segment that reuses its space:

===================================================  ======
Step                                                 Cycles
===================================================  ======
Free report from output ``j`` to input ``i``         2
Credit count to side word, waiting for a carrier     8
Transmit pipeline and lane flops                     4
Link and line card, both ways                        40
Receive lane FIFO and deskew                         7
Framer and write pipeline                            4
===================================================  ======

The round trip is 65 cycles. A line card that sends maximum segments at full
rate starts one every 32 cycles and needs 31 free words to do so, so at most
97 of the 128 words may wait for credit when it starts one. A maximum segment
is committed only after its trailer, 31 cycles after its header, and its first
word is read 7 cycles after the trailer leaves the deskew logic, 3 cycles
later than the write pipeline takes. The credit of each word therefore returns
31 + 3 + 65 = 99 cycles after the word is sent. The line card sends 94 words
in 99 cycles and 97 in 102, so 128 words allow a round trip of 68 cycles, a
margin of 3 cycles, and one flow of maximum segments runs at full rate.

Descriptor queue depth
~~~~~~~~~~~~~~~~~~~~~~

A 64 B segment is 10 link beats with 9 stored words. At full rate one such
segment arrives every 10 cycles. A descriptor is held from the segment's
arrival at the line card's transmitter until its credit returns: 10 cycles on
the link, up to 10 in the queue behind the segment being read, and the 65-cycle
round trip, 85 cycles or about 9 segments. Twelve descriptors cover that with
3 to spare, and 12 descriptors of 9 words (108) fit in 128 words.

Partial-packet threshold
~~~~~~~~~~~~~~~~~~~~~~~~

A partly stored packet starts only when its output will not soon run dry. Once
a synchronized flow runs, input and output move the same number of beats, so
the output keeps the lead it started with. Words arrive in whole segments, up to
31 at a time, so a lead of 32 words keeps the output busy until the next
segment is committed. ``PARTIAL_WORDS`` therefore resets to 32. It may be set
lower where line cards send short segments.

Egress FIFO depth
~~~~~~~~~~~~~~~~~

The egress FIFO covers the four-cycle read pipeline and the one beat per
segment that the trailer adds. Any depth from 8 to 24 does that, and 16 was
planned. The first synthesis counted 17,918 cells at 8 entries, 18,694 at 16
and 19,504 at 24, all below the planned 22,000, so ``EGRESS_FIFO_ENTRIES`` is
24, the depth that comes nearest.

Partition and die outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's cell area, at 58% utilization, sets its core area; its outline
is a 2:1 rectangle with the long edges north and south. The die is four
partitions wide. Its height is two partitions, two macro rows of 33.6 um
(8.36 um macros placed upright) and the spine between them, with no channel
wider than 12 um. The floorplan scripts derive both from the synthesized area.

Clock insertion
~~~~~~~~~~~~~~~

Insertion from the top's ``core_clk`` pin to every flop and macro is at most
595 ps, with skew of at most 100 ps. The budget is 300 ps from the top pin to a
partition's clock pins and 250 ps inside the partition. The top delays the
branches to the macros and to its own flops to the partitions' total, about
550 ps.

The skew is shared between the levels. Inside a partition, its core flops and
its transmit lane flops spread over at most 40 ps. The top keeps the eight
partitions' mean arrivals, the macros and its own flops within 60 ps of one
another. Each level checks its own share with its clock report, and the flat
report over both levels checks the sum.

The transmit lane pins ``core_clk_tx[l]`` are fed by the top's tree and arrive
later than the partition's ``core_clk`` pin by about the partition's own tree
insertion, less part of the insertion of the lane's own tree below the pin (a
port buffer, the lane's clock multiplexer and one buffer to its 23 flops, about
60 ps at SS). The lane flops then take the clock about 30 ps after the core
flops. The partition's constraints give these pins a source latency of the
insertion with early and late bounds of 60 ps either side, which the top's tree
must meet at every one of the 32 pins in sign-off's early and late analysis.
The early analysis at SS reads the pins up to 24 ps before the tree stage's
estimates, so the top takes off at most 30 ps. Paths from the core pipeline to
the transmit lane flops are closed against both bounds.

The crosspoint macros take their clocks through clock gates (see `Power`_).
The layout gives each gate the drive of the macro's 25 fF clock pin
(``ICGx5p33DC``, about 54 ps at SS) and sets it beside its macro, since no
tree is built below a gate with one sink, and the delay line of the macros and
the top's flops counts the gates in.

The top's core tree is a trunk of its own. The clock runs from the west pin
along the spine to the die centre, then as an H-tree through two half
centres to the four column nodes, each at the centre of a column on the
spine. Every path to a column node has the same length, and the trunk's nets
are routed on M6 and M7 alone, so the eight partitions' ``core_clk`` pins see
one insertion. Each column node drives the ``core_clk`` pins of its north and
south partition and the heads of two delay lines, one for each partition's
four ``core_clk_tx`` pins. The centre node also feeds the top's clock
multiplexer through a delay line ahead of its functional input, and the
multiplexer's output runs into two branches, one to the macros' clock gates and
one to the top's flops. The flow lengthens each delay line, a buffer at a time,
until its sinks trail the partitions' ``core_clk`` pins by the partition's mean
insertion, which the views record, taken as the mean of the slow and fast
corners. The views also record the lane trees' insertion. The delay lines are
of SLVT buffers, whose delay grows from the fast to the slow corner about as
the partitions' trees and the trunk's wires do. A clock gate with more than
one flop below it hangs higher in the top's tree until its flops take the
clock with the others, since the tree builder does not balance gated
branches. The tree builder makes no copies of a clock multiplexer in the
partition, since a copy would take the tester clock past the delay line that
balances it, and single-buffer chains that it strings below a top clock gate
are taken out again. The ring and tester clocks reach the partitions and the
multiplexers over H-trees of the same shape.

In shift the tester clock enters both top multiplexers through delay lines of
its own, sized at the tree stage on the mean of the two corners. The top's
flops lead the partitions' registers by 25 ps, because the shift port budgets
count from the mean of the top's flops and the partitions' transmit lane flops
launch the transmit outputs, and the ring registers take the tester clock with
the core flops. The receive lane inputs are sampled by no register in shift,
since every partition register then takes its scan input, so the top's shift
constraints set them false (``make shift-quiet-inputs`` shows it on the
partition's own netlist).

Power
-----

The top's grid has rails on M1 and M2, straps on M5 in the channels and over
the macros, on M6 and M7 over the whole die, and a mesh on M8 and M9, which
carry nothing else. The partitions join the top's M6 straps from their M5
supply pins, and the crosspoint macros their M5 straps from their M4 rails. No
M5 or M6 strap crosses the 2 um bands between the die edge and the
partitions, where the lane wires run straight from each die pin to the
partition pin beside it.

=======================  ===============================================  ====================
Layer                    Straps                                           Carries
=======================  ===============================================  ====================
M5                       0.12 um, VDD and VSS every 2.16 um               macros' M4 rails, rows
M6                       0.288 um, every 10.8 um                          partitions' M5 pins
M7                       0.544 um, every 10.8 um                          M6 to the mesh
M8, M9                   2.0 um, VDD and VSS 1 um apart every 10.8 um     the bumps' current
=======================  ===============================================  ====================

The mesh is sized from the current. At about 170 mW the plane draws about
0.25 A of each supply at 0.7 V. Fed at the bumps alone, the drop is the sum
of the spreading in M9 and M8 from each bump and the run down the straps to
the cells. The first routed top fed one point of the M9 strap under each of
24 bumps of each supply, through straps of 1.6 um every 21.6 um, and dropped
18.3% at 549 mW. Straps of 2 um every 10.8 um, the widest that M8 and M9
take, give each layer 2.5 times the conductance, and four feed points along
the strap under each 16 um pad take out most of the spreading at the pad. On
the first pass's netlist that grid dropped 5.3% at 467 mW (run
xbar-route-trial), which scales to about 1.9% at 170 mW. The bump rows stand
30 um apart, a third closer than that trial's 50 um, which brings the worst
cell nearer a bump and leaves the top's share of 2% with margin. Each row has
a bump on every fourth VDD strap of M9, VDD and VSS alternating like a
checkerboard, so that a bump feeds the M9 strap of its net under it.
``scripts/bumps.py`` places them from the routed DEF and writes them into the
sign-off configuration.

Sign-off's drop check counts each partition with the power of its own run and
each macro with 1.5 mW over its Liberty figure, which puts the plane at about
233 mW, or 0.33 A of each supply. At that current the top's own cells and
macros drop at most 1.89% on VDD and 1.98% on VSS (run xbar-fourth-pass). The
check draws each partition's current at one node of its middle M5 supply
stripe, where it reads 2.98%, while the partition takes the current over its
11 stripes and their crossings with the top's M6 straps.

The ``fakeregfile_128x64`` model draws 1.345 pJ on every rising and every
falling edge of its write and read clocks, whether or not the macro is
accessed. Clocked in every cycle, the 64 macros would draw 64 x 2 x 2.69 pJ at
1 GHz, or 344 mW. At most 8 macros are written and 8 read in a cycle, so
``xpoint_ram`` gates the write clock with the write enable and the read clock
with the read enable, each through a ``clock_gate``. The gate's enable comes
from the partition's boundary register and is timed like a flop's data input
at the gate. In shift, ``scan_en`` runs both clocks, as at every other clock
gate of the plane.

Interface timing
----------------

=========================  ================================================
Interface                  Timing at the pins
=========================  ================================================
Receive lane               Data and control valid from 300 ps before to
                           300 ps after the lane clock's rising edge
Lane skew within a port    Up to two cycles
Transmit lane              Data edges within 40 ps of the forwarded clock's
                           falling edge, at both corners
Fabric-manager status      Input delay 450 ps, output delay 400 ps, on
                           ``core_clk``
Register ring              Input delay 4.5 ns, output delay 5.0 ns, on
                           ``ring_clk``
=========================  ================================================

The partition's budgets for its inner ports follow from the top's: each is
registered at the partition boundary, so a top path runs from one boundary
register to another, to the lock arbiter's input registers, or to a crosspoint
macro and its clock gates, through wires and repeaters alone. The arbiter's
logic lies between its input and output registers, and its grant, deny and
busy registers drive the partitions' pins directly. The partition gives each
such input an input delay of 55% of the period and each output an output delay
of 45%, which leaves the top 550 ps of wire.

Targets
-------

At SS, 0.63 V, 100 C with 5% OCV, and hold also at FF:

- setup uncertainty 30 ps at 1 GHz and 300 ps at 100 MHz, hold uncertainty
  10 ps;
- core clock insertion at most 595 ps, skew at most 100 ps;
- receive lane capture spread at most 20 ps across each lane's 17 capture
  flops;
- SLVT at most 35% of cells;
- partition utilization 58%, top channels at most 12 um;
- static IR drop at most 1% in a partition and 2% at the top, with each macro
  drawing 1.5 mW;
- partitions route on M1 to M5, the top on M1 to M7, with power on M8 and M9.

Figures that rest on the ``fakeregfile_128x64`` views are estimates, because
that model is abstract and has one typical view.

Throughput
----------

Each port sustains one 64-bit beat per cycle. Under the workload of the
testbench, where every input sends at full rate under a fixed permutation,
the least busy egress port sends segment beats in at least 99.5% of the
cycles of the steady state.
