==================================================
Carrier run 5: fast-corner ECO and sign-off again
==================================================

Run 5 repairs the partition's hold and slew at the fast corner, which the
flow leaves to a stage of its own (``flow/common/fast_eco.tcl``), and routes
it again. It starts from run 4's globally routed database, so synthesis,
placement and the tree are run 4's, in ``build/carrier`` with ``NUM_CORES``
of 4 and 6.

Routed ECO, stopped
===================

The first try ran the ECO on run 4's routed database with its extracted
parasitics, the fast corner alone and a 10 ps hold margin::

  [INFO FLW-0940] eco before: hold -16.8 ps, setup 243.3 ps, slew misses 10, capacitance misses 0
  [INFO RSZ-0032] Inserted 937 hold buffers.
  [INFO FLW-0942] eco: 1873 nets routed again

The figures before the repair are exactly sign-off's. Detailed routing of
the 1,873 nets then went through full passes of the whole block and stopped
after an hour, on pins of nets it had not touched::

  [ERROR DRT-1231] Pin u_line/u_fifo/entry\[3\].stored\[167\]$_DFF_P_/SE does not have access point

The stage now runs after global routing instead (``ECO_STAGE = grt``), with
global-route parasitics, so that detailed routing runs once. The routed
mode stays in the script for small patches.

ECO after global routing
========================

::

  [INFO FLW-0940] eco before: hold -10.9 ps, setup 238.3 ps, slew misses 0, capacitance misses 0
  [INFO RSZ-0032] Inserted 747 hold buffers.
  [INFO FLW-0940] eco after: hold 10.0 ps, setup 223.4 ps, slew misses 0, capacitance misses 0

Global-route parasitics read hold 6 ps better than extraction, and they
put the ten slew misses under the limit, so ``repair_design`` with a 10%
margin left them alone. Detailed routing took 2 h 16 min at 6 threads
beside the top's runs: 9,516 violations after the first pass, then 1,052,
791, 14, 4, 4 and 0.

Sign-off
========

``signoff run signoff/carrier.toml -j 4 --record`` on the final database::

  slack hold/func/FF pass 0.000633 ns (at least 0), u_line/u_fifo/entry[3].stored[164]$_DFF_P_/QN to u_line/line_sn[12]$_DFFE_PP_/D
  slack hold/func/TT pass 0.011996 ns (at least 0), ...
  slack setup/func/SS pass 0.040395 ns (at least 0), u_parser/p2_valid$_SDFFE_PP0P_/QN to u_parser/unknown$_SDFFE_PP0P_/D
  mutants all pass 100 % (at least 85), 30 of 30 caught
  mutants control pass 100 % (at least 70), 20 of 20 caught
  ir drop/VDD pass 0.39057 % (at most 0.5)
  power total pass 6.089 mW on the run test=workload,seed=1, mode func, corner TT
  fail slew/func/FF: 11 pins over; worst u_table/_19548_/A1 0.326 ns (at most 0.32)
  SIGNOFF FAIL carrier (not signed off): 24 passed; failed: slack; open: electrical

The one slack failure is the pending row for hold, which nothing fails
under any more, so the row was removed. Slew at the fast corner stays open
(``signoff/pending``). Hold at the fast corner passes by only 0.6 ps, less
than the 4 to 6 ps by which flat timing of a whole block has read hold
inside a partition worse than the partition alone, so the flat run of the
top may still show misses here.

``scripts/clock_report.tcl`` on the final database: core 402.5 ps mean
(386.8 to 415.6), d2 414.4, d4 419.8, skew 28.9, 14.7 and 4.4 ps, crossings
at most 85.1 ps, every limit met. ``scripts/vt_utilization.tcl``: 30,536
cells, SLVT 12.6%, 74.5% of the core.

=====================  ===============  ===============
Figure                 run 4            run 5
=====================  ===============  ===============
cells                  29,789           30,536
core utilization       73.6%            74.5%
setup, SS              +37.4 ps         +40.4 ps
hold, FF               -16.8 ps         +0.6 ps
hold, TT               -4.0 ps          +12.0 ps
slew misses, FF        10               11
mutants (all, control) 20/30, 18/20     30/30, 20/20
=====================  ===============  ===============

The mutation figures come from the new bench cases and the partition's own
bench (``runs/mutants.rst``), not from the layout.

.. image:: route-r5.png

Not checked
===========

The slew misses were not repaired, and the routed ECO was not retried with
the DRT-1231 nets cleared.
