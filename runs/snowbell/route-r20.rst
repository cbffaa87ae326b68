==========================================================================
Top run 20: detailed routing, finish and the routed ECO
==========================================================================

Run 20's tree, global routing and ECO stages are in
``runs/snowbell/cts-r20.rst`` (commit 9be8960). This record covers what
followed on the same ``5_1_grt.odb``, with the flow of that commit:

- ``make NUM_CORES=12 snowbell-do-5_2_route``, then ``do-5_3_fillcell``,
  ``do-5_route``, ``do-5_route.sdc``, ``do-finish`` and ``do-gds`` at 12
  threads, then ``make NUM_CORES=6 snowbell-vt-eco`` (the routed ECO by
  threshold-voltage swaps, ``flow/common/vt_eco.tcl``) and ``make
  snowbell-views``;
- a copy of the final database before the routed ECO is kept in
  ``build/lead/r20_noeco`` (not committed).

Detailed routing
================

Violations after each pass (``5_2_route.log``), against run 19's:

=======  ========  ========  ==========
Pass     run 20    run 19    elapsed
=======  ========  ========  ==========
0        23,903    28,460    12 min 55
1        3,582     5,688     16 min 28
2        2,440     4,379     11 min 16
3        79        421       5 min 39
4        18        37        0 min 54
5        11        11        0 min 13
6        11        11        0 min 13
7        0         3         4 min 51
=======  ========  ========  ==========

The router's own lines at the end::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 692959 um.
  Total number of vias = 699431.
  [INFO DRT-0267] cpu time = 09:36:55, elapsed time = 00:52:33, memory = 25144.25 (MB), peak = 29433.58 (MB)

Run 19 took 4 h 04 at the same thread count and ended at pass 9 with one
violation in the link table. The table's patch held every violation of
runs 18 and 19 after their fifth pass; run 20's gates drive their
registers directly and the patch fills at most 0.78 of a 5 um bin after
the tree (``cts-r20.rst``).

Routed ECO (``6_0_vt_setup.log``, ``6_0_vt_hold.log``)
=======================================================

Setup pass at SS on the flow's extraction::

  [INFO FLW-1106] vt eco: 51802 cells, 8881 SLVT (17.14%, limit 27.5%)
  [INFO FLW-1104] vt eco: clock trim of 9 pad buffers u_clocks/clock_root_pad_core*, setup TNS -1616.2 ps, worst hold 14.2 ps
  [INFO FLW-1113] vt eco: clock trim of u_clocks/clock_root_pad_core* kept BUFx12_ASAP7_75t_SL, setup TNS -619.1 ps
  [INFO FLW-1113] vt eco: clock trim of u_clocks/u_gate_d2/clock_root_pad_d2* kept the pads as they were, setup TNS -619.1 ps
  [INFO FLW-1102] vt eco: 3 drivers of nets over the slew limit, 2 made faster
  [INFO FLW-1107] vt eco: 38 endpoints with setup slack under 3 ps
  [INFO FLW-1108] vt eco: u_regs/response_data[29]$_DFFE_PP_/D setup -53.7 -> 19.3 ps
  [INFO FLW-1108] vt eco: u_alloc/g_link[182].next[6]$_DFF_P_/D setup -25.3 -> 9.8 ps
  [INFO FLW-1109] vt eco: 19 cells made faster; 0 endpoints still miss setup

Hold pass at FF under the setup guard::

  [INFO FLW-1107] vt eco: 18 endpoints with hold slack under 5 ps
  [INFO FLW-1108] vt eco: u_egress/eg_data[48]$_DFF_P_/SE hold -1.2 -> -1.2 ps
  [INFO FLW-1108] vt eco: u_egress/eg_data[42]$_DFF_P_/SE hold -1.0 -> -1.0 ps
  [INFO FLW-1108] vt eco: u_egress/eg_count[27]$_DFF_P_/SE hold -1.0 -> -1.0 ps
  [INFO FLW-1109] vt eco: 8 cells made slower; 3 endpoints still miss hold
  [INFO FLW-1111] vt eco: 51802 cells, 8891 SLVT (17.16%)

These are the flow's figures; sign-off's are below once its run ends.

Layout: ``runs/snowbell/route-r20.png`` (cells green, partitions grey,
SRAMs blue, pin channels beige).
