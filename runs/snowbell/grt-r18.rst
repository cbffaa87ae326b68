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

=====================  ==========  ==========  ==========  ==========
                       run 16      18a         18b         18
=====================  ==========  ==========  ==========  ==========
core / d2 mean (ps)    606.9/588   598.9/606.7 598.9/606.7 619.7/592.7
hold buffers           3,198       383         3,376       851
scan wire (mm)         22.5        62.8        24.0        58.9
=====================  ==========  ==========  ==========  ==========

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
