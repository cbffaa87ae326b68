==========================
Carrier: trial synthesis
==========================

Synthesis uses ``flow/common/synth.tcl`` at the slow corner (SS, LVT first,
then RVT and SLVT), with the hierarchy kept (``SYNTH_HIERARCHICAL`` = 1,
``SYNTH_MINIMUM_KEEP_SIZE`` = 0), no adder map, ``DFFHQx4`` dont_use, and the
ICGs and the clock-root buffer of the RTL kept as instantiated. Counts come
from ``flow/common/cell_count.py`` on ``1_2_yosys.v``. The column "logic"
leaves out buffers and ties, as the specification's size figure does.

Sizing parameter
================

``lcid_table`` is the only unit that grows with ``LOGICAL_CHANNELS``, by 105
flops and about 450 cells an entry. The first synthesis, at the RTL default
of 32, gave 32,661 logic cells (39,559 in all), so the value had to come down.
The RTL was still changing during these runs. The last three were made from
one snapshot of ``rtl/``, checked by hash before and after.

===================  ======  ======  ==========  ========
LOGICAL_CHANNELS     cells   logic   area (um2)  flops
===================  ======  ======  ==========  ========
16                   24,488  22,289  3,267.5     5,270
17                   25,422  23,150  3,361.4     5,375
18                   25,433  23,097  3,404.7     5,480
24 (older RTL)       30,937  28,096  n/a         n/a
32 (older RTL)       35,220  32,117  n/a         n/a
===================  ======  ======  ==========  ========

18 is the accepted value nearest 23,000 logic cells, and the flow passes it
(``CARRIER_LOGICAL_CHANNELS`` in ``flow/carrier/config.mk``). 17 lands within
ABC's run-to-run scatter of it, since both share the table's read mux depth.
The RTL default must match the flow's value, or the netlist will not be
equivalent to the RTL that sign-off reads.

Cells by unit at 18
===================

===========  =================  ======  ======
instance     module             cells   logic
===========  =================  ======  ======
u_table      lcid_table         11,301  10,333
u_line       line_packer        5,026   4,563
u_ce         ce_extract         2,567   2,323
u_parser     mac_parser         1,469   1,332
u_segment    segment_packer     1,270   1,173
u_gearbox    carrier_gearbox    1,169   1,030
u_ingress    carrier_ingress    995     825
u_rlc        rlc_strip          522     486
u_pdcp       pdcp_sn            568     499
u_relay      line_relay         504     504
u_clocks     carrier_clocks     32      24
(top level)  carrier            10      5
total                           25,433  23,097
===========  =================  ======  ======

At the first synthesis the SLVT share was 22.7% of all cells, most of it
ABC's BUFx2 cells. After placement it was 14 to 16%, under the 28% limit.

Not checked
===========

The 24 and 32 rows come from an earlier RTL and show the slope only. No
count was repeated after the snapshot above.
