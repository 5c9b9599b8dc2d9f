port-place-txclk: forwarded clock from matched flops
====================================================

Commit 0aca58f, ``make place-port``, each corner measured in a session of its
own with propagated clocks.

The forwarded clock was a single inverter of the lane clock, so its edge led
the data by the scan flop's clock-to-output. It is now launched by rising-edge
flops of the data flops' kind through one gate, and each lane's data flops,
forwarded-clock cells and port buffers sit in a fence of their own. The timer
takes the generated clock by its edges (``-edges {2 3 4}``); with
``-divide_by 1 -invert`` it mixed the two launching flops through the output
gate and lost the common-path credit.

Window slack per lane (ps), lanes 0 to 3:

==========  ================================  ================================
Corner      Before                            After
==========  ================================  ================================
SS setup    -96.8 / -103.9 / -110.8 / -120.4  -8.8 / -4.9 / -8.5 / -10.9
SS hold     +85.5 / +84.6 / +83.2 / +80.5     -23.2 / -23.4 / -24.0 / -21.3
FF setup    -41.1 / -46.3 / -52.5 / -58.5     +3.7 / +6.1 / +3.6 / +2.3
FF hold     +57.5 / +55.9 / +52.7 / +50.5     +4.0 / +3.3 / +3.1 / +4.4
==========  ================================  ================================

At SS the data path's own rise and fall spread plus 5% OCV is about 38 ps on
lane 0, which takes almost all of the 40 ps window before the clock's own
spread counts. The window is still open at SS and is listed for the clock
tree stage, where each lane's flops hang on one buffer of their own pin.
