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
  ``build/kept/r20_noeco`` (not committed).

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

Whole sign-off (``signoff run signoff/snowbell.toml -j 12``)
=============================================================

First whole run on the routed ECO's database (build/signoff/snowbell,
with ``signoff/pending`` as run 19 had left it): SIGNOFF FAIL, 25 checks
passed. It failed only where rows of run 19 stood under which nothing
failed any more (routing rules, the DRC rule M4.S.1, setup at SS, the port
buffers) and on what was still open. Its lines::

  FAIL  slack        41 of 43 items passed, 204 s
          fail hold/shift/FF: -0.001187 ns (at least 0), scan_en to u_egress/eg_data[48]$_DFF_P_/SE; 3 of 44164 endpoints miss, by 0.003278 ns in all
  FAIL  electrical   7 of 14 items passed, 202 s
          fail slew/func/SS: 6 pins over; worst u_regs/u_reset_pclk/stages[0]$_DFF_PN1_/RESETN 0.3355 ns (at most 0.32), u_egress/_2863_/B 0.3289 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst u_regs/u_reset_pclk/stages[0]$_DFF_PN1_/RESETN 0.3359 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst u_regs/u_reset_pclk/stages[0]$_DFF_PN1_/RESETN 0.3365 ns (at most 0.32)
  figures: ... cell_area_um2=9287.3 wire_length_um=6.9296e+05 power_mw=88.019 period_ns=1.0172 setup_slack_ns=0.005865 hold_slack_ns=-0.001187 timed_endpoints=75333 ...

Those four rows were taken out of ``signoff/pending``, the hold and slew
rows rewritten with these figures, and the whole run made again:

::

  OPEN  electrical   7 of 13 items passed, 139 s
  OPEN  slack        41 of 42 items passed, 141 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN snowbell (not signed off): 27 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Before and after, sign-off after the routed ECO:

==========================  ======================  ======================
Item                        run 19                  run 20
==========================  ======================  ======================
router violations           1 (M4 spacing)          0
DRC                         the same spot           clean
setup, SS                   -24.0 ps, 37 endpoints  +5.9 ps
hold, FF                    -12.3 ps, 3 (scan in)   -1.2 ps, 3 (scan_en)
hold, TT                    -7.9 ps, 1              met
slew misses SS / TT / FF    52 / 18 / 26            6 / 1 / 1
port buffers                scan_in[19] without     pass
power, TT                   87.9 mW                 88.0 mW
==========================  ======================  ======================

Own checks (build/signoff/own20, from sign-off's netlist and parasitics)
=========================================================================

- ``scripts/scan_shift.sh snowbell``: ``SCAN SHIFT PASS: 20 chains, 35794
  flops, longest chain 4908, 9896 clocks, 99440 output bits and 572704
  flop values compared`` (790 s).
- ``scripts/vt_utilization.tcl``: ``SLVT share 17.2% of 51802 cells (limit
  28%)``; top region utilization 58.4% (cells, taps and SRAMs).
- ``scripts/ir_total.py``: VDD 2.284%, VSS 1.969% (partition 0.349 /
  0.377, top 1.935 / 1.591), every rail within 3.0%.
- ``scripts/flat_timing.tcl`` (FLAT_FROM=signoff), slack by path group (ps):

  =====  =============  =============  ===============  ===============
  group  setup SS func  hold SS func   hold FF func     hold FF shift
  =====  =============  =============  ===============  ===============
  core   +3.2           +29.1          +1.9             +1.9
  d2     +9.8           -4.2 (9)       -12.8 (4)        -12.8 (7)
  d4     +125.6         +11.2          -11.7 (263)      -11.7 (263)
  pclk   +4811.4        +37.2          +13.1            +13.1
  =====  =============  =============  ===============  ===============

  Shift at SS: setup met, hold as func. Worst hold at FF: ``scan_in[17] ->
  u_alloc/shared_held[27]/SI`` (-12.8 ps) and ``in3_data[37] ->
  u_carrier3/u_ingress/main_beat[37]/D`` (-11.7 ps).
- Flat clock report (in the flat run at SS): core insertion at the
  partition flops 517.1 / 554.4 / 581.0 ps (min, mean, max; limit 595);
  skew core 105.7 ps (limit 100, missed), d2 89.1, d4 25.2, pclk 5.4; 244
  crossing limits missed (worst 137.2 ps, ``u_count/free_busy`` into
  ``u_egress/queue[1]``), out of 665 capture registers or buses.
