=======================================================
Top run 15: fast-corner rounds, detailed routing, GDS
=======================================================

Run 15's placement and tree are described in ``route-r10-r14.rst``. This
record follows the same database from its first fast-corner ECO through
detailed routing. It ran in ``build/snowbell`` (moved there from
``build/snowbell_r15`` once the ECO had ended) with ``NUM_CORES = 8``.

Fast-corner rounds on global-route parasitics
=============================================

After the first ECO round (placement parasitics, 9,056 buffers) the fast
corner read -23.3 ps with global-route parasitics. The stage
(``flow/common/fast_eco.tcl``, ``ECO_STAGE = grt``) now repairs again on
global-route parasitics, ``ECO_GRT_ROUNDS`` times, and routes the whole
design globally after each round. It was run again on the first round's
result (``5_1_fast_eco.log``)::

  [INFO FLW-0940] eco before: hold 9.0 ps, setup 376.5 ps, slew misses 0, capacitance misses 0
  [INFO FLW-0941] eco first: 8 new or resized cells
  Total          4159069       1138815           27.38%             0 /  0 /  0
  [INFO FLW-0940] eco after round 0: hold -28.6 ps, setup 353.7 ps, slew misses 47, capacitance misses 0
  [INFO RSZ-0046] Found 1295 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1404 hold buffers.
  Total          4159069       1132875           27.24%             0 /  0 /  0
  [INFO FLW-0940] eco after round 1: hold -24.5 ps, setup 337.3 ps, slew misses 23, capacitance misses 0
  [INFO RSZ-0046] Found 650 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1056 hold buffers.
  Total          4159069       1139456           27.40%             0 /  0 /  0
  [INFO FLW-0940] eco after round 2: hold -1.9 ps, setup 338.4 ps, slew misses 18, capacitance misses 0

Repair on global-route parasitics reached its margin in each round
(``final | ... | 10.004 |`` in round 1), and no GRT-0183 came up, since
the routes are not updated incrementally during the repair. But each new
global route of the whole design moved other paths by up to about 25 ps:
the worst endpoints were ``u_release/queue`` flops after round 0,
``u_regs/response_data`` and the ``g_bank[*].u_bank/data_q`` scan inputs
after round 1. The count of failing endpoints halved each round (1,295,
650), and after round 2 the fast corner read -1.9 ps with 18 slew misses.
Global routing stayed free of overflow throughout. A routed-database round
(``ECO_STAGE = route``) is meant to take the rest, on extracted parasitics.
