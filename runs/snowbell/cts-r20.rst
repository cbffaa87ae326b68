==========================================================================
Top run 20: the link table's clock gates drive their registers
==========================================================================

Run 19's one router violation, much of its slew and its worst setup paths
sit in the allocator's link table (``runs/snowbell/route-r19.rst``). Run
20 took run 19's synthesis and placement flow again (synthesis to detail
placement with the flow of commit 5dbe34d, which adds the scan-input port
buffers of commit 0ce4527) and tried the clock tree stage six ways before
global routing. Each try ran from the same ``3_place.odb`` with
``NUM_CORES=12`` unless noted; figures at SS are on placement parasitics
at the tree stage and on global-route parasitics after it.

Cause
=====

Cell area over bin area in 5 um bins over the table (x 190-240 um, y
10-35 um; a one-off OpenROAD script, not committed), run 19:

================  ==============================================
Stage             density per bin
================  ==============================================
``3_5_place_dp``  0.48-0.64 (ICGs 0-20 a bin, most at y 25-35)
``4_1_cts``       0.41-0.98 (ICGs 0-13 a bin across the table)
``5_1_grt``       0.51-0.98
================  ==============================================

The tree stage moves every clock gate to the middle of its registers, and
each of the 256 table entries spreads its 8 registers over the whole table
(``u_alloc/g_link[188]``: a 23.5 x 18.1 um box), so all 256 gates met at
its centre, and the builder gave each of them three BUFx12 (a root and two
branch buffers; 768 in all). The gate CLK pins themselves sat on the
builder's subtree for gates, balanced for those buffers below them.

Tries
=====

========  ============================================  =========================================================
Try       Tree stage                                    Result
========  ============================================  =========================================================
a         buffers taken off after the tree, gates as    tree stage -4.1 ps (4 endpoints); global route -59.6 ps
          ICGx8DC (L) (commit 5dbe34d)                  (726 endpoints) after the flow's repair, against run
                                                        19's -50.9 (234); slow stage -70.2 after repair_timing,
                                                        -113.8 once routed again: stopped. The gates' CLK pins
                                                        at 478 ps against the core launch at 709 ps.
b         the builder given every clock net by name     gates hung on the d2 macro subtree at 400 ps; tree
          but the gates' (``-clk_nets``), copy folder   stage -53.2 ps (887 endpoints): dropped, not committed
c1        gates hung on new leaf buffers, 8 a buffer,   tree stage +0.6 ps; gate CLK slew 59.7 ps at TT
          copy folder (commit c4f700e with 8)           (limit 60)
c2        the same, 4 a buffer (commit c4f700e)         global route +0.4 ps after the flow's repair; the slow
                                                        stage split a clock net that 40 new buffers loaded
                                                        (53 loads): hold at SS -64.2 ps; stopped
c3        4 a buffer, room for a third of a parent's    the buffers reached every level-4 net of the d2 tree,
          loads                                         one 200 um away; the slow stage split that net: hold at
                                                        SS -67.8 ps; stopped
c4        6 a buffer, parents that load buffers only    one parent's slew 248.7 ps at TT: stopped after the tree
d1        gates stay on their subtree, its branch       registers 36.2 ps early, 30 BUFx12 on 15 heads took
          heads padded (commit 82a467f), ICGx8DC (L)    them to 10.9 ps late; global route -48.7 ps (275
                                                        endpoints); slow stage -52.7 ps after repair_timing:
                                                        stopped
d2        as d1, gates as ICGx5 (SL) (commit 9be8960)   this run; below
========  ============================================  =========================================================

On d1's tree database the worst enable's setup at SS was +0.2 ps with the
gates as ICGx8DC (L), +18.6 as ICGx5 (L), +25.2 as ICGx5 (SL) and +9.5 as
ICGx8DC (SL); the registers' worst clock slew at TT 33.3, 47.1, 43.0 and
31.0 ps. The DC gates carry about 60 ps of enable setup at SS in LVT,
against 38 for ICGx5.

The tries that stopped are not kept as databases; their logs stood in
``build/`` only.

Run 20 (try d2)
===============

Tree stage (``4_1_cts.log``)::

  [INFO FLW-1121] direct gates: 256 clock gates of at most 8 registers drive them as ICGx5_ASAP7_75t_SL, 768 tree buffers removed
  [INFO FLW-1125] direct gates: 2048 registers under 256 gates on d2 came 40.4 ps before the clock's others; 30 buffers on 15 branch heads, now -6.7 ps
  [INFO FLW-0955] cts: round 0, mean register arrival core 397.0 ps, d2 463.5 ps
  [INFO FLW-0957] cts: partition flops at about 607.8 ps, target 607.8 ps
  [INFO FLW-0955] cts: round 1, mean register arrival core 606.1 ps, d2 619.6 ps

Repair after the tree, SS, placement parasitics:

=======  =========  ===========  ========
Run      first WNS  final WNS    endpoints
=======  =========  ===========  ========
19       -185.0 ps  +0.6 ps      0
20 a     -214.5 ps  -4.1 ps      4
20       -148.6 ps  +0.6 ps      0
=======  =========  ===========  ========

Density over the table after the tree, the same bins: 0.33-0.78 (run 19:
0.41-0.98). Worst clock slew at the 2,048 table registers, TT (placement
parasitics, a standalone timing of ``4_1_cts.odb``): 43.0 ps.

Global routing and both ECO stages (``make NUM_CORES=12 snowbell-eco``,
commit 9be8960, from the tree above): 0 overflow, 829,416 um (run 19:
844,941 um); the flow's repair ended with setup met at SS (+0.1 ps; run
19: -50.9 ps on 234 endpoints).

Slow-corner stage (SS, global-route parasitics)

======================  ===================  ===================
Step                    run 20               run 19
======================  ===================  ===================
before                  -27.5 ps, 99 slew    -59.4 ps, 109 slew
slew repair             -27.5 ps, 1          -59.4 ps, 0
repair_timing           +3.1 ps, 1           -41.8 ps, 0
global routing again    -13.5 ps, 38         -66.5 ps, 68
======================  ===================  ===================

The slew repair runs at 25% margin now (``ECO_SLEW_MARGIN``, commit
5dbe34d; 10% in run 19). No clock net was split.

Fast-corner stage (FF, guarded setup); hold and slew misses:

=========  ===================  ===================
Round      run 20               run 19
=========  ===================  ===================
before     -28.0 ps, 0          -24.9 ps, 0
0          -31.9 ps, 37         -71.5 ps, 40
1          -12.6 ps, 11         -19.7 ps, 13
2          +3.4 ps, 4           -8.0 ps, 16
=========  ===================  ===================

647, 940 and 137 new or resized cells in rounds 0 to 2. The endpoints that
repair_timing leaves now get hold cells to 10 ps (``ECO_LEFT_HOLD_MARGIN``,
with each pin's own setup guard): three were left, at 13.7 to 16.7 ps.
Run 19's three scan-input misses (``u_alloc/own[23]``,
``u_count/slot_length[5][9]``, ``g_bank[0].u_bank/data_q[66]``) are not
among the hold endpoints under 1 ps below.

Figures before detailed routing
===============================

The final ``5_1_grt.odb`` routed globally again and timed with the level's
SDC read after the parasitics (the one-off script of run 19), at 2
threads:

==========  ===========================  ===========  ============
Corner      setup                        hold         slew misses
==========  ===========================  ===========  ============
SS          -66.4 ps, 120 endpoints,     +7.7 ps      35
            TNS -2.54 ns
FF          +298.5 ps                    -6.5 ps (7)  8
run 19 SS   -56.8 ps, 251, TNS -4.22 ns  +9.8 ps      63
run 19 FF   +301.5 ps                    -10.0 ps (3) 22
==========  ===========================  ===========  ============

The SS setup misses are no longer the link table's clock-gate enables.
They are eight register-file response flops (worst -66.4 ps at
``u_regs/response_data[29]``; run 19 had four, at -49.0 ps, behind a hold
cell on the path from a partition's ``cfg_ack``) and bit 6 of the link
table's next pointers (worst -56.3 ps at ``u_alloc/g_link[182].next[6]``).
The FF hold misses are functional: ``u_count/slot_last[5..7][7]`` (-6.5 ps
at worst), ``u_count/slot_length[0][4]`` and two crossbar inputs at
-0.3 ps. The worst SS slews are four crossbar pins at 516 ps (limit 320).

Layout after the ECO stages: ``runs/snowbell/grt-r20.png`` (cells green,
partitions grey, SRAMs blue, pin channels beige).

Detailed routing
================

``make NUM_CORES=12 snowbell-do-5_2_route`` was started on this
``5_1_grt.odb`` and was still running at this commit (run 19 took 4 h 04
at 12 threads). No routed figure of run 20 exists here, and run 19 stays
the top's last whole sign-off.

The two worst setup paths before detailed routing (SS, global-route
parasitics, from the same script):

- ``u_regs/response_data[29]``: from carrier 1's Liberty view (its
  ``cfg_ack`` side) through an HB4xp67 hold cell of 109.8 ps and a BUFx2
  hold cell, both named by the flow's hold repair at global routing
  (``hold<n>``); -66.4 ps.
- ``u_alloc/g_link[182].next[6]``: launched by the core reset synchronizer
  ``u_clocks/u_sync_core/stages[1]``, whose clock pin comes at 676 ps on
  the core register tree (core mean 606 ps after the tree), through a
  buffered net of fanout 67; -56.3 ps with a 47 ps library setup time.

Both are the next run's targets: the synchronizer's place on the core
tree, and hold cells on the response path that cost setup at SS.
