=====================================================
Carrier run 7: the partition rebuilt from the checkout
=====================================================

Run 7 is the partition built again from synthesis to GDS by the committed
flow (``make carrier-final NUM_CORES=8``, commits 7e2e17d to 86af8da), in a
build folder that started empty, then its views and a whole sign-off run.
Synthesis, placement, the tree and the fast-corner stage after global
routing ran unchanged from run 6's flow; the ECO stage's changes in these
commits are either named by the top only (``ECO_DELAY_CELLS``,
``GRT_LAYERS_TCL``) or concern the routed round, described below.

Stages
======

Elapsed times at 8 threads, from the stage logs::

  1_2_yosys 0:41   3_3_place_gp 0:57   4_1_cts 2:41   5_1_grt 3:12
  5_2_route 53:11  6_report 1:31

The tree repaired hold at the slow corner with 4,448 buffers (35 ps
margin); the fast-corner stage after global routing then found::

  [INFO FLW-0940] eco before: hold -5.6 ps, setup 231.1 ps, slew misses 0, capacitance misses 0
  [INFO RSZ-0032] Inserted 602 hold buffers.
  [INFO FLW-0940] eco after round 0: hold 8.3 ps, setup 210.0 ps, slew misses 0, capacitance misses 0

and stopped after that round, since hold and slew were met. Detailed
routing passed from 9,564 violations to 0 in 49 min 39 s (peak 10.8 GB)::

  [INFO DRT-0199]   Number of violations = 9564.
  [INFO DRT-0199]   Number of violations = 1156.
  [INFO DRT-0199]   Number of violations = 863.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.

Routed ECO: dropped
===================

The routed round (``ECO_STAGE = route``) found hold at FF of +1.9 ps on the
extracted block and put in 56 buffers at its 5 ps margin::

  [INFO FLW-0940] eco before: hold 1.9 ps, setup 220.7 ps, slew misses 0, capacitance misses 0
  [INFO FLW-0942] eco: 2363 nets routed again (112 on changed cells)
  [ERROR DRT-1231] Pin u_table/entry\[15\].sdus_q\[12\]$_DFF_P_/SE does not have access point

Its retry found no pin twice: first it read the stage's log, which the pipe
had not yet written, then it looked the pin up without the backslashes that
the database keeps. With both mended (commits 7e2e17d and 59caa7b) the net
lost its wires and the router ran again, but stood at 534 violations (M1
and M2 spacing) through all 64 passes (22 min at 8 threads). That database
is kept in ``build/carrier/eco_r7_failed``. The stage now keeps no routed
patch that is not clean (commit 86af8da), and the flow's own final database
was made again from ``5_route.odb`` (``do-finish do-gds``). Run 7's final is
therefore the block as the flow routed it, with no routed ECO.

Sign-off
========

``make carrier-views``, then ``signoff run signoff/carrier.toml --out
build/signoff/carrier -j 4 --record``::

  PASS  lvs          7 of 7 items passed, 78 s
  PASS  slack        36 of 36 items passed, 145 s
  PASS  routing      6 of 6 items passed, 229 s
  PASS  ir           2 of 2 items passed, 594 s
  PASS  drc          3 of 3 items passed, 859 s
  PASS  mutants      2 of 2 items passed, 1103 s
  figures: ... placed_cells=30449 utilisation_pct=74.3 wire_length_um=129962 power_mw=6.1018
    setup_slack_ns=0.050871 hold_slack_ns=0.00191 ir_drop_pct=0.377 clock_skew_ns=0.043 ...
  SIGNOFF PASS carrier: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Worst slack by corner (func; shift has the same hold): setup +50.9 ps SS,
+161.0 TT, +219.7 FF; hold +31.7 ps SS, +15.0 TT, +1.9 FF.

Own checks on the final database (``build/signoff/own``):
``scripts/clock_report.tcl`` core 394.1 ps mean (367.0 to 413.2), d2 416.2,
d4 423.0, skew 46.3 / 11.9 / 4.1 ps, every crossing within 100 ps;
``scripts/vt_utilization.tcl`` 30,449 cells, SLVT 12.7%, utilization 74.3%;
``scripts/scan_shift.sh carrier`` PASS in 71 s.

=====================  ===============  ===============
Figure                 run 6            run 7
=====================  ===============  ===============
cells                  30,611           30,449
core utilization       74.6%            74.3%
setup, SS              +49.7 ps         +50.9 ps
hold, FF               +2.7 ps          +1.9 ps
hold, TT               +12.9 ps         +15.0 ps
IR drop                0.39%            0.38%
power (TT, workload)   6.09 mW          6.10 mW
core mean insertion    402.6 ps         394.1 ps
verdict                SIGNOFF PASS     SIGNOFF PASS
=====================  ===============  ===============

Hold at FF is 1.9 ps, under the 4 to 6 ps by which flat timing has read a
partition's hold worse than the partition alone; the routed round that was
meant to leave 5 ps failed as above, so the flat run at the top decides it.

.. image:: route-r7.png
