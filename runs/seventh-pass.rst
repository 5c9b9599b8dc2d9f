Seventh pass: the RTL mends laid out and signed off
===================================================

Both levels were built from the RTL with ``THREADS=8`` in a new build folder,
from a clean clone of the repository, and signed off with ``--record``. Run
port-seventh-pass is the partition of commit dbfb423, whose layout stages had
run from commit 1ef30d9 with the same inputs. Run xbar-seventh-pass is the
top of commit 8cdb01e on that partition's views, signed off again at commit
07302f0 with the narrowed pending list. The top's tree and ECO stages were
rerun in the same folder as their scripts changed, so the two runs are not
one uninterrupted ``make signoff``, and neither ``--release`` run was made.

The RTL carries seven mends: the epoch of each INIT beat, a stopped receive
lane (while the port is disabled and while the link is up), a lock grant
that comes after its packet ended, held side words at IDLE beats, a dropped
segment and a short header in consecutive beats, and a ring write around a
short core reset. The testbench judges each with a case that fails on the
RTL before the mends (``tb/README.rst``).

Layout
------

The partition placed and routed as before, with no stage changed. The top
needed two changes to its ECO and one trial of its tree:

- The first layout's ECO buffered ``u_port0/scan_out[2]`` in each of three
  rounds, but legalizing put every BUFx6f 29 um from the pin, because the row
  that the keep-out leaves between ``u_port0`` and the die's west edge is
  1 um long with a tap in it. The pin read 20.1 to 20.3 fF against its 18 fF
  limit. The ECO now gives a pin on a partition's west or east edge a BUFx4,
  which fits there, and clears the decaps around each spot. The buffer then
  stood 1.1 um from its spot, and one round left no pin near its limits.
- ``u_port4/core_clk_tx[1]`` took a 16.6 ps edge at FF against its 15.1 ps
  limit. Its pin lies 27 um along the band beyond the partition's outer edge,
  and its BUFx6f stands at the band's open west end. A BUFx12f there met the
  limit, but sign-off's drop check then read 3.44% (VDD) at that kind of
  buffer (``transmit_pin_5_1``), above the 3.06% at the partitions' load
  nodes, because the band's rails are fed from its ends only. The tree keeps
  the BUFx6f, and the edge is listed (``xbar:electrical:slew/func/FF`` and
  ``shift/FF`` in ``signoff/pending``).

================================  ==============  ==============  ==============
Figure                            First layout    BUFx12f trial   Final
================================  ==============  ==============  ==============
``u_port0/scan_out[2]`` load      20.3 fF (18)    met             met
``u_port4/core_clk_tx[1]`` at FF  16.6 ps (15.1)  met             16.6 ps (15.1)
Sign-off drop, worst node         not run         3.44% at a      3.06% at
                                                  band buffer     ``u_port7``
ECO pin buffers                   7, 1, 1         4, 0            7, 0
================================  ==============  ==============  ==============

The three ``dq_in_words`` inputs of ``u_port1`` that run xbar-sixth-pass
left over their budget meet it in this layout, so their pending row is gone.

Sign-off
--------

``runs/seventh-pass/signoff.txt`` has every check line of both runs.

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Sign-off, ``port``                     SIGNOFF PASS, 27 checks passed, the record
                                       written; setup +2.9 ps and hold +3.7 ps at
                                       SS, both on transmit lanes
Sign-off, ``xbar``                     SIGNOFF OPEN, 26 checks passed; slack open
                                       on the three narrowed ``tool:`` rows
                                       (transmit lane outputs only: -9.2 ps setup,
                                       -8.6 ps hold at SS, -2.8 ps setup at TT),
                                       electrical on the port buffers (``tool:``)
                                       and on the edge of ``u_port4``'s
                                       ``core_clk_tx[1]`` at FF (16.6 ps against
                                       15.1 ps, listed), ir at the partitions'
                                       load nodes (3.06% and 3.01%, ``tool:``)
Mutants                                partition 26 of 30 and 19 of 20, plane 27 of
                                       30 and 20 of 20 (``tb/README.rst`` gives the
                                       survivors)
Coverage                               partition 98.9% of lines and 99.1% of
                                       branches, plane 99.0% and 99.1%
Power, workload at TT                  235.2 mW for the plane, 10.80 mW for a
                                       partition (estimates)
=====================================  ============================================

Own checks
----------

``runs/seventh-pass/own_checks.txt`` has the lines of every target. Three
targets failed, each a listed miss in ``signoff/pending``.

=====================================  ============================================
Check                                  Result
=====================================  ============================================
Scan shift, both levels                pass: 4 and 36 chains; the broken netlists
                                       fail as they must
Reset simulation                       pass; the four broken copies fail
Grant latency, lock probe              pass: first word 6 cycles after the grant;
                                       lock answer 3 cycles, and no late grant
                                       synchronized (5 runs)
Flat timing, partition                 all four sessions pass: func SS +3.0 ps
                                       setup, +3.7 ps hold; FF +7.8 and +7.2 ps;
                                       shift FF hold +6.4 ps
Flat timing, top                       all four sessions pass: transmit windows
                                       +3.9 ps setup, +3.8 ps hold at SS; FF +8.1
                                       and +7.2 ps; shift FF hold +7.2 ps
Clock report                           pass: insertion 490 to 555 ps at SS, 318 to
                                       380 ps at FF, skew 64.8 and 62.3 ps; capture
                                       spread at most 1.1 ps; the transmit clock
                                       pins inside their latency bounds
Lane tables                            8 of 8 lanes in the partition, 64 of 64 in
                                       the plane
Layout figures                         pass: SLVT 2.3%, 1.6% and 2.2% of the
                                       partition, top and plane; utilization
                                       57.8% at the floorplan; widest channel
                                       11.00 um
Shift proof, scan inputs               pass; worst flat hold at a scan input
                                       +10.7 ps (``u_port0/scan_in[2]``, FF)
IR drop at the partitions' pins        pass: 1.44% (VDD) and 1.34% (VSS) against
                                       2%; 2.21% and 2.00% with the partition's own
IR stand-in                            FAIL (listed): 2.43% (VDD) and 2.29% (VSS)
                                       at the transmit clock buffers at the west
                                       band ends of ``u_port0`` and ``u_port4``
Boundary check                         FAIL (listed): 46 of 47 classes inside their
                                       budgets; ``core_clk_tx`` 0.9 ps over at FF
                                       on ``u_port4`` (``boundary.rst``)
View check                             FAIL (listed): 31,169 of 31,196 figures
                                       agree, 24 within the listed cause, 3 on
                                       ``u_port0``'s ``ring_in_data`` beyond it
Tests of the own checks                every failing case failed as it must
=====================================  ============================================

Hand-off, plane views and hold cells
------------------------------------

``make handoff`` wrote both levels' hand-off from these layouts. ``make
plane-view-check`` fails (listed): 4,531 of 30,096 figures differ by more than
3 ps, the transmit lane outputs reading up to 11.0 ps later through the
plane's view at SS, about 10 ps of it from the partitions' views, and their
early arrivals 0.3 to 2.0 ps later. ``make hold-cells`` counts 350 hold cells
at the top, 171 of which flat timing asks for (``hold_cells.rst``), against
577 and 226 in run xbar-sixth-pass.

What was not run
----------------

Neither ``--release`` run was made, and the two runs are not one
uninterrupted ``make signoff`` (see above). The first top layout's sign-off
was stopped after its electrical and slack checks, and the BUFx12f trial's
sign-off ran whole but is recorded only in the table above. The lane_stop
and late_grant runs' limits are in ``tb/README.rst``.
