Fragaria-XBAR interfaces
========================

This page lists every port of both levels and says what happens where two
requests meet on one resource. The link format, the ring frames and the
registers are in the *Fragaria-XBAR specification*.

Top level (``fragaria_xbar``)
-----------------------------

Lane ``n = 4p + l`` is lane ``l`` of port ``p``. Bus ``rx_data[16n+15:16n]``
belongs to lane ``n``.

=======================  ====  =====  ===========  =================================
Port                     Dir   Width  Clock        Function
=======================  ====  =====  ===========  =================================
``core_clk``             in    1                   Core clock, 1.0 GHz
``core_rst_n``           in    1      async        Core reset, active low
``ring_clk``             in    1                   Ring clock, 100 MHz
``ring_rst_n``           in    1      async        Ring reset, active low
``test_clk``             in    1                   Scan shift clock, 100 MHz
``test_mode``            in    1      static       Selects ``test_clk`` at every
                                                   clock root
``scan_en``              in    1      test_clk     Scan shift enable
``scan_in``              in    36     test_clk     Scan chain inputs
``scan_out``             out   36     test_clk     Scan chain outputs
``rx_clk``               in    32                  Receive lane clocks
``rx_data``              in    512    rx_clk_<n>   Receive lane data
``rx_ctl``               in    32     rx_clk_<n>   Receive lane control bits
``tx_clk``               out   32                  Forwarded transmit clocks
``tx_data``              out   512    tx_clk_<n>   Transmit lane data
``tx_ctl``               out   32     tx_clk_<n>   Transmit lane control bits
``fm_enable``            in    8      core_clk     Port enable, one bit a port
``fm_link_up``           out   8      core_clk     Link up, one bit a port
``fm_error``             out   8      core_clk     One-cycle pulse for each error
``ring_in_valid``        in    1      ring_clk     Ring byte valid
``ring_in_data``         in    8      ring_clk     Ring byte
``ring_out_valid``       out   1      ring_clk     Ring byte valid
``ring_out_data``        out   8      ring_clk     Ring byte
=======================  ====  =====  ===========  =================================

``fm_enable`` is registered at the top and again at the partition, so a change
acts three cycles later. The lock arbiter takes it through an input register
of its own, as it takes the lock requests. ``fm_link_up`` and ``fm_error`` are
registered in the partition and at the top.

Each receive and transmit lane carries 16 data bits and one control bit of the
link's beats (*Fragaria-XBAR specification*, "Link format"). In the lane words
of INIT and INIT_ACK beats, bit 8 (``rx_data[16n+8]`` and ``tx_data[16n+8]``)
is the link's epoch. The plane sends its own in INIT and aligns only on
INIT_ACK words that return it.

Port partition (``xbar_port``)
------------------------------

Every port but the clocks, resets, scan, ``port_id`` and the lane ports is
registered at the partition boundary.

Clocks, resets and test:

======================  ====  =====  ====================================
Port                    Dir   Width  Function
======================  ====  =====  ====================================
``core_clk``            in    1      Core clock for all but the lane flops
``core_clk_tx``         in    4      Core clock for transmit lane ``l``
``core_rst_n``          in    1      Core reset
``ring_clk``            in    1      Ring clock
``ring_rst_n``          in    1      Ring reset
``test_clk``            in    1      Scan shift clock
``test_mode``           in    1      Scan mode
``scan_en``             in    1      Scan shift enable
``scan_in``             in    4      Scan chain inputs
``scan_out``            out   4      Scan chain outputs
``port_id``             in    3      Port number, tied at the top
======================  ====  =====  ====================================

Lanes, status and ring:

======================  ====  =====  ============  ========================
Port                    Dir   Width  Clock         Function
======================  ====  =====  ============  ========================
``rx_clk``              in    4                    Receive lane clocks
``rx_data``             in    64     rx_clk_<l>    Receive lane data
``rx_ctl``              in    4      rx_clk_<l>    Receive control bits
``tx_clk``              out   4                    Forwarded clocks
``tx_data``             out   64     tx_clk_<l>    Transmit lane data
``tx_ctl``              out   4      tx_clk_<l>    Transmit control bits
``fm_enable``           in    1      core_clk      Port enable
``fm_link_up``          out   1      core_clk      Link up
``fm_error``            out   1      core_clk      Error pulse
``ring_in_valid``       in    1      ring_clk      Ring byte valid
``ring_in_data``        in    8      ring_clk      Ring byte
``ring_out_valid``      out   1      ring_clk      Ring byte valid
``ring_out_data``       out   8      ring_clk      Ring byte
======================  ====  =====  ============  ========================

Crosspoint buses, all on ``core_clk``. Port ``p`` drives the write bus of
row ``p`` and the read address of column ``p``:

======================  ====  =====  ==============================================
Port                    Dir   Width  Function
======================  ====  =====  ==============================================
``xw_data``             out   64     Write data of row ``p``
``xw_addr``             out   7      Write address of row ``p``
``xw_en``               out   8      Write enable of crosspoint ``(p, j)``, bit ``j``
``xr_addr``             out   7      Read address of column ``p``
``xr_en``               out   8      Read enable of crosspoint ``(i, p)``, bit ``i``
``xr_data``             in    512    Read data of crosspoint ``(i, p)`` in
                                     ``[64i+63:64i]``, valid the cycle after
                                     the macro captures the address
======================  ====  =====  ==============================================

Notices between partitions, all on ``core_clk``. The top wires them point to
point: bit ``j`` of port ``i``'s ``cm_out_valid`` becomes bit ``i`` of port
``j``'s ``cm_in_valid``, and so on.

=====================  ====  =====  ==================================================================
Port                   Dir   Width  Function
=====================  ====  =====  ==================================================================
``cm_out_valid``       out   8      Notice from this input to output ``j``, bit ``j``
``cm_out_info``        out   8      ``{abort, start, end, len[4:0]}``: a commit notice
                                    when ``abort`` is 0, an abort notice when it is 1
``cm_in_valid``        in    8      Notice from input ``i`` to this output, bit ``i``
``cm_in_info``         in    64     Notice fields of input ``i`` in ``[8i+7:8i]``
``dq_out_valid``       out   8      Free report from this output to input ``i``, bit ``i``
``dq_out_words``       out   5      Words freed, 0 to 31
``dq_out_desc``        out   1      One descriptor freed
``dq_out_sync``        out   8      Synchronization request to input ``i``, bit ``i``
``dq_in_valid``        in    8      Free report from output ``j`` to this input, bit ``j``
``dq_in_words``        in    40     Words freed by output ``j`` in ``[5j+4:5j]``
``dq_in_desc``         in    8      Descriptor freed by output ``j``, bit ``j``
``dq_in_sync``         in    8      Synchronization request from output ``j``, bit ``j``
``lk_req_valid``       out   1      Lock request
``lk_req_input``       out   3      Input whose lock is requested
``lk_rel_valid``       out   1      Lock release
``lk_rel_input``       out   3      Input whose lock is released
``lk_grant``           in    1      The request that stood on the pins two cycles earlier is granted
``lk_deny``            in    1      That request is denied
``lk_busy``            in    8      Bit ``i``: the lock on input ``i`` is held
=====================  ====  =====  ==================================================================

A commit notice has one bit of ``cm_out_valid`` set. An abort notice may have
several, one for each output whose open packet is aborted.

Where requests meet
-------------------

=============================================  ==============================================
Requests in one cycle                          Outcome
=============================================  ==============================================
Two or more outputs ask for the lock on one    Granted to the first at or after that input's
free input                                     round-robin pointer, denied to the others
An output asks for a lock that is held         Denied
A release and a request for one input          The release acts first, so the request is
                                               judged on a free lock
A grant arrives as its packet starts, or       The lock belongs to that packet and is
after the packet started as a complete one     released when its last segment starts to leave
A grant arrives after its packet's last        The output sends no synchronization request
segment started                                and releases the lock when the packet ends, or
                                               at once if it has ended; the input's next
                                               packet asks for a lock of its own
A grant meets the read of its packet's only    The synchronization request may or may not be
segment, on ``xr_addr`` two or three cycles    sent, and the lock is released by the time the
after ``lk_grant``                             packet ends
A grant arrives for an input with nothing      The output sends no synchronization request
queued                                         and gives the lock back in the next cycle
A disabled output holds or asks for a lock     The arbiter frees its locks and denies it
An output holds or asks for the lock on a      The arbiter frees the lock and denies the
disabled input                                 request, and the output forgets a held lock
                                               when ``lk_busy`` shows it free
An abort notice and the read of that           The notice acts on the queue after the read, so
input's only queued descriptor at one output   the output ends the packet after that segment
A commit and an abort notice from one input    Never in one cycle: the abort is sent first
to one output                                  and the commit one cycle later
Free reports from several outputs to one       Each output has its own report lines, and
input                                          every report counts
A free report and a segment's trailer for one  Both count in that cycle; the room check of
crosspoint                                     the segment was made at its header
A synchronization request and a changed        The synchronization request takes the next
credit waiting for one side word               side word
A ring write to a core register while the      Answered ``8'h02``, with no effect
node's handshake is busy
A ring write to a core register during a core  Answered ``8'h02``, with no effect
reset or in the two ring cycles after it
A core reset while an answered write's         The write lands before the reset, which
handshake is in progress                       clears it, or not at all
A ring read during a handshake or a core       Answered ``8'h01`` from the holding registers
reset
A ``SNAPSHOT`` and a counter event in one      The order is free: the snapshot may or may
core cycle                                     not include that event
=============================================  ==============================================

A read on ``xr_addr`` in the cycle of ``lk_grant`` or the one after belongs to
a segment that started before the grant.
