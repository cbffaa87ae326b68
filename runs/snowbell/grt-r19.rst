==========================================================================
Top run 19: from synthesis to global routing with both ECO stages there
==========================================================================

Top run 19 was built from synthesis in ``build/snowbell`` with the flow of
commit 811ddd3 (``make snowbell-place``, ``make snowbell-cts`` and ``make
snowbell-eco`` at ``NUM_CORES=8``), on carrier run 7's hand-off views of
commit e4b36e8. Its four changes against run 18 and the probes behind
them are in ``runs/snowbell/probes-r19.rst``: rails off the block edges,
the partition's d4 insertion in the ingress clock's latency, the partition
multicycles named ``-to`` their endpoint pins, and pclk's reset
synchronizer gathered before the tree. The slow-corner stage
(``flow/common/slow_eco.tcl``) now runs at global routing, ahead of the
fast-corner one, which reads its setup guard.

Notes on what ran:

- Synthesis, floorplan and placement started before the SDC edits of that
  commit were made, so ``2_floorplan.sdc`` and ``3_place.sdc`` hold the
  multicycles in their earlier ``-through`` form as well. Both forms cover
  the same paths, and before the tree the ingress file sets nothing.
- The slow stage's exit failed after it had written ``5_1_grt.odb`` and
  the guard file, because its script was edited while the stage was
  reading it (Tcl error at line 185); the fast stage was then started by
  hand with the command line of ``make snowbell-eco``.
- Both ECO stages read the level's SDC with the fix of commit 596d37a (the
  SDC read after the parasitics), but not yet that of commit ec25106: the
  fast stage's later rounds timed the ingress ports on a d4 latency taken
  from placement parasitics (see below).

Stages
======

===================  ==========  ============================================
Stage                Elapsed     Result
===================  ==========  ============================================
floorplan            1:05        no M1/M2 rail over a block (probe)
global placement     4:20        density 0.55
detail placement     1:26        40,403 um2, 69% of the core rows
clock tree           5:11        pclk's two reset flops moved 155 um west;
                                 pclk sink box 7.5 x 53 um (run 18: 163 x
                                 52); mean register arrival core 604.5,
                                 d2 620.0 ps after root padding
global routing       30:43       0 overflow, 844,941 um; flow repair: setup
                                 -50.9 ps at SS (link table clock-gate
                                 enables), 407 hold buffers
slow-corner stage    about 24    see below
fast-corner stage    about 57    see below
===================  ==========  ============================================

Slow-corner stage at global routing (SS, global-route parasitics)

======================  ========  ========  ===========
Step                    setup     slew      cells
======================  ========  ========  ===========
before                  -59.4 ps  109       -
slew repair             -59.4 ps  0         168 buffers
hold cells              -        -         none missed setup behind one
repair_timing           -41.8 ps  0         398 resized, 122 inserted
global routing again    -66.5 ps  68        434 changed in all
======================  ========  ========  ===========

The stage's figures moved back once the design was routed globally again:
the repair is made on one route's parasitics and judged on the next.

Fast-corner stage at global routing (FF, guarded setup)

=========  ===========  ========  ======
Round      hold         slew      cells
=========  ===========  ========  ======
before     -24.9 ps     0         -
0          -71.5 ps     40        556
1          -19.7 ps     13        1,623
2          -8.0 ps      16        298
=========  ===========  ========  ======

Round 0's -71.5 ps stood at the ingress ports of carriers 2 and 3: the
stage had read d4's latency on placement parasitics, and the global
route brings the partitions' clock pins later, so round 1 put hold cells
on ingress bits that sign-off, which reads the SDC on its own parasitics,
would not have asked for. Commit ec25106 reads the ingress clock file
again after each change of parasitics (``ECO_ARRIVAL_SDC``).

Figures before detailed routing
===============================

``5_1_grt.odb`` routed globally again and timed with the level's SDC read
after the parasitics (a one-off OpenROAD script, not committed: global
route, ``estimate_parasitics -global_routing``, then the SDC), at 2
threads:

==========  ===========================  ===========  ============
Corner      setup                        hold         slew misses
==========  ===========================  ===========  ============
SS          -56.8 ps, 251 endpoints,     +9.8 ps      63
            TNS -4.22 ns
FF          +301.5 ps                    -10.0 ps (3) 22
==========  ===========================  ===========  ============

The SS setup misses are the allocator's link-table clock-gate enables
(worst -56.8 ps at ``u_alloc/g_link[18].u_gate/u_icg/ENA``, from the core
reset synchronizer through the link-write address decode) and four
register-file response flops (worst -49.0 ps at
``u_regs/response_data[21]``, whose path from ``u_carrier1/cfg_ack`` runs
through an HB4xp67 of 110.6 ps at SS that a hold repair put in front).

Layout after the ECO stages: ``runs/snowbell/grt-r19.png`` (cells in
green, partitions grey, SRAMs blue, pin channels beige).

Detailed routing (in progress at landing)
=========================================

``make NUM_CORES=12 snowbell-do-5_2_route snowbell-do-5_3_fillcell
snowbell-do-5_route snowbell-do-5_route.sdc``, started at 01:21 on the
fast stage's ``5_1_grt.odb``. Violations after each pass, from
``5_2_route.tmp.log``, against run 18's:

=======  ========  ========  ==========  =========================
Pass     run 19    run 18    elapsed     note
=======  ========  ========  ==========  =========================
0        28,460    27,922    21 min 38   pin access 2 min 11 before
1        5,688     5,096     37 min 24
2        4,379     4,170     32 min 34
3        421       290       19 min 43
4        37        49        11 min 42
5        11        19        17 min 04   stubborn tiles, one thread
6        11        8         11 min 06   7 M3 and 3 M4 spacing, 1 M2 short
7        -         8         -           running at landing
8        -         0         -
=======  ========  ========  ==========  =========================

Peak memory 30.9 GB. The stubborn-tile passes run on about one thread.
No final database, parasitics, views, picture or sign-off figure of run
19 exists at this commit.
