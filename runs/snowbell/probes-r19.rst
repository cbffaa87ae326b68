=====================================================================
Top run 19 inputs: probes on top run 18 that led to its four changes
=====================================================================

Each probe below was run on top run 18's databases or on sign-off's
outputs of them (``build/signoff/snowbell``, the whole run at config
c034122, and ``build/signoff/snowbell-views``, the run with the views of
commit e4b36e8) before top run 19 started. The scripts were one-off
OpenROAD and OpenSTA sessions; what each read is said with its figure.

Rails on the block edges
========================

Cause. The partitions' north and south edges (y 4.32 and 95.04 um) and
the payload SRAMs' north edges (y 95.04 um) lie on row boundaries. pdngen
draws the followpin rails across the whole core and takes them away only
inside a block and its halo, which was 0, so the rail on such a boundary
lies half over the block's M1 and M2 obstructions. Sign-off counted 12
M2 shorts to obstructions at y 95.035 um on top run 18.

Probe. Every M1 and M2 special wire of VDD and VSS in ``2_floorplan.odb``
was tested against every block's box:

==================================  =========  ===============================
Floorplan                           rails      pieces overlapping a block
==================================  =========  ===============================
top run 18                          4,184      32 (16 block edges, M1 and M2)
top run 19 (this commit's config)   4,228      0
==================================  =========  ===============================

Change. ``MACRO_ROWS_HALO_Y = 0.27`` cuts the row that touches each
block's north or south edge (``flow/snowbell/config.mk``), and the blocks'
grids in ``flow/snowbell/pdn.tcl`` take a halo of 0.1 um above and below,
which removes the rails on those edges and keeps the next rail out, 0.27
um away, that powers the first whole row. A trial of the tapcell and grid
steps on run 18's ``2_2_floorplan_macro.odb`` showed the rail at y 95.04
um left only in the gaps between blocks.

Ingress clock latency
=====================

Cause (read last session, ``runs/snowbell/route-r18.rst``). The virtual
d4 took the arrival at the partitions' ``clk_core`` pins as its latency,
while the Liberty view times ``in_*`` against ``clk_core`` with the
partition's own d4 tree inside its arcs.

Change. ``make carrier-views`` now also measures the partition's mean d4
arrival at its registers, from ``clk_core``, at each view's corner
(``flow/carrier/views.tcl`` with the signoff command's
``mean_clock_arrival``), and ``flow/carrier/insertion_table.py`` writes
``sdc/snowbell_carrier_d4.sdc``: 359.4 ps (slow), 221.2 ps (fast), 271.5 ps
(typical), from carrier run 7's routed database and SPEF. The three Liberty
views that the same command wrote were byte for byte those of commit
e4b36e8. ``sdc/snowbell_ingress_clock.sdc`` adds the value of the loaded
view to d4's latency; the budgets name the clock through ``at_d4``, as the
partition's do. ``scripts/flat_timing.tcl`` puts its own d4 on the
partitions' roots in place of that file and counts the ingress ports from
``at_mean_arrival d4``.

Probe, sign-off's SS netlist and SPEF of top run 18 with the views:

=================================  =========================  ==============
Check                              before (views run)         this change
=================================  =========================  ==============
hold at ingress ports, SS          -326.8 ps (364 endpoints)  +32.6 ps
setup at ingress ports, SS         about +2,150 ps            +1,781.5 ps
in_ready hold, SS                  -                          +157.8 ps
=================================  =========================  ==============

Flat timing (``scripts/flat_timing.tcl``, ``FLAT_FROM=signoff``) on the
same run: d4 hold at SS +22.2 ps, where the pending row read -272.1 ps.
Setup in func at SS is unchanged (core -79.7 ps, d2 -26.1 ps: run 18's
own misses). Shift at SS meets every group.

Exceptions that matched no path
===============================

Sign-off's exceptions check found no path for six multicycles of
``sdc/snowbell_partitions.sdc``: those written with ``-through`` a
partition input pin, which is itself the endpoint in the Liberty view, and
those written ``-from`` a clock with ``-through`` the partition's d2
outputs. In an OpenSTA session on the same database with every
multicycle held back, ``find_timing_paths -through`` the input pins found
no path (``-to`` the same pins: 364 at d4, 4 from the top's d2 registers),
while the ``-from core -through`` form found 2,800; why the check read 0
for the latter was not found. The multicycles are now written without
``-from`` a clock: ``-through`` the d2 outputs ``-to`` the clocks d2 and
core, ``-from`` the top's d2 registers ``-to`` the d2 input pins, and
``-from`` the ingress ports ``-to`` the d4 input pins. Each covers the
same paths as before; sign-off's check has not yet run on them.

The in_ready multicycles' assertion
===================================

The top bench asserts that ``in_ready`` moves only on d4 edges
(``tb/snowbell_tb.sv``). With ``u_ingress`` of ``rtl/carrier.v`` clocked
on ``clk_core`` in a copy of the RTL, built with sign-off's own bench
command line, ``+test=workload +seed=1`` failed with "in_ready changed on
a core edge that is not a d4 edge" at 1,055.9 ns and four more times,
next to the data errors that the fault causes.

pclk's outlying reset synchronizer
==================================

Sign-off's clocks check read 74 of 13,896 clock pins over 60 ps at TT on
top run 18, worst 210 ps, all on pclk. The placer had put the two flops of
``u_regs/u_reset_pclk`` beside the presetn port on the east edge (x 594
um), 150 um from the other 84 pclk registers (x 432-441 um). The tree
builder spreads its H-tree over the sinks' box, so pclk's root and
branch buffers stood in the channel between carriers 2 and 3 (x 511-514
um) and its leaf nets ran 70 to 80 um back over carrier 2.
``flow/snowbell/cts_trunk.tcl`` now moves each register of the clocks in
``CTS_GATHER_CLOCKS`` (pclk) that stands more than ``CTS_GATHER_SPAN``
(40 um) from its clock's median sink to that median before the tree. In
top run 19 it moved those two flops to (439.0, 64.8) um, and the pclk
sink box became 7.5 by 53 um.

Exceptions check on the rewritten multicycles
=============================================

``signoff run`` with ``--only exceptions`` on top run 18's routed database
and this commit's SDC (a copy of ``signoff/snowbell.toml`` whose files
named run 18's folder, not committed; out folder
``build/signoff/r18-exceptions``): exceptions PASS, 0 of 21 without a
reason, 0 of 21 matching no path, no blanket; 8,068 excepted endpoints
(4,532 before). Its note now names the eight partition multicycles as in
need of the project's proof or assertion. ``sdc/snowbell_partitions.sdc``
cites, for each, the bench assertion that holds it:

- the partition bench's "a d2 or d4 output changed on a core edge that is
  not a d2 edge" (``tb/carrier_tb.sv``), now over every d2 output: the
  line data and the relay output fields were added to its signature (443
  bits, from 143). ``+test=lines`` with seeds 1 and 2 passes with the
  wider signature; with the relay output registers of
  ``rtl/line_relay.v`` clocked on ``clk`` in a copy of the RTL, seed 1
  fails with that message at 96.6 ns and on;
- the top bench's "ce, seg or eg output changed on a core edge that is not
  a d2 edge" and "in_ready changed on a core edge that is not a d4 edge"
  (``tb/snowbell_tb.sv``), which hold the partitions' d2 and d4 in phase
  with the top's and the bench's.
