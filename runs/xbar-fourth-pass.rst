Top, fourth full sign-off
=========================

This run rebuilt the top on the partition of run port-fifth-pass, with the
flow of commit ecc69d0 (the crosspoint enables open to hold repair, and the
scripted setup ECO), and ran the whole sign-off with ``--record`` after the
partition's own sign-off. It ended in ``SIGNOFF OPEN`` with 26 checks passed:
``slack``, ``electrical`` and ``ir`` are open on their pending rows, each a
``tool:`` row, and ``levels`` passes for the first time. A first run on the
same layout, made before the partition's sign-off had been run in this build
folder, failed ``levels`` ("no run of its own has judged this GDS"), and with
no partition power to load its drop check read 1.81% and 1.90%; its
figures were not kept.

What was run
------------

::

    make layout THREADS=8
    signoff run signoff/port.toml
    signoff run signoff/xbar.toml --record
    make flat-timing clock-report lane-table layout-figures ir-standin THREADS=4
    make scan-shift-xbar

``runs/xbar-fourth-pass/`` holds the flow's lines (``layout.txt``), every
check of sign-off with its open items (``signoff.txt``) and the project's own
checks (``own_checks.txt``). ``doc/lane_table.rst`` is the lane table of this
run.

Figures
-------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Synthesized cells, top                 1,740
Cells after routing, top               12,466 (1.4% SLVT; 2.1% over the plane)
Die                                    103,664 um2 (goal 106,000)
Router violations, DRC, LVS            0, pass, pass
Setup, SS                              +8.6 ps (write data bit
                                       ``u_xpoint_4_3`` ``wdata_in[51]``, after
                                       the ECO's one swap)
Hold, SS / FF, functional              +51.1 / +13.6 ps
Hold, FF, shift                        +5.5 ps (``scan_in[21]`` into ``u_port5``)
Transmit windows through the views     -9.0 ps setup, -8.2 ps hold at SS; -2.9 ps
                                       setup at TT (``tool:`` row)
Transmit windows, flat                 64 of 64 lanes met; +4.0 ps setup and
                                       +5.1 ps hold at SS at worst
Slew, load, fan-out                    met
Static IR drop                         2.98% on VDD, 2.93% on VSS at the
                                       partitions' load nodes; 1.89% and 1.98% at
                                       the top's own cells and macros
                                       (``make ir-standin``)
Power, workload at TT                  232.8 mW (macros 217.1 mW, with each
                                       partition at the 10.49 mW of its own run)
Core insertion, flat                   471 to 526 ps at SS, 312 to 362 ps at FF
                                       (limit 595)
Core skew, flat                        54.7 ps at SS, 50.3 ps at FF (limit 100)
Receive lanes, flat                    capture spread at most 1.2 ps
Scan shift                             pass, 36 chains
Mutants caught                         27 of 30, 20 of 20 in control logic
Gate-level runs                        24 of 24 pass
=====================================  ============================================

Open items
----------

- ``slack``: the transmit windows through the partition's views. The
  partition alone meets ``tx_data[27]``'s setup with +4.2 ps and
  ``tx_data[50]``'s hold with +5.1 ps at SS; the top reads -9.0 and -8.2 ps,
  13.2 and 13.3 ps less. The partition's own timing credits 11.8 ps of common
  clock path between a lane's data and forwarded clock, from the
  ``core_clk_tx`` pin through the lane multiplexer and buffer (late 67.0 ps,
  early 56.5 ps, and 1.3 ps of net), which a Liberty view cannot carry. The
  rest, 1.4 to 1.5 ps, is the 5% derates on the longer arcs at the 98 ps
  slew that the top's lane clock net brings to the pin (data arc 129.2 ps
  early, forwarded clock arc 167.4 ps late; the top's own credit up to the
  pin is 54.7 ps). Flat timing, which credits the whole common path, meets
  every window.
- ``electrical``: the port buffer check cannot see the partitions' own port
  buffers through their abstract, as in run xbar-third-pass.
- ``ir``: tried again with the sign-off command's version 1.6d. It loads each
  partition's 15.0 mA at one node of its middle supply stripe and reads
  2.98% and 2.93% there; the top's own cells and macros read 1.89% and 1.98%.
- Flat timing: every session passes but shift at FF, at -0.5 ps from
  ``scan_in[3]`` into ``u_port0``'s receive lane 3 chain, where the top read
  through the view meets with +5.5 ps at worst. The view's hold arc at a
  scan input carries no derate on the partition's 175 ps of tester clock
  path to the capture flop, which flat timing derates by 5%; the top's shift
  hold repair took a margin of 10 ps for it, 0.5 ps too little here.
