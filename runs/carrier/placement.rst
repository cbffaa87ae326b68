======================================
Carrier: first floorplan and placement
======================================

These runs took the carrier from synthesis to detailed placement with the
scan swap, the two-corner libraries (SS and FF, LVT first, then RVT and SLVT)
and ``sdc/carrier.sdc``. Every run used ``NUM_CORES`` = 8. The first ones had
``LOGICAL_CHANNELS`` = 16 and an outline of 76.896 x 83.16 um. The last one
has 18 and the outline now in ``flow/outline.mk``, 76.032 x 82.62 um with a
72.576 x 80.46 um core.

Tie cells for the scan inputs
=============================

The first floorplan tied every SI pin to one tie net and let
``repair_tie_fanout`` split it. It ignored ``-max_fanout`` and gave each flop
its own tie::

  [INFO FLW-0902] scan swap: 5251 flops swapped, 3 kept plain
  [INFO RSZ-0042] Inserted 5260 tie TIELOx1_ASAP7_75t_L instances.

That is about 300 um2, 5% of the core, for nets that chain stitching removes.
The swap now makes one tie cell per 16 flops in name order
(``SCAN_TIE_FANOUT``), 343 cells for the 5,477 flops of the last run.

Buffering of scan_en
====================

The floorplan hook first set dont_touch on the clock-root buffer and on every
ICG. Global placement then stopped in its timing-driven repair::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_table/entry\[0\].u_config_gate/u_icg/SE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The ICGs need no protection, since nothing in the flow may swap an ICG
(``ICG*`` is dont_use) and none is a buffer. Only ``u_clocks/u_core_root``
keeps dont_touch now, and scan_en gets its buffer tree.

Derates in the stage SDC
========================

ORFS hands every stage after synthesis the SDC that ``write_sdc`` wrote, and
that file has no ``set_timing_derate``. The first complete placement was
therefore repaired without the 5% derates. ``LAYER_PARASITICS_FILE`` now
points at ``flow/common/stage_timing.tcl``, which reads
``sdc/carrier_environment.sdc`` again right after each stage's SDC. The RTL
changed between the two runs as well (the netlist shrank by about 2,000
cells), so the table compares the runs but does not isolate the derates.

Placed timing
=============

Figures after detailed placement, ideal clocks, placement parasitics, from
``report_checks`` with both corners loaded. The RTL differed from run to run.

=====================  ===============  ===============  ===============
Figure                 16, no derates   16, derates      18, derates
=====================  ===============  ===============  ===============
core setup WNS (SS)    +100.2 ps        +93.8 ps         +119.3 ps
d2 setup WNS (SS)      +143.6 ps        +97.0 ps         +135.0 ps
d4 setup WNS (SS)      +155.1 ps        +141.3 ps        +146.7 ps
setup TNS              0                0                0
hold WNS (FF, ideal)   +0.22 ps         +0.21 ps         -4.97 ps
cells (no taps)        26,191           24,185           25,016
SLVT share             14.0%            16.2%            15.9%
utilization            65%              61.4%            65.0%
=====================  ===============  ===============  ===============

In the last run the worst setup path of every group starts at the
``scan_en`` port (450 ps budget) and ends on an SE pin behind its buffer
tree::

  u_line/out_entry[60]$_SDFFCE_PP0P_/SE (SDFHx1_ASAP7_75t_L)  919.33  799.99  119.33 (MET)
  u_ce/ce_data[30]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)         1908.53 1773.54  134.99 (MET)

The worst functional path is the LCID lookup from ``u_parser`` through
``u_table`` back to ``u_parser`` (17 cells, 772 ps, +191.9 ps on
core). The worst core-to-d2 path ends at ``u_line/line_data[35]``
(+422.3 ps) and the worst core-to-d4 path at ``u_ingress/skid_beat[38]``
(+466.0 ps). The one hold miss is ``div_sync`` into
``u_clocks/div_sync_q`` (-4.97 ps at FF with ideal clocks), a port with a
zero minimum delay. Hold is repaired after the clock tree, where the clock
latency will make this path need a few delay cells.

Utilization grew from 58.3% at the floorplan to 65.0% after placement: the
SDFH swap, the taps and the repair buffers of scan_en and the high-fanout
enables.

The floorplan check (``scripts/check_floorplan.tcl``) passes on
``3_place.odb``::

  utilization 0.650 of a 72.576 x 80.460 um core
  flops: 5477 scan, 9 plain
  floorplan check of carrier: passed

On a copy with a west pin moved, a scan pin on the east edge, one flop turned
back into a DFFHQN and one cell in the margin, it fails as it should::

  FAIL: 1 cell centres lie outside the core
  FAIL: scan_in[0] is on the east edge, not south
  FAIL: relay_in_line_data[5] at 20000 M4 does not face line_data[5] at 54636 M4
  FAIL: u_line/line_first$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_L) is neither a scan flop nor listed as plain
  floorplan check of carrier: 4 failures

A copy with an M7 wire on ``scan_en`` fails with
``FAIL: scan_en is routed on M7``.

``signoff run signoff/carrier.toml --early`` on ``3_place.odb`` passed lock,
placement (taps), constrained and exceptions. It failed sdc only because
the configuration has no ``[[timing.port]]`` entries yet, so the port delays,
driver and load have nothing to be compared with::

  fail input_delay/func: cfg_addr[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.45] ns as written at SS)
  fail driver/func: cfg_addr[0], ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

.. image:: place.png

The picture colours cells by unit: ``u_table`` #800000, ``u_line`` #46f0f0,
``u_ce`` #ffe119, ``u_segment`` #aa6e28, ``u_parser`` #f032e6, ``u_gearbox``
#f58230, ``u_ingress`` #911eb4, ``u_rlc`` #008080, ``u_pdcp`` #d2f53c,
``u_relay`` #fabed4, ``u_clocks`` #0082c8, top-level port buffers #3cb44b,
taps #e6194b, signal pins black. The clock unit sits under the north pins.
The relay registers sit along the west edge next to ``relay_in_*``, so their
outputs cross the whole width to ``relay_out_*``.

Not checked
===========

Hold is only meaningful after the clock tree, and clock latency, skew and
insertion delay are not known yet. The placement has no routing, so
congestion at 65% on M2 to M6 is untested. The outline follows the cell area
of an RTL that was still changing, and must be recomputed at RTL freeze.
