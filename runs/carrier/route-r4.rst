==================================================
Carrier run 4: frozen outline to GDS and sign-off
==================================================

Run 4 is the partition of the frozen RTL on the frozen outline (69.12 x
90.72 um), from synthesis to GDS and views in ``build/carrier`` with
``NUM_CORES`` = 8, then a whole ``signoff run signoff/carrier.toml``. The
flow is that of commit 7627689. Synthesis and placement ran before the
flow's repairs were moved to the slow corner alone; the tree, routing and
the final stage ran with it.

Stages
======

==========================  ====================================================
Stage                       Outcome
==========================  ====================================================
synthesis                   24,983 cells, 22,729 logic, 3,379.2 um2
scan stitch                 chains of 183 (d4), 458 (d2), 2,418 and 2,418 (core)
                            flops, 7,624 um of scan wire
clock tree                  means core 413.0, d2 411.1, d4 411.4 ps after 9 and
                            11 balance stages; setup met; 4,414 hold buffers
                            with a 35 ps margin at the slow corner
global route                no overflow, 28.8% of M2 to M6 in use
detailed route              1 h 30 min; 9,533 violations after the first pass,
                            then 1,050, 769, 18, 6, 0
final                       29,789 cells, 73.6% of the core, setup +37.4 ps
==========================  ====================================================

The first attempt at the tree stopped with ``[ERROR RSZ-0060] Max buffer
count reached`` after 5,274 hold buffers. Its worst miss was -123 ps on the
scan input of the first flop of the d2 chain, fed straight from
``scan_in[2]``. That miss does not exist at any single corner: with both
corners loaded, OpenSTA gave d2 the slow corner's latency up to its divider
at the fast corner, about 150 ps too late. The flow now repairs at the slow
corner alone. A second attempt with a 10 ps hold margin left the fast
corner at -19 ps, so the margin went to 35 ps, which still left -10.7 ps at
the fast corner and cost 4,414 buffers (8% of the area).

Clock report
============

``scripts/clock_report.tcl`` on the final database with its SPEF::

  core        4841    386.8    402.7    416.8      595  ok
  d2           460    406.8    414.1    421.0      714  ok
  d4           185    417.9    420.1    421.8      714  ok
  core       30.0      100  ok
  core   d2      u_line/line_length                               98    84.2    100  ok
  clock report of carrier: every limit met

Sign-off
========

``signoff run signoff/carrier.toml``: 21 checks passed, among them lvs, drc,
routing, grid, ir, power, gatesim, equiv, rtl, clocks, sdc, constrained,
exceptions and coverage::

  FAIL  structure    fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], ...
  FAIL  crossings    fail unlisted/shift: 6 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_clocks.u_sync_d4.stages[1] (core)
  FAIL  electrical   fail slew/func/FF: 10 pins over; worst u_table/_19548_/A1 0.3251 ns (at most 0.32)
  FAIL  slack        fail hold/func/FF: -0.01684 ns (at least 0), u_line/u_fifo/entry[0].stored[117]$_DFF_P_/QN to u_line/line_data[117]$_DFFE_PP_/D; 210 of 11014 endpoints miss
  FAIL  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught
  ERROR record       error run: runs/signoff.csv has no row for carrier
  ir drop/VDD 0.39043 % (at most 0.5), 2.73 mV at clkbuf_leaf_76_clk_regs (66.312, 76.95)
  ir drop/VSS 0.339 % (at most 0.5), 2.37 mV at clkbuf_leaf_76_clk_regs (66.312, 77.22)
  power total 6.081 mW on the run test=workload,seed=1, mode func, corner TT

The structure and crossings failures were configuration: bits 31 to 9 of
``cfg_wdata`` are read by nothing, since the only writable partition words
have nine bits, and the reset's crossing had no entry for the shift mode.
Both are now listed in ``signoff/carrier.toml`` with their reasons. A
second whole run with ``--record`` (which wrote ``runs/signoff.csv``) then
gave::

  SIGNOFF FAIL carrier (not signed off): 23 passed; failed: mutants, slack, electrical

Hold, slew and the partition's mutation draw stand in ``signoff/pending``,
written while the second run was under way.

=====================  ===============  ===============
Figure                 run 3 (tree)     run 4 (routed)
=====================  ===============  ===============
core mean arrival      407.4 ps         402.7 ps
crossing skew, worst   89.7 ps          84.2 ps
setup, SS              -35.4 ps         +37.4 ps
hold, FF               n/a              -16.8 ps
hold buffers           3,573            4,414
=====================  ===============  ===============

.. image:: route-r4.png

Not checked
===========

No fast-corner hold ECO was run. The views were written but the top was
not yet built on them.
