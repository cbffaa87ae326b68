===============================================
Carrier run 6: routed ECO for slew and hold
===============================================

Run 6 is run 5's routed database with one more fast-corner round on its
extracted parasitics (``flow/common/fast_eco.tcl``, ``ECO_STAGE = route``),
then the flow's final report and GDS again (``do-6_report do-gds``), the
hand-off views and a whole sign-off run. It ran in ``build/carrier`` with
``NUM_CORES = 6``; run 5's final files are kept in ``build/carrier/pre_eco2``.

First try: wires lost
=====================

The first try repaired at a 10 ps margin and routed again the nets of the
378 changed cells and of every cell within a 2 um bin of them::

  [INFO FLW-0940] eco before: hold 0.6 ps, setup 228.8 ps, slew misses 11, capacitance misses 0
  [INFO FLW-0941] eco first: 378 new or resized cells
  [INFO FLW-0942] eco: 12864 nets routed again (756 on changed cells)
  [INFO FLW-0940] eco after: hold 8.3 ps, setup 227.2 ps, slew misses 21, capacitance misses 0

Detailed routing took 1 h 35 min and reached 0 violations with no DRT-1231,
but the script had been edited while the run read it, and the session
stopped at its last lines before writing the database, so that result is
lost. It also showed that ``repair_design`` does not mend the slew misses
on extracted parasitics: it times the nets that it changes on wire-load
models (``EST-0027``), found one violation, and left 21 misses after
routing.

Second try: patches lost
========================

All 11 slew misses of run 5 are loads of one net, ``u_table/net2707``, which
a BUFx10 drives to 99 loads. The stage now splits such a net into two
halves by the loads' x position, each behind a BUFx4, and repairs hold at a
margin of 5 ps on the routed block (``ECO_ROUTE_HOLD_MARGIN``), enough for
the 4 to 6 ps by which flat timing reads a block's hold worse than the
block alone. Neighbours are taken from 1 um bins. At 6 threads::

  [INFO FLW-0940] eco before: hold 0.6 ps, setup 228.8 ps, slew misses 11, capacitance misses 0
  [INFO FLW-0950] eco: u_table/net2707 split into two halves of 99 loads
  [INFO RSZ-0046] Found 43 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 73 hold buffers.
  [INFO FLW-0941] eco first: 75 new or resized cells
  [INFO FLW-0942] eco: 2576 nets routed again (149 on changed cells)
  [INFO DRT-0199]   Number of violations = 2242.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 07:55:12, elapsed time = 01:23:33, memory = 8899.88 (MB), peak = 10420.29 (MB)
  [INFO FLW-0940] eco after: hold 2.7 ps, setup 228.9 ps, slew misses 0, capacitance misses 0

The whole sign-off run on it passed slack (36 of 36) and had no slew miss,
but failed routing and LVS::

  fail rules/Min_Area/M2: 7154 in .../routing/violations.txt: beat[0] at 14.985 15.741 um, ...
  fail rules/Corner_Spacing/M3: 1787 in .../routing/violations.txt: ...
  fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 9.297 um, ...
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage had extracted the parasitics before writing the database. It now
writes the database first. That run was stopped before its end and is kept
in ``build/carrier/eco_r6a``.

Third try
=========

The same stage from run 5's final files, with the database written before
extraction, at 14 threads (the top's router had been stopped). It repeated
the second try's repair exactly (75 cells, 2,576 nets), and routing took
36 min 55 s::

  [INFO DRT-0199]   Number of violations = 2242.
  [INFO DRT-0199]   Number of violations = 497.
  [INFO DRT-0199]   Number of violations = 442.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 07:21:56, elapsed time = 00:36:55, memory = 10047.24 (MB), peak = 13562.35 (MB)
  [INFO FLW-0940] eco after: hold 2.7 ps, setup 228.9 ps, slew misses 0, capacitance misses 0

Detailed routing of 2,576 nets took nearly as long, in CPU time, as of
12,864: the router's passes sweep the whole block. Hold after routing
reads 2.7 ps rather than the 5 ps margin, since the neighbours' nets were
routed anew. The views were written again (``make carrier-views``); the LEF
is unchanged.

Own checks on the final database: ``scripts/clock_report.tcl`` core 402.6 ps
mean (387.5 to 416.3), d2 414.3, d4 420.4, skew 28.8 ps, every limit met;
``scripts/vt_utilization.tcl`` 30,611 cells, SLVT 12.6%, 74.6% of the core;
``scripts/scan_shift.sh carrier`` PASS in 150 s.

Sign-off
========

``signoff run signoff/carrier.toml --out build/signoff/carrier -j 12
--record`` on run 6, with the slew row taken out of ``signoff/pending``
(a first start with the row still there failed electrical only on
"nothing fails under the pending row" and was stopped)::

  PASS  electrical   13 of 13 items passed, 97 s
  PASS  slack        36 of 36 items passed, 102 s
  PASS  lvs          7 of 7 items passed, 156 s
  PASS  routing      6 of 6 items passed, 343 s
  PASS  drc          3 of 3 items passed, 685 s
  PASS  mutants      2 of 2 items passed, 861 s
  figures: ... wire_length_um=1.3032e+05 power_mw=6.0885 period_ns=1.0172 setup_slack_ns=0.049718 hold_slack_ns=0.002705 ...
  SIGNOFF PASS carrier: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

From its timing reports (``timing/MODE/CORNER/sta.tsv``), worst slack in
the func mode: setup +49.7 ps at SS, +172.6 at TT, +226.8 at FF; hold
+30.0 ps at SS, +12.9 at TT, +2.7 at FF. The shift mode has the same hold
figures and over 4.7 ns of setup. IR drop 0.39% on VDD and 0.34% on VSS
(at most 0.5%), power 6.09 mW at TT on the workload test, mutants 30 of 30
and 20 of 20 in control.

=====================  ===============  ===============
Figure                 run 5            run 6
=====================  ===============  ===============
cells                  30,536           30,611
core utilization       74.5%            74.6%
setup, SS              +40.4 ps         +49.7 ps
hold, FF               +0.6 ps          +2.7 ps
hold, TT               +12.0 ps         +12.9 ps
slew misses, FF        11               0
verdict                FAIL (slew)      SIGNOFF PASS
=====================  ===============  ===============

Hold at FF, 2.7 ps, is still within the 4 to 6 ps by which flat timing of a
whole block has read a partition's hold worse than the partition alone;
the flat run at the top, which would show it, has not been made.

.. image:: route-r6.png
