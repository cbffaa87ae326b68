=============================
Snowbell-MAC chip integration
=============================

Snowbell-MAC is a hard block of 596.16 x 99.36 um that sits between the LDPC
decoders of four carriers, whose ingress ports run along its south edge, and
the PDCP cipher engine, which takes the egress lines from the middle of its
north edge. The APB port is on the east edge. Inside are four copies of the
``carrier`` partition, twelve SRAMs and the top's own logic, and the chip
sees a single macro ``snowbell`` with one clock input for the datapath
(``clk_core``), one for APB (``pclk``) and a supply mesh on M8 and M9.

These notes are written for the team that places the block in the chip. The
ports and their protocols are in ``interface.rst`` and the reasoning behind
clocks, resets and budgets in ``plan.rst``. ``make handoff`` was last run on
top run 25 and carrier run 11 (``runs/snowbell/route-r25.rst``), whose
views and crossing skew report are those of the current RTL. The figures
in the sections below name the run that produced them, mostly top run 20
and carrier run 8, whose RTL came before the parser's eLCID decode and the
APB side's reset copy; where a figure depends on the top's last routed ECO
of run 20, the routed slew ECO (``runs/snowbell/route-r20-slew.rst``), it
says so. Both levels read SIGNOFF PASS (carrier run 11, top run 25); the
skew per crossing stays open (``README.md``).
The open items are listed at the end.

Views
=====

``make handoff`` writes the views into ``build/handoff`` from the final
databases of both levels and their results. It runs no
flow stage. On the current build it took 5 min 29 s with 4 threads, most of
it in the two flat timing sessions. ``build/handoff/MANIFEST.txt`` gives the
size and sha256 of every file and the sha256 of both databases, which are
the ones that the last sign-off runs of each level judged. The target fails
when a view is missing, empty or lacks its header, or when the clock
figures cannot be computed.

====================================  =================================================
File                                  Content
====================================  =================================================
``snowbell/snowbell.gds``             layout, with the four partitions merged
``snowbell/snowbell.lef``             abstract (see Outline and pins)
``snowbell/snowbell_slow.lib``        timing model at SS
``snowbell/snowbell_fast.lib``        timing model at FF
``snowbell/snowbell_typical.lib``     timing model at TT
``snowbell/snowbell.v``               netlist, partitions and SRAMs as instances
``snowbell/snowbell.spef``            parasitics of the top's own nets
``snowbell/sdc/``                     constraints of the ``func`` and ``shift`` modes,
                                      as top run 20's sign-off read them
``snowbell/scan_chains.txt``          order of the top's chains 16 to 19
``snowbell/pin_map.txt``              every port group by edge, layer and position
``carrier/carrier.*``                 the partition's LEF, GDS, netlist, SPEF and
                                      Liberty at SS, FF and TT, as the top reads them
``carrier/scan_chains.txt``           order of the partition's chains 0 to 3
``clock/crossing_skew.txt``           flat crossing skew, insertion and domain skew
                                      at SS and FF
====================================  =================================================

Each Liberty file was written in an OpenROAD session that loaded its own
corner alone. With several corners loaded, ``write_timing_model`` gives the
fast view the slow corner's clock-to-output, which would hide hold misses
at the chip. The views hold the block's own delays only, with no derate,
uncertainty, drive or load, and the source latency of both clocks at 0, so
the chip's trunk brings its own.

The top's views declare ``clk_core`` and ``pclk`` only, with ``test_mode``
at 0 (``scripts/handoff/views.sdc``). Every ``d2`` and ``d4`` port is
therefore timed against ``clk_core`` in the view, and the chip's SDC must
give those paths their periods in the same way as
``sdc/snowbell_partitions.sdc`` does for the partitions: two ``core``
periods for ``eg_*`` and ``eg_credit`` and four for ``in{k}_*`` and
``in{k}_ready``, with hold on the launch edge. We tried declaring ``d2`` at
the divider's ICG instead, and ``write_timing_model`` then gave the ``eg_*``
ports no arc at all (869 of 1,064 pins with arcs against 1,059, top run 20
at SS).

The mode constraints are those of the checkout, which top run 20's latest
sign-off read, and ``make handoff`` checks each mode file against the
sha256 that sign-off recorded. The files count their port budgets from the mean clock arrival
at the registers through ``at_mean_arrival``, which sign-off's
``/opt/signoff/sdc.tcl`` provides, and they apply the ingress clock's
latency only with ``::clock_tree_built`` set to 1. The arrivals that
result are given under Insertion delay.

The kit gives ``fakeram_256x64`` and ``fakeregfile_128x64`` as LEF and a
typical Liberty view only. Their cells are empty in ``snowbell.gds``, so the
chip must merge their layout, and every corner reads their typical timing.
Sign-off gives their instances twice the cell derate (0.90 and 1.10) for
that reason.

Parasitics
----------

Both levels are extracted once, by OpenRCX in the flow's final report, with
the kit's only rule set (``rcx_patterns.rules``, one density model). That
one RC corner is neither a maximum nor a minimum corner, and we take it as
nominal interconnect. Sign-off extracts again with the same rules and reads
the result at SS, TT and FF alike. Its ``SS.spef``, ``TT.spef`` and
``FF.spef`` are one extraction under three names, equal to the flow's
``6_final.spef`` except for the hierarchy divider and the header. The
hand-off therefore has one SPEF per level and no SS or FF extraction, and
the flat figures at SS and FF below use that same SPEF. ``make handoff``
fails should the kit gain a second rule set, so that one SPEF a corner is
then written.

Outline and pins
================

The die is 596.16 x 99.36 um (59,234.5 um2), fixed at RTL freeze. The
partitions stand in one row, 69.12 x 90.72 um each, at 4.32, 79.12, 442.92
and 522.04 um from the west edge and 4.32 um above the south edge, and
carriers 2 and 3 are mirrored. The top region between them holds the
macro row under the north strip and the shared logic.

Signal pins are placed on the die edge and reach 0.12 um past it, as does
the LEF obstruction box, so the GDS extends from 0 to 596.28 um in x and
from -0.12 to 99.48 um in y. The abstract's ``SIZE`` is the die. The LEF
obstructs M1 to M7 over the whole die, because the top routes M7 over the
partitions. M8 and M9 hold only the supply mesh and appear as ``VDD`` and
``VSS`` pin shapes, not as obstructions.

The pin map of top run 20 (``scripts/handoff/pin_map.py`` on the hand-off
LEF; positions in um from the west edge on the north and south edges and
from the south edge on the east edge):

======  =====  ===========================================  ======  ================
Edge    Layer  Ports                                        Pins    Position (um)
======  =====  ===========================================  ======  ================
north   M5     ``eg_*`` and ``eg_credit``                   186     260.3 to 330.5
north   M5     ``rst_n``, ``div_sync``, ``clk_core``,       5       293.7 to 297.5
               ``scan_en``, ``test_mode``
east    M4     ``apb_*``, ``pclk``, ``presetn``             83      34.1 to 65.6
south   M5     ``in0_*``, ``ce0_*``, ``seg0_*``             187     7.2 to 72.6
south   M5     ``in1_*``, ``ce1_*``, ``seg1_*``             187     82.0 to 147.4
south   M5     ``seg2_*``, ``ce2_*``, ``in2_*``             187     443.8 to 509.1
south   M5     ``seg3_*``, ``ce3_*``, ``in3_*``             187     522.9 to 588.3
south   M5     ``scan_in``, ``scan_out`` [4k+3:4k]          8 each  under carrier k
south   M5     ``scan_in``, ``scan_out`` [19:16]            8       293.7 to 297.0
======  =====  ===========================================  ======  ================

That is 191 pins on the north edge, 83 on the east and 788 on the south,
1,062 in all. The scan pins of carriers 0 and 1 lie at 5.1 to 6.7 and 79.9
to 81.6 um, and those of the mirrored carriers 2 and 3 at 509.6 to 511.2
and 588.8 to 590.4 um. ``clk_core`` is at 295.596 um on the north edge and
``pclk`` at 34.524 um on the east edge. The ingress, CE and segment pins of
each carrier lie under that partition.

Power grid
==========

The top's grid has M1 and M2 rails and M5 and M6 straps in its own rows,
M7 straps (0.544 um, pitch 10.8 um) that cross the partitions and land on
their M6 supply pins, and a mesh of M8 (horizontal) and M9 (vertical)
straps 1.6 um wide, 0.4 um apart and 10.8 um pitch, VDD and VSS in turn
(``flow/snowbell/pdn.tcl``). In the abstract each rail has 9 straps on M8
across the whole die width and 55 on M9 from 0.26 um to 99.10 um, and the
chip's grid connects to those.

Sign-off feeds the mesh at the chip's bumps. Each rail's bumps stand on a
lattice at most 45 um apart (14 columns and 3 rows on this die, with VSS
half a column from VDD), and each bump is modelled as feed points every
2 um along the rail's M9 straps under its 16 um pad: 540 points on VDD and
594 on VSS (``signoff/snowbell_power.toml``, written by
``flow/snowbell/ir.tcl``). The IR figures below hold for that supply. A
bump plan with sparser VDD or VSS bumps over the block needs the drop run
again.

The static drop limit of 3% per rail is shared between the levels, because
their drops add:

=========  ===========  ===========================  ===========================  ==================
Rail       Shares (%)   Partition (carrier run 8)    Top (top run 20)             Total
=========  ===========  ===========================  ===========================  ==================
VDD        0.5 and 2.5  0.349% (2.44 mV)             1.935% (13.5 mV)             2.284% (15.94 mV)
VSS        0.5 and 2.5  0.377% (2.64 mV)             1.591% (11.1 mV)             1.969% (13.74 mV)
=========  ===========  ===========================  ===========================  ==================

The level figures are those of each level's sign-off ``ir`` check, and the
totals come from ``scripts/ir_total.py`` on the two reports
(``build/signoff/own20``). The top's worst drop is at the register files in
the macro row (``u_window/g_file[1]`` on VDD, ``u_window/g_file[2]`` on
VSS), and the partition's in the north-east corner of carrier run 8's
layout. The SRAMs are counted at 1.8 mW per ``fakeram_256x64`` and 1.2 mW
per ``fakeregfile_128x64``.

Clocks
======

``clk_core`` (983.04 MHz, period 1.01725 ns) enters at the middle of the
north edge. One ``core`` trunk runs east and west in the north strip on M6
with repeaters to a tap above the middle of each partition, and a fifth
branch feeds the top's own root cells. ``d2`` and ``d4`` are not
distributed. Each partition and the top make them with kit ICG cells at
their own roots, enabled by a phase counter on ``core``, so their rising
edges are ``core`` rising edges. ``pclk`` (100 MHz, asynchronous to
``clk_core``) enters on the east edge and clocks the APB slave only.

Insertion delay
---------------

The figures below are the late arrival of the rising edge at register clock
pins, counted from the ``clk_core`` port with the source latency at 0. They
come from ``build/handoff/clock/crossing_skew.txt``, in which both levels
were timed flat, once at SS and once at FF, with the sign-off derates (top
run 20 with carrier run 8). The limits hold at the partition flops.

==================================  =================  =================  ======
Clock pins                          SS min/mean/max    FF min/mean/max    Limit
==================================  =================  =================  ======
partition clock entry (late)        184.2 to 213.6     135.6 to 149.4     \-
``core``, partition flops           517.1/554.4/581.0  317.2/344.3/366.0  595
``d2``, partition flops             561.0/577.7/593.3  356.7/369.0/383.7  714
``d4``, partition flops             571.1/584.9/596.3  365.5/374.1/385.0  714
``core``, top's own registers       557.5/587.4/622.8  345.6/364.5/398.5  \-
``d2``, top's own registers         578.1/608.9/650.1  348.1/370.6/405.7  \-
``pclk``, from the ``pclk`` port    185.2/187.4/190.6  123.8/126.0/128.9  \-
==================================  =================  =================  ======

The partition clock entry is the first buffer inside each partition, so its
arrival is the top's share of the insertion, wire to the partition pin
included. Insertion at the partition flops meets its limits at both
corners.

The port budgets count from the mean arrival at the registers behind each
port. Sign-off measures these on the top with the partitions as Liberty
views (top run 20):

=========  ========  ========  ========
Clock      SS (ps)   TT (ps)   FF (ps)
=========  ========  ========  ========
``core``   549.6     416.4     342.3
``d2``     569.2     427.7     347.5
``pclk``   175.6     137.9     118.2
=========  ========  ========  ========

``d4`` is a virtual clock at the top, because the ingress registers sit in
the partitions. Its latency is the ``core`` arrival at the partitions'
``clk_core`` pins plus the partition's mean ``d4`` insertion behind that
pin, which is 359.4 ps at SS, 271.5 ps at TT and 221.2 ps at FF (carrier
run 8's views, ``sdc/snowbell_carrier_d4.sdc``).

Skew
----

The skew limit is 100 ps within each domain and at every crossing among
``core``, ``d2`` and ``d4``, flat across both levels. The flat report of
top run 20 with carrier run 8 reads:

======  ================  ================  ======
Domain  Skew at SS (ps)   Skew at FF (ps)   Limit
======  ================  ================  ======
core    105.7 (missed)    81.3              100
d2      89.1              57.6              100
d4      25.2              19.5              100
pclk    5.4               5.0               100
======  ================  ================  ======

It finds 665 crossings (capture registers or buses by clock pair, 28,880
register pairs). At SS 244 miss the limit, 137 from ``core`` to ``d2`` and
107 from ``d2`` to ``core``, the worst at 137.2 ps into
``u_egress/queue[1]``. At FF none misses, and the worst is 86.2 ps. The
skew of a pair is the late arrival of one clock against the early arrival
of the other, less the pessimism of the path both share. Both corners
carry the same 5% derates each way, which cost more at SS, where the
unshared tree is slower.

div_sync
--------

``div_sync`` is a ``core`` input from the chip's clock controller that
also reaches the decoders' and the cipher engine's dividers. The
controller pulses it for one ``core`` cycle, sampled at a ``core`` edge
that is a rising edge of the neighbours' ``d4``. Its budget is 0.45 ns
(minimum 0) from the mean ``core`` arrival at the top's registers, and
``u_clocks/div_sync_first`` registers it right at its pin. That register's
clock came 33.0 ps after the ``core`` mean at SS (sign-off's port skew
check, top run 20).

Every divider sees the pulse after exactly three ``core`` registers (two
in ``top_clocks`` and one in the partition, or three in ``top_clocks`` for
the top's own divider). It loads its counter at the third ``core`` edge
after the port sampled the pulse, so that ``d4`` rises at the fourth edge
and every fourth edge after, and ``d2`` at every second edge, which
includes every ``d4`` edge. For example, a pulse sampled at edge 0 loads
the counters at edge 3, and ``d4`` rises at edges 4, 8, 12 and so on, in
step with the neighbours. A further pulse at any ``d4`` edge changes
nothing. The phase counters and the ``div_sync`` registers have no reset,
so a pulse during ``rst_n`` still aligns the dividers.

Resets
======

``rst_n`` resets the ``core``, ``d2`` and ``d4`` domains at both levels and
``presetn`` the ``pclk`` domain. Both are asserted asynchronously and
released through a two-stage ``reset_sync`` in each domain at each level.
Each is bounded by ``set_max_delay`` of 1.0 ns from its port to every
synchronizer, so every synchronizer sees the rising edge within one
``core`` period. Of the bound on ``rst_n`` the top takes 0.55 ns to the
farthest partition pin and the partition 0.45 ns.

A power-on sequence that meets the minimum lengths:

#. Start ``clk_core`` and ``pclk`` with ``rst_n`` and ``presetn`` low, and
   keep both clocks running throughout.
#. Pulse ``div_sync`` at least once, no later than 16 ``core`` cycles
   before ``rst_n`` rises. The ``d2`` and ``d4`` registers see no edge
   until the dividers run.
#. Hold ``rst_n`` low for at least 64 ``core`` cycles (65.1 ns) and
   ``presetn`` low for at least 4 ``pclk`` cycles (40 ns).
#. Release both. Each domain leaves reset when its synchronizer has seen
   two or three edges of its own clock.

============  ===========================================  ====================
Domain        Leaves reset after ``rst_n`` rises           In ``core`` cycles
============  ===========================================  ====================
core          2 or 3 ``core`` edges                        2 to 3
d2            2 or 3 ``d2`` edges                          2 to 6
d4            2 or 3 ``d4`` edges                          4 to 12
APB side      2 or 3 ``pclk`` edges after ``core``         about 13 to 33
============  ===========================================  ====================

An APB access that starts before the APB side sees the release, up to about
33 ns after ``rst_n`` rises, ends with ``apb_pslverr`` and has no effect.
The 64-cycle minimum of ``rst_n`` comes from the APB handshake, which needs
43 ``core`` cycles to end a transfer cut off by the reset (``plan.rst``,
Minimum lengths). Every valid and ready output is held low while its domain
is in reset.

Egress credits
==============

The egress sends a line only against a credit. Its counter has 8 bits and
resets to 0 with ``rst_n``, and every ``d2`` cycle with ``eg_credit`` high
adds one credit (``rtl/egress.v``). The cipher engine's receive side shares
``rst_n``. After its own reset release it must wait 16 ``d2`` cycles, then
return its buffer depth as one pulse per ``d2`` cycle, and after that one
pulse per line it consumes. It must never return more than its depth, which
must not exceed 255. The wait covers the release difference between the
two sides, so no credit reaches a counter still in reset. The earliest line
that a pulse can pay for is given in ``interface.rst`` (Credits). The
testbench uses a depth of 16.

Port budgets
============

Delays count from the mean arrival at the registers behind the port (see
Insertion delay), every minimum delay is 0, and every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The ``func`` figures are those
of ``interface.rst``. In ``shift`` every clock runs at 10 ns.

===========================================  ======  ============  ============  ============
Ports                                        Clock   func input    func output   shift
===========================================  ======  ============  ============  ============
``in{k}_*``                                  d4      1.8 ns                      3.0 ns
``in{k}_ready``                              d4                    1.9 ns        3.0 ns
``ce{k}_*``, ``seg{k}_*``                    d2                    0.9 ns        3.0 ns
``eg_*``                                     d2                    1.0 ns        3.0 ns
``eg_credit``                                d2      0.9 ns                      3.0 ns
``apb_*``                                    pclk    4.0 ns        4.5 ns        3.0 ns
``div_sync``                                 core    0.45 ns                     3.0 ns
``scan_en``, ``test_mode``                   core    0.1 ns                      3.0 ns
``scan_in``, ``scan_out`` [18:0]             core    0.45 ns       0.45 ns       3.0 ns
``scan_in``, ``scan_out`` [19]               pclk    0.45 ns       0.45 ns       3.0 ns
``rst_n``, ``presetn``                       \-      1.0 ns max                  1.0 ns max
===========================================  ======  ============  ============  ============

``scan_en`` and ``test_mode`` reach every scan mux and clock gate of both
levels unregistered, so their 0.1 ns leaves the top 0.45 ns to reach the
end partitions. In ``func`` sign-off holds both at 0, and the chip must do
the same in functional operation.

Timing exceptions
=================

These are all the exceptions in ``sdc/``. ``func`` and ``shift`` are the
sign-off modes, and "flow" marks the implementation SDC
(``sdc/carrier.sdc``, ``sdc/snowbell.sdc``), which sign-off does not read.
There is no ``set_disable_timing``, ``set_clock_groups`` or
``set_min_delay`` at either level. Sign-off's exceptions check finds a
reason and a path for each (21 exceptions at the top in top run 20, 5 at
the partition in carrier run 8).

.. list-table::
   :header-rows: 1
   :widths: 24 10 9 30 27

   * - Exception
     - Mode
     - Level
     - Reason
     - Covered by
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func
     - both
     - Both are 0 in functional operation, which keeps every scan mux on
       its functional input and the divider ICGs on their phase enables.
     - A rule on the chip (``interface.rst``, 0 in ``func``). The ``shift``
       mode times both free. No bench assertion.
   * - ``set_false_path -setup`` from ``scan_en`` and ``test_mode``
     - flow
     - both
     - They change only in scan shift, and functional operation holds them
       at 0, so their setup at the functional clocks is no real path. Hold
       stays timed.
     - Sign-off's ``shift`` mode, which times them against 10 ns clocks.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` (and
       ``presetn`` at the top), and ``set_false_path -hold`` from them
     - func, shift
     - both
     - Asynchronous resets that reach only reset synchronizers, whose
       second stage absorbs a late release. Removal is not checked for the
       same reason.
     - Sign-off's crossings check (``reset`` scheme in
       ``signoff/snowbell.toml`` and ``signoff/carrier.toml``), passed in
       top run 20 and carrier run 8. The partitions' ``rst_n`` pins are
       listed at the top with a reason and judged by the partition's run.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``pclk``
       registers to ``core``, and from ``core`` registers to ``pclk``
     - func, shift
     - top
     - Every path between the two clocks enters a ``sync_bit`` two-stage
       synchronizer or is held stable by the four-phase handshake, so only
       the wire and logic delay is bounded, to one ``core`` period.
     - Sign-off's crossings check (``synchroniser`` and ``qualified``
       entries), passed in top run 20. That check judges the structure
       only. Open: no bench assertion checks that address, data and
       response stay stable under the handshake.
   * - ``set_false_path -hold`` from ``pclk`` to ``core`` and ``d2``, and
       from ``core`` to ``pclk``
     - func, shift
     - top
     - A hold check has no meaning between unrelated clocks. No ``pclk``
       register reaches a ``d2`` register, but ``scan_en`` and
       ``test_mode`` carry a ``pclk`` budget, which the hold check towards
       ``d2`` timed against the ``d2`` registers' SE pins. The ``d2`` part
       came with commit a7c8f5d. With it, top run 20's sign-off passes hold
       in shift at FF, where the ``pclk`` budget had failed three SE pins
       by 1.2 ps.
     - As the row above. Sign-off's crossing list of top run 20 holds 46
       crossings from ``pclk`` registers in each mode, all into ``core``
       registers.
   * - ``set_multicycle_path 2 -setup -start``, ``1 -hold``, through the
       partitions' ``d2`` outputs to ``d2`` and ``core``
     - func
     - top
     - The partition's Liberty view times every pin against ``clk_core``,
       while the registers behind these pins are on the partition's
       ``d2``, in phase with the top's.
     - Bench assertions "a d2 or d4 output changed on a core edge that is
       not a d2 edge" (``tb/carrier_tb.sv``) and "ce, seg or eg output
       changed on a core edge that is not a d2 edge"
       (``tb/snowbell_tb.sv``).
   * - ``set_multicycle_path 2 -setup -end``, ``1 -hold``, from ``d2``
       registers to the partitions' ``d2`` inputs
     - func
     - top
     - The capturing ``d2`` registers inside the partition take the data on
       the second ``core`` edge after launch.
     - The same two assertions, which show both ``d2`` clocks in phase.
   * - ``set_multicycle_path 4 -setup -end``, ``3 -hold``, from the ingress
       ports to the partitions' ``d4`` inputs
     - func
     - top
     - The ingress registers are on the partition's ``d4``, in phase with
       the decoder's.
     - The benches' decoder drives the ports on ``d4`` edges, and "in_ready
       changed on a core edge that is not a d4 edge" (``tb/snowbell_tb.sv``)
       shows the partitions' ``d4`` in phase with it.
   * - ``set_multicycle_path 4 -setup -start``, ``3 -hold``, through
       ``in_ready`` to ``d4``
     - func
     - top
     - ``in_ready`` leaves a ``d4`` register inside the partition.
     - "in_ready changed on a core edge that is not a d4 edge"; with the
       ingress registers moved onto ``clk_core`` it fails
       (``runs/snowbell/probes-r19.rst``).
   * - ``set_case_analysis 0`` on ``test_mode``
     - views
     - both
     - The Liberty views are functional views, with the dividers on their
       phase enables.
     - Not a sign-off constraint. It is read only when the views are
       written (``sdc/carrier_views.sdc``, ``scripts/handoff/views.sdc``).

Flat timing drops the four multicycle pairs, since the flat netlist shows
the ``d2`` and ``d4`` registers behind the partition pins.

Scan
====

The chains are built from scan flops (``SDFH``, QN output only), so every
chain inverts at each flop. Each chain holds the flops of one domain of one
level and never changes clock root, so no lockup latch is needed, and
neither netlist holds one (``flow/common/scan_stitch.tcl``). Reset synchronizers, phase counters,
the ``div_sync`` registers and the APB side's reset synchronizer stay off
the chains.

=====================  ======  ========  ===================================
Chain (``scan_in``)    Clock   Flops     Run
=====================  ======  ========  ===================================
4k (carrier k)         d4      183       carrier run 8, each copy
4k + 1                 core    2,418     carrier run 8, each copy
4k + 2                 d2      458       carrier run 8, each copy
4k + 3                 core    2,418     carrier run 8, each copy
16                     d2      4,907     top run 20
17                     d2      4,908     top run 20
18                     core    3,987     top run 20
19                     pclk    84        top run 20
=====================  ======  ========  ===================================

That is 20 chains and 35,794 flops, the longest 4,908. The order of each
chain is in ``scan_chains.txt`` of its level, from ``scan_in`` to
``scan_out``.

In shift the tester holds ``test_mode`` and ``scan_en`` at 1. ``test_mode``
bypasses the dividers, so every ``core``, ``d2`` and ``d4`` chain shifts on
``clk_core``, and chain 19 shifts on ``pclk``. Both clocks run at 10 ns
(100 MHz), and the ``shift`` budgets above apply. ``scripts/scan_shift.sh``
shifts every chain in a four-state simulation of the routed netlists and
passes at both levels: 4 chains and 5,477 flops on carrier run 8, and
20 chains and 35,794 flops on top run 20 (9,896 clocks,
``build/signoff/own20``).

Power
=====

Top run 20's sign-off puts the block at 88.0 mW on the bench's workload
(``+test=workload``, seed 1, 25,970 ns) at TT in ``func``. It books 77.0 mW
to macros, 5.3 mW to the clock network, 3.8 mW to registers and 2.0 mW to
logic. Each partition is counted with the 6.10 mW of carrier run 8's own
sign-off run, and the SRAMs with what their Liberty views state. The
activity comes from a run without cell delays, so glitch power is left
out.

Limits of the block
===================

The merge reach is set by the window of 32 COUNTs per bearer and the 16 KB
buffer. The buffer lasts 8.3 us at one carrier's full rate, 4.2 us at two
and 2.1 us at four, so the legs of a split bearer may be about 2 to 4 us
apart at full rate, and for PDUs under 512 bytes the window of 32 COUNTs
binds first. A leg that runs further ahead stops its carriers' ingress
(``in_ready`` low) until the lagging leg fills the hole. Only t-Reordering
expiry skips a hole, and PDUs of a skipped COUNT that arrive later are
discarded and counted.

A bearer of small PDUs can also park with no skew at all (review finding
A2). With 16-byte PDUs on carrier 0 at full rate behind 1,500-byte PDUs on
carriers 1 to 3, carrier 0 stalls for at most 35% of the beats it takes and
at most 48 ``d4`` cycles (195 ns) in a row, and nothing is lost
(``plan.rst``, Limits of the block; checked by ``+test=small_behind_busy``).

Other limits: PDUs above 9,088 bytes are discarded and counted in
``OVERSIZE_COUNT``, a carrier holds at most four waiting or parked
descriptors, and the CE and segment ports have no flow control, so the L2
processor must take every beat.

Open items
----------

It stands in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure
   * - Clock skew, flat
     - 213 ``core``/``d2`` crossing groups over 100 ps at SS, up to
       127.6 ps, most of them launched by the top's two reset
       synchronizers' last stages (flat clock report, top run 25 with
       carrier run 11). The partition alone misses 7 crossing limits by
       up to 2.9 ps (carrier run 11). The domain skews (``core`` 82.2 ps,
       ``d2`` 91.9 ps) and the insertion at the partition flops are met.
