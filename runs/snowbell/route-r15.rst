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

Detailed routing, stopped
=========================

Detailed routing (``do-5_2_route``, 8 threads) started from the result of
round 2. Its first pass took 2 h 06 min and left 44,334 violations
(``5_2_route.log``)::

  [INFO DRT-0199]   Number of violations = 44334.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    761      0    594      0     91      0      9      0
  EOL                  0      0   1850      0    664      0    509      0     81      0     13      0      2
  Metal Spacing      295      0   1118      0   3877      0   1695      0    404      0    104      0     12
  Recheck             27      0   5185      0   3759      0   1050      0    220      0     85      0     11
  Short                0      1   3709    249   1456     29   1283     41    229     22    274      8      2
  eolKeepOut           0      0   9207      0   2357      0   2555      0    423      0     66      0      6
  [INFO DRT-0267] cpu time = 16:28:42, elapsed time = 02:05:59, memory = 26520.58 (MB), peak = 28193.07 (MB)
  Total wire length on LAYER M2 = 111053 um.
  Total wire length on LAYER M3 = 176998 um.
  Total wire length on LAYER M4 = 173416 um.
  Total wire length on LAYER M5 = 68306 um.
  Total wire length on LAYER M6 = 116972 um.
  Total wire length on LAYER M7 = 9398 um.

The second pass reached 10% in 15 minutes at 28 GB. At that rate the
router would not have ended within the session, so it was stopped, and its
cores went to the partition's ECO (``runs/carrier/route-r6.rst``). The top
therefore still has no routed database.

What the first pass shows: most violations are on M2 to M4 (end-of-line
keep-outs, shorts and spacing, the marks of too many wires at pin level),
while M7 carries 9,398 um and M5 68,306 um. The placement after the ECO
rounds (below; cells green, SRAMs blue, partitions grey) packs the south-west
of the top region into one dense disc, which was already there after
placement (``place-r15.png``) and now also holds most of the 11,524 fast-
corner buffers; the north-west of the region is nearly empty. A count of the cells
placed in that disc (x 195 to 252 um, y below 32 um, on ``5_1_grt.odb``)
gives 3,920 cells of ``u_alloc`` (the link table), 2,086 fast-corner
buffers, 719 buffers of the trees under ``u_alloc``'s clock gates
(``clkbuf_*_u_alloc*``) and 128 cells of ``u_crossbar``. Global routing
reported no overflow because its capacity model does not see pin access on
M2 and M3 at this density.

.. image:: grt-r15.png

Next, from these figures: spread ``u_alloc`` (placement padding or a
lower local density for its cells, in place of the region-wide 0.62), route
with more of the machine's cores, and steer global routing towards M5 to
M7 with larger adjustments on M2 and M3, judged at global routing by the
congestion map before the router runs again.
