==============================================
Top level: placement with the widened budgets
==============================================

Run 7 placed the top from the RTL of commit 757d38e (the eight-line write
FIFOs, the reworked control units and the t-Reordering start fix) with the
partition budgets of commit 6f7a3c9: cfg and relay cfg ports at 0.6 ns and
``in_ready`` at 2.3 ns, in the budget view that
``flow/snowbell/provisional_abstract.tcl`` writes. It ran as
``make snowbell-place`` with ``NUM_CORES`` = 8 in ``build/snowbell_r7``.

The first attempt stopped in global placement::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clocks/u_gate_d2/u_icg/SE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode

The top kept its divider ICGs dont_touch, which the carrier had already
given up for the same reason. Only the core root buffer is kept now (commit
aed2784), and the second attempt placed the design. Its stages still read
the SDC without derates during repair: the hook that reads the derates
again at every stage was added to the top's configuration after this run.

Synthesis
=========

``flow/common/cell_count.py`` on ``1_2_yosys.v`` (the same RTL as run 6,
whose synthesis finished before the run was stopped for a newer
``window_release``)::

  u_crossbar    write_crossbar   14557   13306
  u_alloc       chunk_alloc       8567    7819
  u_release     window_release    7191    6674
  u_window      reorder_window    4527    3562
  u_count       count_derive      4319    4057
  u_egress      egress            2880    2687
  u_regs        apb_regs          1977    1776
  total                          45175   41027

That is 2.7 times the top's estimate of 15,000 cells. The logic count stays
under the size bar of 45,000 (1.5 times the specification's 30,000).

Timing
======

Read on ``3_place.odb`` with each corner's Liberty alone, the stage SDC,
``sdc/snowbell_environment.sdc`` (5% derates, 10% on the SRAMs), placement
parasitics and ideal clocks.

==========================  ============  ============
Figure                      run 5         run 7
==========================  ============  ============
core setup WNS (SS)         -179 ps       +12.6 ps
d2 setup WNS (SS)           +33 ps        +19.5 ps
d4 setup WNS (SS)           -38 ps        +158.9 ps
pclk setup WNS (SS)         +4,867 ps     +5,042 ps
setup TNS                   -27.0 ns      0
hold WNS (FF, ideal)        -19.9 ps      -19.35 ps
design utilization (ORFS)   n/a           82%
top region use              0.708         0.748
==========================  ============  ============

The cfg relay and ``in_ready`` misses of run 5 are gone with the widened
budgets. The hold miss is on the SRAM write data, which the macros need
about 50 ps of, and is left to hold repair after the clock tree.

The floorplan check passes on everything but the top region's use::

  partitions: channels 10.032 and 9.984 um, top region 218.424 um, east column 4.992 um
  SRAM row: 12 macros, pin channels 7.526, 7.526, 7.516, 7.516, 7.526, 7.526 um
  top region utilization 0.748
  FAIL: top region utilization 0.748 outside 0.42 to 0.62
  floorplan check of snowbell: 1 failures

.. image:: place-r7.png

The picture shows the partitions in grey, the SRAMs in blue, their pin
channels in beige and the top's cells in green. The logic band under the
SRAM row is full, and the placer has spread cells into the north strip.

Not checked
===========

No global route, so the overflow is unknown. No clock tree, hold repair or
IR analysis of the placed design. Timing through partition pins rests on
the budget view and the multicycles of ``sdc/snowbell_partitions.sdc``.
