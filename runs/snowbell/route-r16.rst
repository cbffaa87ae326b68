=====================================================
Top run 16: delay cells, layer adjustments, routing
=====================================================

Run 16 builds the top again from the checkout on carrier run 7's views
(``build/carrier/views``, written from the partition's routed database
before its routed ECO, which was then dropped, so the views are those of
run 7's final database). It ran in ``build/snowbell`` with ``NUM_CORES = 6``
up to the fast-corner stage (``make snowbell-eco``, commit 7e2e17d; the
stage itself was run again at 86af8da after a crash, below). Two changes
from run 15, each from run 15's figures:

- Delay cells for the fast corner's hold repair (``ECO_DELAY_CELLS``,
  HB1xp67 to HB4xp67, RVT). Run 15's stage put in 11,524 BUFx2, mostly on
  the SRAM inputs, 2,086 of them in the disc of ``u_alloc`` where the
  router failed. At FF into 1.44 fF, HB4xp67 gives 45 ps for 0.102 um2,
  BUFx2 17 ps for 0.073 um2. A test on the partition's placed database
  (FF, 40 ps margin, delay cells allowed) showed that ``repair_timing
  -hold`` then takes HB4xp67 and nothing else.
- Global-route layer adjustments of 0.5, 0.4 and 0.3 on M2 to M4, 0.25 on
  M5 and M6 and 0.15 on M7 (``flow/snowbell/grt_layers.tcl``), set before
  global routing and in the fast-corner stage, not at the floorplan, so
  that placement is unchanged. Run 15's router left 35,000 of its 44,334
  first-pass violations on M2 to M4 while M7 carried 9,398 um.

A third idea was tried and dropped before the run: per-instance placement
padding to spread ``u_alloc`` (``set_placement_padding -instances``).
Global placement of the partition's database with 4 sites of padding on
``u_table`` gave the same cell positions to the last digit as with none, so
``global_placement`` does not read it; only its global padding would act.
The density map of run 16's placement shows no bin of 10 x 10 um over 67%
(the disc's bins at 62 to 65%), so the disc is not overfull at placement:
it fills up with the buffers that come later.

Early start on a provisional abstract, stopped
==============================================

The machine was new and ``build/`` empty, so the top was started first on
the provisional abstract (``build/snowbell/abstract``) while the partition
was rebuilt. Two faults of that abstract showed and stopped it:

- its pins are not where the partition's pin placer puts them (all 947
  signal pins differ; ``ce_data[0]`` at x = 1.73 um against 55.87 um in the
  partition's placed database), so a top floorplan on it is not the real
  one;
- its timing counts the budgets from the partition's clock pin, without the
  partition's own tree (about 410 ps), so after the top's tree the relay
  pins read -237 ps and the repair could not end.

A trial with the placed partition's LEF and the budgets shifted by 410 ps
(``build/snowbell_trial``, not committed) still had every pin on
``clk_core``, and its hold repair put in 9,958 buffers for ``in_data`` pins
that sit on ``d4``; it is not used for any figure except this: its global
routing with the new adjustments and those extra buffers overflowed
(12,238 after 30 extra iterations, 39.5% used). Run 16 itself waited for
the partition's views.

Placement, tree and global routing
==================================

On the partition's views, at 6 threads (elapsed per stage: synthesis
1:12, global placement 2:51, tree 9:22, global routing with its repair
15:29)::

  [INFO GPL-1014] Final placement area: 9039.55 (+4.74%)
  [INFO FLW-0957] cts: partition flops at about 608.0 ps, target 608.0 ps
  [INFO FLW-0955] cts: round 1, mean register arrival core 606.9 ps, d2 588.0 ps
  [INFO RSZ-0032] Inserted 3198 hold buffers.
  Total          3719165       1139944           30.65%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 778724 um

Setup after the tree's repair is +0.22 ps at SS, and +0.145 ps after the
repair on global-route parasitics (run 15: -16.7 ps). The placement density
map (10 um bins) peaks at 67%, with the ``u_alloc`` disc at 62 to 65%.

The same tree database was routed globally with the platform's 0.25 on
every layer as a control (``build/snowbell_g25``, stopped after global
routing). Both needed nine extra iterations and ended without overflow.
Demand by layer (global-route units):

=====  ==========  ==========
Layer  0.25 all    run 16
=====  ==========  ==========
M2     222,156     171,321
M3     271,117     247,308
M4     272,325     292,095
M5     109,852     165,955
M6     199,956     227,793
M7      11,661      35,472
wire   741,797 um  778,724 um
=====  ==========  ==========

The adjustments moved 23% of M2's demand and 9% of M3's up to M5 to M7
(M7 three times as much), for 5% more wire.

Fast-corner stage
=================

The first start of the stage crashed in its last round (signal 11 in
``get_property`` on a path object kept across ``insert_buffer``), and since
the database was written only at the end, the whole stage was lost. Both
are mended (commits 86af8da and 3e44599), and the stage was run again::

  [INFO FLW-0940] eco before: hold -38.8 ps, setup 379.7 ps, slew misses 0, capacitance misses 0
  [INFO FLW-0966] eco: delay cells allowed: HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  [INFO RSZ-0046] Found 7661 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7225 hold buffers.
  Total          3719165       1206351           32.44%             0 /  0 /  0
  [INFO FLW-0940] eco after round 0: hold -16.1 ps, setup 290.8 ps, slew misses 132, capacitance misses 0
  [INFO FLW-0940] eco after round 1: hold -16.7 ps, setup 242.2 ps, slew misses 41, capacitance misses 0
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_alloc\/g_link\[14\].entry_clock
  Total          3719165       1219534           32.79%             0 /  0 /  0
  [INFO FLW-0940] eco after round 2: hold -16.0 ps, setup 270.0 ps, slew misses 60, capacitance misses 0

The delay cells did not cut the count as expected: 7,225 buffers against
run 15's 9,056 for about the same 7,700 endpoints. A count on the result
(7,631 HB4xp67 from the stage, 3,522 BUFx2 from the tree's repair and the
stage's last-resort loop) followed each buffer chain to its load: about 90%
end on scan inputs (``u_crossbar`` 5,421, ``u_alloc`` 2,729, ``u_release``
1,369, ``u_count`` 973 chain loads), and the SRAM inputs do not appear.
Most endpoints need one cell whatever its delay, so the delay cells only
save where several were needed. The disc of ``u_alloc`` (x 195 to 252 um,
y below 32 um) holds 1,302 HB4xp67 and 1,054 BUFx2, more than run 15's
2,086.

Why the scan inputs miss hold: the worst ``u_crossbar`` scan path at FF
(placement parasitics, after the stage) runs from ``g_entry[7].word[133]``,
clocked at 290.0 ps, to ``g_entry[4].word[132]``, clocked at 330.8 ps,
through 0.2 ps of wire: the two flops sit under different clock gates, and
the chain, stitched by location, crosses from one gated subtree to the
next at almost every link. A chain order that keeps the flops of one clock
gate together, or a re-stitch after the tree by leaf, would leave such a
skew only at the few links between groups. That is the next change; it was
not made in this run.

Each new global route still moves hold by about 15 ps (rounds 1 and 2 end
at -16.7 and -16.0 ps after repairing to +2.8 ps on the previous route's
parasitics), on ``u_alloc``'s scan inputs under its per-link clock gates.

.. image:: grt-r16.png

Detailed routing, not ended
===========================

``do-5_2_route`` at 14 threads from the stage's result. Its first pass took
37 min 02 s (8 h 13 min of CPU, peak 30.5 GB) and left 33,879 violations
(``5_2_route.tmp.log``)::

  [INFO DRT-0199]   Number of violations = 33879.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    599      0    572      0    114      0     35      0
  EOL                  0   1152      0    329      0    371      0    103      0     22      0      5
  Metal Spacing      285    624      0   2639      0   1402      0    444      0    139      0      9
  Recheck             24   4820      0   3590      0   1219      0    493      0    174      0     42
  Short                0   1809    102    638     26    953     58    332     26    300      8     22
  eolKeepOut           0   6693      0   1209      0   1888      0    489      0    105      0     15
  [INFO DRT-0267] cpu time = 08:12:49, elapsed time = 00:37:02, memory = 27328.60 (MB), peak = 30500.18 (MB)

=====================  ================  ================
First pass             run 15            run 16
=====================  ================  ================
threads                8                 14
elapsed                2 h 06 min        37 min
CPU                    16 h 29 min       8 h 13 min
violations             44,334            33,879
M2 eolKeepOut          9,207             6,693
M2 shorts              3,709             1,809
M3 spacing             3,877             2,639
=====================  ================  ================

Half the CPU time and a quarter fewer violations, most of the fall on M2.
The second pass reached 10% in 3 min and was still running when the session
had to stop, so the top still has no routed database; the stage's input is
kept (``build/kept/top16_5_1_grt_after_eco.odb``) for the next start.

Detailed routing, second start
==============================

The next session started ``do-5_2_route`` again from the same database, at
12 threads, beside trials 17 and 17b at 2 to 3 threads each
(``runs/snowbell/trial-r17.rst``). The first pass ended on the same 33,879
violations as at 14 threads. By pass (``5_2_route.log, kept as build/kept/r16_5_2_route_second_start.log``):

====  ==========  ========
Pass  Violations  Elapsed
====  ==========  ========
1     33,879      43:21
2     8,954       59:04
3     7,203       43:38
4     1,988       41:37
5     1,226       38:37
6     1,048       37:22
7     872         35:39
8     654         34:44
====  ==========  ========

The router's report after pass 6 (``5_route_drc.rpt-5.rpt``) places 1,040
of the 1,048 in x = 215 to 240 um and y = 5 to 25 um, the allocator's link
table against the south edge (M3 347, M4 281, M2 242; end-of-line
keep-outs 363, spacing 336, shorts 168); 429 of them touch a gated clock
net of ``u_alloc``. The top's VSS feed runs down through that patch at x =
229.5 um (M9, M7 and M5 straps, a via stack at every row), and global
routing of trial 17 overflowed in exactly that column. The rest of the top
routes clean. The patch fell by about a sixth a pass (654 after pass 8), and the
router was stopped in pass 9 when the session had to land, so the top still has no routed database.
The patch is the top's routing limit: fewer nets through it (the logic of
the link table spread wider, or its many small gated trees merged) or more
room at the feed column, before the next run.
