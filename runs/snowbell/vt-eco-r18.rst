==========================================================
Threshold-voltage ECO: trial on top run 18's routed block
==========================================================

``flow/common/vt_eco.tcl`` repairs a routed database by swapping cells
between their R, L and SL versions only. In ASAP7 these differ in their
threshold-voltage implant alone (``eco_footprint`` in
``flow/common/eco_common.tcl`` compares size, pins and routing-layer
obstructions before each swap), so no cell moves and no wire changes, and
the flow's extraction of the routed block (``6_final.spef``) stays valid.
No global router is started in the session, so a swap marks no net for
routing; the stage stops with an error, and writes nothing, if the count
of nets without wires differs from the count at load.

At the top a routed patch costs about as much as a detailed route: top run
18's slow-corner patch reached 6,379 nets (``runs/snowbell/route-r18.rst``),
and top run 19's detailed route took more than four hours at 12 threads.
So ``make snowbell-final`` now ends with ``make snowbell-vt-eco``:

1. the setup pass at SS (``CORNERS=slow``, ``VT_ECO_MODE=setup``):
   a trim of the clock root pads, a slew pass, then setup repair; it
   writes the setup guard (``ECO_SETUP_GUARD``);
2. the hold pass at FF (``CORNERS=fast``, ``VT_ECO_MODE=hold``), with
   the guard applied (``eco_apply_setup_guard``: the slow slack over
   ``ECO_SETUP_GUARD_RATIO``), so that a cell made slower for hold does
   not take back setup at SS;
3. the flow's final report and GDS again (``do-6_report do-gds``).

Trial
=====

The trial ran on a copy of top run 18's final database and the flow's
extraction (``build/snowbell_r18``, linked into ``build/vt_test``), at 3
threads beside top run 19's detailed route, with the level's SDC as the
ECO stages read it (``eco_read_constraints``). The figures below are the
stage's own (``FLW-0940``: worst slacks and slew misses as the flow's
timer reads them on the flow's extraction); no sign-off run was made on
the result.

Clock root trim (``VT_ECO_CLOCK_PADS``)
---------------------------------------

``flow/snowbell/cts_post.tcl`` pads the core and d2 roots with BUFx12
stages until their mean register arrivals agree on placement parasitics.
On the routed block the top's own core registers come late: the core
reset synchronizer ``u_clocks/u_sync_core/stages[1]`` is clocked at
642 ps at SS, behind nine core pads (about 210 ps), while the link
table's clock gates see d2 at 426 ps, and its enables missed setup by up
to 21 ps after the setup pass alone. A first probe took all nine core pads
to SLVT: the core tree came 32 ps earlier at SS and 8 ps at FF, setup
TNS at SS went from -463 to -27 ps, and worst hold at SS (+14.6 ps) and
FF (-8.1 ps) stayed as they were.

The pass tries each root's pads together, all or the first half, in each
other version, and keeps the trial with the least setup TNS at SS while
worst hold at SS stays at the margin (each trial retimes the whole
design: about a minute a trial here). From the flow's final database:

.. code-block:: text

   [INFO FLW-1104] vt eco: clock trim of 9 pad buffers u_clocks/clock_root_pad_core*, setup TNS -2091.8 ps, worst hold 14.6 ps
   [INFO FLW-1105] vt eco: clock trim trial 5 of 9 pads in R: setup TNS -20679.1 ps, worst hold 13.7 ps
   [INFO FLW-1105] vt eco: clock trim trial 9 of 9 pads in R: setup TNS -58692.3 ps, worst hold -14.1 ps
   [INFO FLW-1105] vt eco: clock trim trial 5 of 9 pads in SL: setup TNS -1370.0 ps, worst hold 14.6 ps
   [INFO FLW-1105] vt eco: clock trim trial 9 of 9 pads in SL: setup TNS -1529.5 ps, worst hold 14.6 ps
   [INFO FLW-1104] vt eco: clock trim of 5 pad buffers u_clocks/u_gate_d2/clock_root_pad_d2*, setup TNS -1370.0 ps, worst hold 14.6 ps
   [INFO FLW-1105] vt eco: clock trim trial 3 of 5 pads in R: setup TNS -1348.1 ps, worst hold 2.7 ps
   [INFO FLW-1105] vt eco: clock trim trial 5 of 5 pads in R: setup TNS -1348.1 ps, worst hold -11.3 ps
   [INFO FLW-1105] vt eco: clock trim trial 3 of 5 pads in SL: setup TNS -1581.3 ps, worst hold 14.6 ps
   [INFO FLW-1105] vt eco: clock trim trial 5 of 5 pads in SL: setup TNS -1884.3 ps, worst hold 14.6 ps

The trial kept five core pads in SLVT and three d2 pads in RVT. The d2
trial gained 22 ps of TNS for 11.9 ps of hold at SS (+14.6 to +2.7 ps);
since the trial, the pass keeps a trial only while worst hold at SS stays
at ``VT_ECO_HOLD_MARGIN`` (5 ps) or where it stood, so it would now leave
the d2 pads as they were.

Slew, setup and hold
--------------------

.. code-block:: text

   [INFO FLW-0940] eco before: hold 14.6 ps, setup -77.3 ps, slew misses 186, capacitance misses 0
   [INFO FLW-0940] eco after the clock trim: hold 2.7 ps, setup -95.3 ps, slew misses 186, capacitance misses 0
   [INFO FLW-1102] vt eco: 60 drivers of nets over the slew limit, 38 made faster
   [INFO FLW-0940] eco after the slew pass: hold 2.7 ps, setup -95.3 ps, slew misses 127, capacitance misses 0
   [INFO FLW-1107] vt eco: 17 endpoints with setup slack under 3 ps
   [INFO FLW-1109] vt eco: 62 cells made faster; 0 endpoints still miss setup
   [INFO FLW-0940] eco after: hold 2.7 ps, setup 3.8 ps, slew misses 127, capacitance misses 0

The worst endpoints after the trim were the register file's
``u_regs/response_data`` flops (-95.3 ps), behind the ``HB4xp67`` hold
cell that the fast-corner stage at global routing had put there; its SLVT
version took the worst of them to +10.3 ps. The 127 slew misses left need
larger drivers or split nets, which a swap cannot give. The setup pass
made 62 swaps (39 L to SL, 20 R to SL, 3 L to R in the trim); SLVT went
from 17.22% to 17.33% of 52,183 cells (limit 28%).

The hold pass at FF, on the setup pass's database:

.. code-block:: text

   [INFO FLW-0940] eco before: hold -8.9 ps, setup 321.9 ps, slew misses 62, capacitance misses 0
   [INFO FLW-0986] eco: setup guard from .../6_setup_guard.txt: 4943 endpoints, ... clock pins tightened at ratio 2.4, ...
   [INFO FLW-1107] vt eco: 52 endpoints with hold slack under 5 ps
   [INFO FLW-1109] vt eco: 26 cells made slower; 5 endpoints still miss hold

The five left are ``u_egress/credit_in`` (-8.9 to -5.3 ps), a crossbar
scan input (-1.9 ps), ``u_egress/lane_count[0][8]`` (-1.3 ps) and two
SRAM data inputs (-1.0 and -0.2 ps), whose data paths have no faster cell
left to slow: they need a hold buffer, that is a routed patch.

The guarded setup figure that the stage prints at the end of the hold pass
(-393.2 ps here, -386.7 ps in an earlier trial) is not what the database
holds: the earlier trial's database, loaded again with the same guard in
a session of its own (a probe script outside the flow), read -94.9 ps
guarded, as before its swaps, and its unguarded setup at FF was unchanged.
The cause is not known; the timer's incremental update after pin-level
uncertainties and many swaps in one session is a guess. Whether the hold
pass's per-swap test (the guarded setup slack through the swapped cell)
is wrong in the same way was not checked, so the pass's result stands
only as sign-off measures it.
