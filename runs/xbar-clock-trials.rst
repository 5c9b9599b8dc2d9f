Top clock and shift trials
==========================

These runs rebuilt the top from its clock tree stage, each with the fixes
that the one before it called for, and judged them with sign-off's slack and
electrical checks (``signoff run signoff/xbar.toml --only
parasitics,slack,electrical --out ...``) and with arrivals read from the
router's own extraction of the routed top, through the partition's views.
Arrivals are the late ones, in ps; "partitions" is the mean of the eight
``core_clk`` (or ``test_clk``) pins plus the partition's own mean insertion.

========  ==================================================================
Run       Change
========  ==================================================================
a         Clock layer range M6 to M7 for the trunks; the tester clock's lines
          sized at the tree stage; nets over their slew limit on the global
          routes repaired alone; hold margin 15 ps
b         as a, with SLVT delay lines, and the ring node's capture gate hung
          three tree buffers higher
c         as b, with the core line ahead of the multiplexer's functional
          input, the top's flops 25 ps ahead of the partitions in shift, the
          repair limit at 220 ps, the receive lane inputs false in shift, and
          the partition of run port-window-b
d         as c, on the partition of run port-fourth-pass; the layout of run
          xbar-third-pass
e         as d, with the transmit lane pins aimed 30 ps below the partition's
          insertion rather than 50, on lines of SLVT BUFx2 that grow until the
          pins reach their target
f         as e, with a setup margin of 10 ps in the repair on the global
          routes
g         as f, after release 1.0, with the hold margin of the shift repair
          at 10 ps rather than 5
========  ==================================================================

==========================  ==============  ==============  ==============  ==============
Figure                      second pass     a               b               c
==========================  ==============  ==============  ==============  ==============
core_clk pins, SS           282 to 344      255 to 267      253 to 268      249 to 259
partitions, SS / FF         507 / --        460 / 320       459 / 320       454 / 315
macros, SS / FF             462 / --        483 / 301       479 / 308       453 / 289
top flops, SS / FF          469 / --        496 / 307       476 / 308       469 / 300
latest top flop, SS         535             557             481             475
shift: top flops less       +180 / +52      +27 / -28       +7 / -26        -11 / -41
partitions, SS / FF
slews over the limit        28              1 (509 ps)      --              0
hold at FF                  -6.9 ps         met             --              met
hold in shift               -100 ps         -72.9 ps        --              met
transmit windows, views     -16.1 / -19.3   -18.3 / -19.1   --              -12.7 / -16.7
(setup / hold, SS)
==========================  ==============  ==============  ==============  ==============

The second pass's figures are those of run xbar-second-pass, read the same
way. Run b was judged by its arrivals only. Run d read as run c did:
-12.8 ps of setup and -16.8 ps of hold on the transmit windows through the
views, with everything else in these checks met but the port buffer check
(``signoff/pending``).

In run xbar-third-pass the clock report, judged against the partition's own
source latency bounds (138.6 to 258.6 ps at SS), found every transmit lane pin
5 to 8 ps before the early bound at SS: the early analysis reads the pins up
to 24 ps before the tree stage's estimates. In run e the pins came 144 to
163 ps (early) and 166 to 188 ps (late) after ``core_clk``, inside the
bounds, with flat skew at 86.6 ps at SS and 77.8 ps at FF, since the lane
flops now take the clock later than the core flops. Run e also missed setup
by 4.4 ps on one notice path from ``u_port4`` to ``u_port3``, across the die,
which its repair on the global routes had left with no margin. Run f repaired
with 10 ps of margin: its slack and electrical checks show only the pending
rows, and its clock report passes (skew 86.3 ps at SS, 77.3 ps at FF).

Flat timing of run release-1.0 read -1.8 ps of shift hold at FF from
``scan_in[20]`` into a scan flop of ``u_port5``, where the top's sign-off,
through the partition's view, passed: hold inside a partition reads a few ps
worse flat than through its view. Run g repaired shift hold with 10 ps of
margin. Its slack and electrical checks show only the pending rows, and flat
timing in shift at FF reads +1.4 ps on the same path (``make flat-timing
TIMING_XBAR_RUN=<trial> TIMING_MODES=shift TIMING_CORNERS=fast``). Run g came
after the release; ``make signoff`` ran on it in run post-release.

Causes and fixes
----------------

- **Column skew.** In run xbar-second-pass the router put up to 95 um of the
  core trunk's spine, centre and half nets on M4 and 43 um on M2, and more on
  the west half than on the east one, so the partitions of columns 1 and 3
  took the clock 59 ps apart. Clock nets that reach no register take the
  clock layer range, now M6 to M7, and the pins lie within 10 to 15 ps.
- **Corners.** With RVT delay lines the top's macros and flops came 37 ps
  after the partitions at SS and 9 ps before them at FF (run a, stage
  estimates), since an RVT buffer slows by 1.75 times from FF to SS and the
  trunks' wires by 1.33. With SLVT lines the swing fell to 28 ps.
- **Gated flops.** The ring node's 32 capture flops, below their clock gate,
  came 60 ps after the top's other flops at both corners, and alone took the
  flat skew over its limit. Their gate now hangs higher in the tree.
- **Shift.** Sized on the global routes, the tester clock's line had read the
  trunks 120 ps slower than extraction did at FF and left the top's flops
  180 ps after the partitions at SS. Sized at the tree stage, the top's flops
  came early enough for the transmit outputs at SS in run c only once they
  led the partitions by 25 ps on the mean of the corners. The receive lane
  inputs then missed hold by up to 73 ps at FF through the partition's view,
  which holds no case analysis on ``scan_en``. In shift every partition
  register takes its scan input, so they are false in shift, with the proof
  in ``make shift-quiet-inputs``.
- **Slew.** The scan nets from the west pins to the far partitions had been
  repaired on M6 and M7 estimates, and the clock multiplexers' select nets
  were held with their multiplexers. Nets over 220 ps on the global routes
  are now repaired with every other net held, and the select nets are free.
