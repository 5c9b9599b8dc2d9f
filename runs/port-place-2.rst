port-place-2: placement after the design fixes
==============================================

Commit 626eb05, ``make place-port``.

The receive accounting's gap decision is now registered a cycle after the
header, and the ring counters carry between two registered halves.

================================================  =========  =========
Path                                              Before     After
================================================  =========  =========
``gap_words`` to ``space_words``                  +19.4      removed
Worst ``space_words`` endpoint                    +19.4      +100.0
Ring counter (``aborts``)                         +24.2      +119.3
``core_clk`` group                                +19.4      +55.8
================================================  =========  =========

The ``core_clk`` group is now limited by a scan lockup latch feeding a scan
input, not by logic. The transmit windows are those of port-place-txclk.
