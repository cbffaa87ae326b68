==================================
Carrier run 3: first clock tree
==================================

Run 3 took the partition from synthesis to the clock tree on the frozen
outline (69.12 x 90.72 um was not yet set: this run used the intermediate
69.984 x 91.26 um outline), with ``NUM_CORES`` = 8 in ``build/carrier_r3``.
It had no scan stitching yet. It decided how the three trees are built and
balanced, and two constraint changes. Figures are at the slow corner with
derates, read with one corner loaded, placement parasitics and clock wires
on M5.

Stock tree
==========

The tree builder treats the three sinks of the ``clk_core`` net (the core
root buffer and the two divider ICGs) as macros with their own insertion
delay, and balanced them against the depth it expected under the core root.
It put 20 delay buffers ahead of the ``d2`` ICG::

  ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)          61.5
  ^ delaybuf_13_core/Y (BUFx12_ASAP7_75t_L)           87.2
  ...
  ^ delaybuf_32_core/Y (BUFx12_ASAP7_75t_L)          536.1
  ^ u_clocks/u_gate_d2/u_icg/GCLK (ICGx2_ASAP7_75t_R)  595.8

so ``d2`` ended 270 ps behind ``core`` and hold repair met 1,564 endpoints
with up to -419 ps on the core-to-``d2`` FIFO reads. With
``-no_insertion_delay`` the roots were left alone, but the gated branches
of ``core`` then came 200 ps after its free registers.

Fix: ``flow/common/clock_balance.tcl`` keeps the stock tree below each
root, removes every buffer between the clock port and the roots, and puts
whole BUFx12 stages (21 ps each) at the early roots until the three mean
register arrivals agree. The means are measured in a session with the slow
corner alone (``flow/common/clock_means.tcl``), because the flow's session
holds both corners and there the divided clocks' latency up to the divider
came out 24 ps short, which had put three stages too many at each divider.

==================  =========  =========  =========
Mean arrival (ps)   core       d2         d4
==================  =========  =========  =========
stock tree          416.4      685.6      642.6
roots unbuffered    407.4      211.7      168.9
10 and 12 stages    407.4      436.1      437.2
==================  =========  =========  =========

The last row has the stage counts that the two-corner session gave. ``scripts/clock_report.tcl`` on that tree::

  core        4841    414.8    436.1    451.6      595  ok
  d2           460    458.3    465.4    472.4      714  ok
  d4           185    465.0    466.8    468.3      714  ok
  core       36.8      100  ok
  core   d2      u_line/line_data                                896    89.2    100  ok

Crossing skews of 82 to 90 ps were mostly the 30 ps by which ``d2`` and
``d4`` were late, which the single-corner measurement removes.

The partition's insertion (407 ps mean at ``core``) is far above the plan's
220 ps share. The stock tree puts two levels under every clock gate and then
delays the free registers to match. That leaves the top's trunk about
180 ps to the 595 ps limit, which the flat clock report checks.

Constraints
===========

* ``scan_en`` reached 5,500 scan-enable pins within the 550 ps port budget
  at the functional clocks, which no buffer tree met (-387 ps after hold
  repair had put weak buffers into it). Neither ``scan_en`` nor
  ``test_mode`` changes outside shift, so the flow's SDC drops their setup
  at the functional clocks and keeps hold, and ``sdc/carrier_func.sdc``
  holds both at 0, as the top's functional SDC already did.
* The reset synchronizers missed recovery by 39 ps. ``rst_n`` had its input
  delay counted from the registers' mean arrival while its 1 ns bound
  ignores clock latency, so the 407 ps of insertion was counted twice. Its
  delay now counts from the clock's source.

Not checked
===========

Global routing of run 3 had no overflow (30% of the M2 to M6 resources in
use) and only the six reset recovery paths failing. Detailed routing was
stopped to free the cores for run 4.
