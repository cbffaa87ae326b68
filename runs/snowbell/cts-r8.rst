=================================
Top run 8: frozen outline to CTS
=================================

Run 8 took the top from synthesis to the clock tree on the frozen outline
(596.16 x 99.36 um), in ``build/snowbell``, with ``NUM_CORES`` = 6 for
placement and the tree. The partition came in as the abstract that
``snowbell.mk`` writes from the partition's placed and clock-tree databases
of carrier run 4: its LEF is the same file as the LEF of the routed
partition (checked with diff against one written from the globally routed
database), and its Liberty view was written from the partition's clock tree
database, not from the routed one.

Synthesis and placement
=======================

``flow/common/cell_count.py`` on the frozen RTL::

  total                                                      45094   40971

The top's cells take 7,322.6 um2, and after placement the top region holds
55.6% (cells and SRAMs over the region), against 52% at the floorplan. The
floorplan check passes::

  flops: 13886 scan, 10 plain
  partitions: channels 10.032 and 10.032 um, top region 294.648 um, east column 4.968 um
  SRAM row: 12 macros, pin channels 7.526, 7.526, 7.516, 7.516, 7.526, 7.526 um
  top region utilization 0.556
  floorplan check of snowbell: passed

The first run of the check failed all eight payload SRAMs with "top edge at
95.040, not within a row under the north strip at 95.040", a rounding
error of the check, which now allows 1 nm.

Scan chains by location::

  [INFO FLW-0961] scan stitch: chain 16 on d2 (u_clocks/u_gate_d2/u_icg), 4907 flops, 5353.3 um of scan wire
  [INFO FLW-0961] scan stitch: chain 17 on d2 (u_clocks/u_gate_d2/u_icg), 4908 flops, 7395.8 um of scan wire
  [INFO FLW-0961] scan stitch: chain 18 on core (u_clocks/u_core_root), 3987 flops, 5517.5 um of scan wire
  [INFO FLW-0961] scan stitch: chain 19 on pclk (pclk), 84 flops, 929.4 um of scan wire

.. image:: place-r8.png

Clock tree
==========

``flow/snowbell/cts_trunk.tcl`` builds the ``core`` trunk in the north strip
with BUFx12 repeaters at most 60 um apart and pads the inner taps::

  [INFO FLW-0951] trunk: round 0, arrivals {u_carrier3/clk_core 245.8} {u_carrier2/clk_core 208.1} {u_carrier1/clk_core 210.0} {u_carrier0/clk_core 248.0} ps
  [INFO FLW-0951] trunk: round 2, arrivals {u_carrier3/clk_core 245.8} {u_carrier2/clk_core 255.2} {u_carrier1/clk_core 257.0} {u_carrier0/clk_core 248.0} ps

The four partition pins agree within 11 ps. With the partition's own
413 ps, ``core`` reaches the partition flops at about 660 ps, over the
specification's 595 ps (see doc/plan.rst, Clock tree). The SRAM clock pins
hang on the register tree, each beside a leaf buffer.

Read afterwards at the slow corner alone (functional SDC, placement
parasitics, the partition's abstract view):

==============  =========  =========
Clock           setup      hold
==============  =========  =========
core            -0.3 ps    -77.8 ps
d2              -9.6 ps    -57.0 ps
pclk            +4,783.7   +14.6 ps
==============  =========  =========

Setup TNS is -87 ps. The flow's repair inserted 9,962 hold buffers (1.8% of
the area) and still ended at -70.5 ps on ``u_carrier1/scan_in[1]``, and
setup at -89.7 ps on the pclk chain's first scan input
(``u_regs/request_data[20]/SI``): the pclk flops stand at the east end while
the scan pins are in the middle of the south edge, and the shift SDC bounds
that path as a core-to-pclk crossing.

Global route
============

Global routing stopped at once::

  [ERROR GRT-0028] Found 249 pins outside die area.

The partition's west pins (``relay_in_*``, 249 of them) reach 0.12 um past
its outline, and carrier 0 stood flush with the die's west edge. Carrier 0
now stands 0.432 um in (``flow/outline.mk``), which leaves its channel at
9.568 um and the outline as it was. Run 9 repeats the floorplan, placement
and tree with that change and the partition's routed views.

Run 9
=====

Run 9 repeated floorplan, placement and tree with carrier 0 moved and the
partition's routed views. The tree stopped in hold repair::

  [ERROR RSZ-0060] Max buffer count reached.

after more than 8,000 hold buffers, worst on ``u_clocks/div_sync_first/D``
(-45.5 ps), the first flop behind the ``div_sync`` port, whose minimum
input delay is 0 from the mean arrival while that flop's clock comes from
the root side. The 35 ps hold margin at the slow corner, taken over from the
partition, is too much for the top's port paths; the next run repairs the
top's fast-corner hold in a session of its own instead.

Not done
========

Detailed routing, the final stage, GDS and sign-off of the top were not
reached in this session.
