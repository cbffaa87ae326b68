==============================================================
Top run 18: the allocator spread, short clock nets without NDR
==============================================================

Three trials from top run 16's placed inputs (its ``3_2_place_iop.odb``,
the same synthesis and floorplan), each taken through global placement,
the tree and global routing in a folder of its own at 4 threads, side by
side. Trial 18c is top run 18: its settings are the committed ones
(``flow/snowbell/config.mk`` and ``flow/snowbell/cts_post.tcl`` at the
commit that adds this record), and it was carried on to the fast-corner
stage and detailed routing (below).

=========  =================  ====================  ==================
Trial      PLACE_DENSITY      SCAN_ORDER_BY_TREE    short-net NDR off
=========  =================  ====================  ==================
run 16     0.62               off                   no
18a        0.50               depth                 yes
18b        0.50               off                   yes
18c (18)   0.55               depth                 yes
=========  =================  ====================  ==================

Cause addressed
===============

Run 16's detailed routing left 1,040 of its 1,048 violations after pass 6
in the allocator's patch (x 215-240 um, y 5-25 um), 429 of them on the
link table's gated clock nets (runs/snowbell/route-r16.rst), and trials 17
and 17b overflowed in global routing in the same place once the scan
order added wire there (runs/snowbell/trial-r17.rst).

Density. A count of standard-cell area in 4 um bins of each detailed
placement (``3_5_place_dp.odb``), over the bins where the allocator's
cells are half the area or more:

==========  ======  ==========  ==========  ===================
Run         bins    mean        peak        extent (um)
==========  ======  ==========  ==========  ===================
16 (0.62)   180     0.55        0.76        x 192-316, y 0-36
18a (0.50)  218     0.45        0.64        x 172-304, y 0-36
18 (0.55)   196     0.50        0.68        x 188-304, y 0-40
==========  ======  ==========  ==========  ===================

The top region as a whole stands at about 0.38 in the bins that hold
cells, so the target of 0.62 let the link table (256 entries of 8 flops,
each entry with its own clock gate, and a 256-way read multiplexer) pack
well above its neighbours. A placement blockage with a maximum density of
45% over the disc was tried first, on global placement alone: the
placer kept the box nearly empty (0.19 mean) and formed the same disc
again just north of it at 0.76, so the box was dropped.

Non-default rules. After run 16's tree, 772 nets had the tree builder's
double-spacing rule, 463 of them shorter than 10 um (373 clock-gate
outputs, among them the link table's 256). The post-tree hook now takes
the rule off every clock net whose pins span less than
``CLOCK_NDR_MIN_SPAN`` (10 um): 478 nets in run 18, 293 kept.

Tree stage
==========

From each trial's ``4_1_cts.log`` and ``4_1_cts.json`` (slow corner,
placement parasitics; hold repaired with the flow's 15 ps margin):

=====================  ============  ============  ============  ============
Tree stage             run 16        18a           18b           18
=====================  ============  ============  ============  ============
core mean (ps)         606.9         598.9         598.9         619.7
d2 mean (ps)           588.0         606.7         606.7         592.7
hold buffers           3,198         383           3,376         851
setup after repair     +0.222 ps     +0.551 ps     +0.175 ps     +0.305 ps
scan wire (mm)         22.5          62.8          24.0          58.9
=====================  ============  ============  ============  ============

Global routing
==============

Overflowing edges in the flow's congestion reports after N extra
iterations, by place (script: a count over ``congestion-N.rpt``):

=======  ================================  ================================  ===================
After N  18a                               18b                               18
=======  ================================  ================================  ===================
5        1,174 (1,125 beside carrier 2)    1,035 (1,016 beside carrier 2)    257 (242 beside c2)
10       207 (174 beside carrier 2)        75 (60)                           5 (top region)
15       154 (125; 1 in the old patch)     47 (39)                           5
25       stopped                           45 (39)                           4
=======  ================================  ================================  ===================

At 0.50 the top's cells (``u_release``, ``u_regs``) spread into the
north and south strips beside carrier 2 (x 440-460 um), whose nets then
cross the partition where the top has no horizontal layer; trials 18a
and 18b were stopped there. Run 18 converged after 29 of the 30 extra
iterations, with no overflow on any layer (``5_1_grt.log``):

.. code-block:: text

   Total          3719174       1251398           33.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 855270 um
   [INFO GRT-0303] Global routing runtime = 00:08:12

The four edges left after 25 iterations stood in the GCell column at
x = 229.14 um again, at y = 35 and 53 um, not in the south patch.
Run 16's global routing took 9 extra iterations and 778,724 um.

Timing after the flow's repair at global routing (slow corner, its last
line of ``repair_timing``): run 18 ends at -19.3 ps worst setup slack
(92 endpoints, -552.6 ps total), all at the enable pins of the link
table's clock gates (``u_alloc/g_link[*].u_gate/u_icg/ENA``), with 70
hold buffers; run 16 ended at +0.145 ps. Spreading the table lengthened
its write-address decode to the 256 gates. This is open (see below).

Placement picture of run 18 (``3_place.odb``; partitions grey, SRAMs
blue, cells green):

.. image:: place-r18.png

Fast-corner stage
=================

``flow/common/fast_eco.tcl`` at ``ECO_STAGE=grt`` on run 18's
``5_1_grt.odb`` (8 threads), from its log ``5_1_fast_eco.log``:

.. code-block:: text

   [INFO FLW-0940] eco before: hold -50.9 ps, setup 376.9 ps, slew misses 0, capacitance misses 0
   [INFO RSZ-0046] Found 2039 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1221 hold buffers.
   [INFO GRT-0303] Global routing runtime = 00:09:23
   [INFO FLW-0940] eco after round 0: hold -60.0 ps, setup 248.6 ps, slew misses 42, capacitance misses 0
   [INFO RSZ-0046] Found 369 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 235 hold buffers.
   [INFO FLW-0940] eco after round 1: hold -57.3 ps, setup 228.9 ps, slew misses 25, capacitance misses 0

Run 16's first round found 7,661 endpoints and inserted 7,225 buffers,
and stood at -16.1 ps after it. The worst endpoints before run 18's round
were scan-enable pins of ``u_egress`` flops on ``d2`` (-50.9 ps) and
write-data pins of the regfiles (-34.8 ps). The stage's rounds are slow
here: its second round spent about 50 minutes in the slew and hold repair
on one thread. Its repair leaves no endpoint under 0 ps on the parasitics
it repairs on (no FLW-0944 line), yet each new global route reads -57 to
-60 ps; the endpoints behind that figure have not been read. The
database written after round 1, timed alone at the fast corner on
placement parasitics (OpenSTA in OpenROAD, the level's SDC, a script
outside the flow), meets hold everywhere: worst +8.5 ps
(``u_regs/request_write$_DFFE_PP_/SI`` on ``pclk``), +9.9 ps on ``d2``
(an SRAM's ``wd_in[10]``), +10.0 ps on ``core``. So the miss comes from the
global route's parasitics, most likely on clock nets, whose extra delay on
the capture side costs hold. Each round
also split slow ``pclk`` leaf nets (``eco: clknet_3_2_0_pclk split into
two halves``), which delays those registers' capture clock.

Correction (read in the next session from the same log): the stage was
not stopped in its last round. It ended its round 2 before landing and
wrote its ``5_1_grt.odb`` (65 endpoints, 78 new or resized cells):

.. code-block:: text

   [INFO FLW-0940] eco after round 2: hold -2.9 ps, setup 321.6 ps, slew misses 15, capacitance misses 0

The endpoints behind the -57 to -60 ps, which the log lists after each
round, were ``pclk`` registers of ``u_regs`` (``apb_prdata[0]``,
``request_addr[1]``, ``request_data[0]``), and round 2 repaired them.
Run 18 goes on from that database (runs/snowbell/route-r18.rst).

Detailed routing trial (18d)
============================

To judge the router on run 18's placement without waiting for the
fast-corner stage, ``do-5_2_route`` ran at 12 threads, alone beside that
stage, on a copy of run 18's ``5_1_grt.odb`` from before it (in
``build/snowbell_t18D``). The database lacks the stage's 1,221 and more
hold buffers, so the counts are a bound on what run 18 itself will meet.
From the router's log, against run 16's second start (same threads, with
its 11,153 hold buffers); passes are counted from 0, as the router's log
does (pass 0 is its first):

=====  ==========================  ==========================
Pass   run 16                      trial 18d
=====  ==========================  ==========================
0      33,879 in 43 min            28,545 in 19 min
1      8,954 in 59 min             5,042 in 31 min
2      7,203                       3,988 in 27 min
=====  ==========================  ==========================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28545.
   [INFO DRT-0267] cpu time = 03:44:30, elapsed time = 00:19:22, memory = 23664.58 (MB), peak = 25919.46 (MB)
   Total wire length = 714042 um.
   [INFO DRT-0199]   Number of violations = 5042.
   [INFO DRT-0267] cpu time = 05:47:48, elapsed time = 00:30:41, memory = 26329.46 (MB), peak = 30193.90 (MB)
   [INFO DRT-0199]   Number of violations = 3988.
   [INFO DRT-0267] cpu time = 05:01:56, elapsed time = 00:27:26, memory = 25515.10 (MB), peak = 30193.90 (MB)

After pass 1 the violations by type and layer (the router's table) are
spread over M2 to M4 as in an ordinary second pass: 1,215 end-of-line
keep-outs on M2, 768 metal spacings on M3, 402 keep-outs on M4, 175 shorts
on M2. The router gives no locations before its fifth pass, so where they
lie has not been read. After pass 2: 900 keep-outs on M2, 580 spacings on M3, 339 keep-outs on
M4. The trial was stopped at landing, at the start of pass 3.

Open
====

- Detailed routing of run 18 itself, after its fast-corner stage, then the
  final stages, GDS, views and sign-off (runs/snowbell/route-r18.rst).
- Setup at global routing -19.3 ps at the link table's gate enables.
- The fast-corner stage's slew splits on ``pclk`` leaf nets.
