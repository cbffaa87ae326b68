===========================================
Carrier: placement with the final budgets
===========================================

The carrier was placed again from synthesis with the RTL and constraints of
commit 99a93d9: ``LOGICAL_CHANNELS`` = 18 as the RTL default, the partition
port budgets of the specification (cfg, ``div_sync``, scan and test inputs at
0.55 ns instead of 0.45), the case-statement CE lanes and the reset of the
segment port's framing flags. It ran as ``make carrier-place`` with
``NUM_CORES`` = 4 in a folder of its own (``build/carrier_r2``).

Floating supply pins
====================

The new check of supply connections in ``scripts/check_floorplan.tcl`` failed
on the first database of this run::

  FAIL: place2285/VSS is not on a GROUND net
  FAIL: u_ce/place2359/VDD is not on a POWER net
  FAIL: 3108 supply pins in all are not on a supply net

Timing-driven global placement and the repair after it insert buffers after
the grid step's ``global_connect``, and nothing connected their supply pins.
``flow/common/supply_connect.tcl`` now runs ``global_connect`` after global
placement and after repair. The second run showed only the kept clock-root
buffer, which ``global_connect`` skips because it is dont_touch::

  FAIL: u_clocks/u_core_root/VDD is not on a POWER net

The hook now releases dont_touch around ``global_connect``, and the third run
(carrier-r2c) passes the check::

  utilization 0.651 of a 72.576 x 80.460 um core
  flops: 5477 scan, 9 plain
  floorplan check of carrier: passed

Timing
======

Read on ``3_place.odb`` with ``build/``'s own OpenSTA script: each corner's
Liberty alone, the stage SDC and ``sdc/carrier_environment.sdc`` (5% derates),
placement parasitics, ideal clocks.

==========================  ============  ============
Figure                      place-18      carrier-r2c
==========================  ============  ============
core setup WNS (SS)         +119.3 ps     +35.2 ps
d2 setup WNS (SS)           +135.0 ps     +59.0 ps
d4 setup WNS (SS)           +146.7 ps     +68.3 ps
setup TNS                   0             0
hold WNS (FF, ideal)        -4.97 ps      -5.05 ps
utilization                 65.0%         65.1%
==========================  ============  ============

The setup margin fell because the scan, test and cfg inputs lost 100 ps of
budget, and the worst paths are still ``scan_en`` into SE pins behind its
buffer tree. The hold miss is the ``div_sync`` port into
``u_clocks/div_sync_q`` with a zero minimum input delay, which hold repair
after the clock tree will fix with the real clock latency.

.. image:: place-r2c.png

Not checked
===========

No clock tree, hold repair or routing. The figures use ideal clocks, so
insertion delay, skew and the derate on the unshared clock branches are not
in them.
