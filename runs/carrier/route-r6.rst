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

Second try
==========

All 11 slew misses of run 5 are loads of one net, ``u_table/net2707``, which
a BUFx10 drives to 99 loads. The stage now splits such a net into two
halves by the loads' x position, each behind a BUFx4, and repairs hold at a
margin of 5 ps on the routed block (``ECO_ROUTE_HOLD_MARGIN``), enough for
the 4 to 6 ps by which flat timing reads a block's hold worse than the
block alone. Neighbours are taken from 1 um bins. From
``6_0_fast_eco.log``::

  [INFO FLW-0940] eco before: hold 0.6 ps, setup 228.8 ps, slew misses 11, capacitance misses 0
  [INFO FLW-0950] eco: u_table/net2707 split into two halves of 99 loads
  [INFO RSZ-0046] Found 43 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 73 hold buffers.
  [INFO FLW-0941] eco first: 75 new or resized cells
  [INFO FLW-0942] eco: 2576 nets routed again (149 on changed cells)
  [INFO DRT-0199]   Number of violations = 2242.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 07:55:12, elapsed time = 01:23:33, memory = 8899.88 (MB), peak = 10420.29 (MB)
  [INFO FLW-0940] eco after: hold 2.7 ps, setup 228.9 ps, slew misses 0, capacitance misses 0

Detailed routing of 2,576 nets took nearly as long as of 12,864: the
router's passes sweep the whole block. Hold after routing reads 2.7 ps
rather than the 5 ps margin, since the neighbours' nets were routed anew.
