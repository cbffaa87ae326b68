=========================================================================
Top run 19: detailed routing, final database and sign-off
=========================================================================

Run 19 up to global routing and both ECO stages there is in
``runs/snowbell/grt-r19.rst``. This record takes it on from the fast
stage's ``5_1_grt.odb`` in ``build/snowbell``.

Detailed routing
================

The first detailed route (started at 01:21 with ``make NUM_CORES=12
snowbell-do-5_2_route ...``) was stopped by the end of its session in its
pass 9, so no database was written. It ran again from the same
``5_1_grt.odb`` at the same thread count, with
``DETAILED_ROUTE_END_ITERATION=9`` given on the command line (the
committed configuration keeps the platform's 64): ``make NUM_CORES=12
DETAILED_ROUTE_END_ITERATION=9 snowbell-do-5_2_route
snowbell-do-5_3_fillcell snowbell-do-5_route snowbell-do-5_route.sdc``.
The router repeats exactly at a fixed thread count: passes 0 to 8 gave the
same counts as the first try. With that setting the router ran passes 0 to 9 (ten passes, where nine
were meant) and stopped. Its passes, from the run's log:

=======  ===========  ==========  =========================
Pass     Violations   Minutes     Router's mode
=======  ===========  ==========  =========================
0        28,460       24.6        optimization
1        5,688        35.5        optimization
2        4,379        31.8        optimization
3        421          22.7        optimization
4        37           11.1        optimization
5        11           17.4        guides tiles
6        11           10.4        guides tiles
7        3            71.1        stubborn tiles
8        1            2.8         guides tiles
9        1            13.2        stubborn tiles
=======  ===========  ==========  =========================

4 h 01 min in all at 12 threads, peak 31.6 GB; 712,190 um of wire and
725,132 vias. The one violation left is an M4 spacing between the VSS
strap and the gated clock net ``clknet_0_u_alloc/g_link[188].entry_clock``
at (213.30, 20.23) um. Every violation after pass 4 lay in the
allocator's link table (x 208 to 224 um, y 15 to 28 um). There, global
placement's output has 0.76 to 0.98 of each 5 x 5 um bin in cells, with 5
to 13 of the table's 256 clock gates a bin, against a mean of 0.39 in the
top region east of it (x 240 to 290 um; a probe script on
``5_1_grt.odb``). Run 18 had its last violations in the same patch.

The flow's final report and GDS followed (``do-finish do-gds``). From
``6_finish.rpt`` (slow corner, the flow's extraction):

.. code-block:: text

   tns max -3543.78
   wns max -45.74
   max slew violation count 72
   max cap violation count 0
   setup violation count 323
   hold violation count 0

Layout of the routed top (``6_final.odb``; partitions grey, SRAMs blue,
standard cells green, pin channels beige, fillers and taps left out):

.. image:: route-r19.png

Sign-off run on the routed top, before the routed ECO
=====================================================

``signoff run`` whole, ``-j 8``, on this database and GDS (copied to
``build/kept/r19_noeco``; a temporary copy of ``signoff/snowbell.toml``
named them, which is why the record check asks for a row under another
name), with the configuration of commit 0c97ea2. Results as the run
printed them:

.. code-block:: text

   PASS  lock, placement, size, grid, design, structure, equiv, bench,
         parasitics, crossings, corners, coverage, lvs, power, ir, macros,
         rtl, gatesim, clocks, constrained, exceptions, mutants, levels, goals
   N/A   frozen, rebuilt, antenna, faults
   FAIL  electrical   6 of 13 items passed, 275 s
         fail slew/func/SS: 72 pins over; worst u_egress/_2750_/B 0.4256 ns (at most 0.32), ...
         fail slew/func/TT: 21 pins over; worst u_regs/place11046/A 0.363 ns (at most 0.32), ...
         fail slew/func/FF: 29 pins over; worst u_crossbar/_18093_/A1 0.3476 ns (at most 0.32), ...
         (the same three in shift)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]
   FAIL  slack        39 of 42 items passed, 280 s
         fail setup/func/SS: -0.045736 ns (at least 0), u_clocks/u_sync_core/stages[1]$_DFF_PN1_/QN to
              u_alloc/g_link[18].u_gate/u_icg/ENA; 323 of 29906 endpoints miss, by 3.544 ns in all
         fail hold/func/FF: -0.008909 ns (at least 0), g_bank[0].u_bank/data_q[67]$_DFF_P_/QN to
              g_bank[0].u_bank/data_q[66]$_DFF_P_/SI; 3 of 29901 endpoints miss, by 0.0168 ns in all
         fail hold/shift/FF: the same
   FAIL  routing      5 of 6 items passed, 1078 s
         fail rules/Metal_Spacing/M4: 1 ...: VSS and clknet_0_u_alloc/g_link[188].entry_clock at 213.300 20.235 um
   FAIL  drc          3 of 4 items passed, 1844 s
         fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (213.30, 20.24) in snowbell,
              (213.30, 20.23) in snowbell; stock blocks have none
   FAIL  sdc          19 of 23 items passed, 1603 s
         fail input_delay/func: in0_bytes[0], in0_bytes[1], in0_bytes[2] and 361 more: [-0.06521, 1.783] ns
              against the mean clock arrival at SS (min at most 0, max at least 1.8)
         fail output_delay/func: in0_ready, in1_ready, in2_ready and 1 more: [0.01738, 1.965] ns against
              the mean clock arrival at SS (min at most 0, max at least 1.9)
         (the same two in shift, against 3 ns)
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=45078 cell_area_um2=9534.1 wire_length_um=7.1219e+05 power_mw=87.932
            period_ns=1.0172 setup_slack_ns=-0.045736 hold_slack_ns=-0.008909 timed_endpoints=75333
            exceptions=21 excepted_endpoints=8068
   SIGNOFF FAIL snowbell_r19pre (not signed off): 24 passed; failed: routing, drc, slack,
   electrical, sdc, record

Against run 18's run (``runs/snowbell/route-r18.rst``), the fixes that
run 19 carried are confirmed: no rail short (routing's shorts item
passes), crossings, constrained and exceptions pass (0 of 21 exceptions
without a path, 8,068 excepted endpoints), clocks passes at every corner
and mode (pclk's leaf slew at TT was 210 ps against 60), and hold at SS
and TT passes. Other figures from ``report.json``: static IR drop 1.94%
on VDD and 1.59% on VSS (limit 2.5% for the top's share), power
87.9 mW at TT on the workload, 0 of 55,688 signal nets open, LVS's
checks clean.

What fails, and why, as far as it was read:

- routing and drc: the one violation that the router left, in the link
  table's patch (above).
- setup at SS: the link table's clock-gate enables and data, launched by
  the core reset synchronizer ``u_clocks/u_sync_core/stages[1]`` on the
  top's core tree. On run 18's routed block that flop is clocked at
  642 ps at SS, where d2 reaches the link table's clock gates at 426 ps
  (``runs/snowbell/vt-eco-r18.rst``): the root pads that the tree stage
  put in front of the core root on placement parasitics make the top's
  core registers late against d2 once routed.
- hold at FF: three scan-shift paths (a flop's output straight into the
  next flop's scan input) in ``g_bank[0].u_bank``, 8.9 ps short.
- slew: 72 pins at SS over 320 ps, on long nets (the worst in
  ``u_egress``).
- port_buffers: ``scan_in[19]`` drives a scan input with no buffer
  between. Read after the run: the top's own scan inputs (16 to 19) are
  read by nothing until the scan stitch, so ORFS's port buffering gives
  them none, and the stitch used the port net itself where there was no
  buffer; the others got a hold cell at global routing. The stitch now
  puts a ``BUFx2`` at such a port (``scan_in_buffer_<bit>``): on a copy of
  run 19's floorplan taken through global placement
  (``do-3_3_place_gp``), scan_in[16] to [19] each got one, driving the
  chain's first scan input, and the partitions' chains kept their ORFS
  buffers. Not yet through a full run.
- sdc: sign-off counts the ingress ports' budgets (clock ``d4``, virtual
  at the top, since its registers are all inside the partitions) from
  the top's mean ``core`` arrival, 592.2 ps at SS (the ``reference``
  line of its timing facts), while the SDC's ``d4`` latency ran from the
  partitions' clock pins and their own tree: 527.0 ps early, 574.8 ps
  late. The ingress windows therefore sat 17 ps early. Since then
  ``sdc/snowbell_ingress_clock.sdc`` takes the late latency as the later
  of the two, which moves only the ports' setup (over 1.7 ns to spare);
  hold keeps the partitions' earliest arrival.

Routed ECO by threshold-voltage swaps
=====================================

``make NUM_CORES=10 snowbell-vt-eco`` (``flow/common/vt_eco.tcl``, see
``runs/snowbell/vt-eco-r18.rst``) on the final database above, with the
flow's extraction. Figures are the stage's own (flow timer, flow
extraction); sign-off's are in the next section. Two earlier tries on the
same database are superseded, each by a change to the stage: the first
kept no trim, since every trial that gained setup took hold at SS under
the 5 ps margin of that version, and made 0 hold swaps; the second added
the hold repair of a trial, the launching register among the cells tried
and the whole cell's setup slack as the hold pass's test, and was stopped
during its trim when the trim got a margin of its own
(``VT_ECO_TRIM_HOLD_MARGIN``, 1 ps). The run that stands:

.. code-block:: text

   FLW-0940 eco before: hold 8.9 ps, setup -45.7 ps, slew misses 72, capacitance misses 0
   FLW-1104 vt eco: clock trim of 9 pad buffers u_clocks/clock_root_pad_core*, setup TNS -3543.8 ps, worst hold 8.9 ps
   FLW-1105 vt eco: clock trim trial 5 of 9 pads in R: setup TNS -49672.8 ps, worst hold -22.4 ps
   FLW-1105 vt eco: clock trim trial 9 of 9 pads in R: setup TNS -103155.1 ps, worst hold -50.1 ps
   FLW-1105 vt eco: clock trim trial 5 of 9 pads in SL: setup TNS -264.6 ps, worst hold 2.1 ps
   FLW-1105 vt eco: clock trim trial 9 of 9 pads in SL: setup TNS -45.9 ps, worst hold -8.6 ps
   FLW-1114 vt eco: clock trim with hold repair at this corner (0 swaps): setup TNS -45.9 ps, worst hold -8.6 ps
   FLW-1113 vt eco: clock trim of u_clocks/clock_root_pad_core* kept BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL, setup TNS -264.6 ps
   FLW-1105 vt eco: clock trim trial 4 of 7 pads in R: setup TNS -15.9 ps, worst hold -27.0 ps
   FLW-1105 vt eco: clock trim trial 7 of 7 pads in R: setup TNS -15.9 ps, worst hold -48.0 ps
   FLW-1105 vt eco: clock trim trial 4 of 7 pads in SL: setup TNS -1268.9 ps, worst hold 8.9 ps
   FLW-1105 vt eco: clock trim trial 7 of 7 pads in SL: setup TNS -2947.8 ps, worst hold 8.9 ps
   FLW-1113 vt eco: clock trim of u_clocks/u_gate_d2/clock_root_pad_d2* kept the pads as they were, setup TNS -264.6 ps
   FLW-0940 eco after the clock trim: hold 2.1 ps, setup -24.0 ps, slew misses 72, capacitance misses 0
   FLW-1102 vt eco: 32 drivers of nets over the slew limit, 27 made faster
   FLW-0940 eco after the slew pass: hold 2.1 ps, setup -24.0 ps, slew misses 52, capacitance misses 0
   FLW-1109 vt eco: 34 cells made faster; 37 endpoints still miss setup
   FLW-1111 vt eco: 53558 cells, 9093 SLVT (16.98%)
   -- hold pass at FF, under the setup guard
   FLW-0940 eco before: hold -12.3 ps, setup 290.0 ps, slew misses 26, capacitance misses 0
   FLW-1109 vt eco: 0 cells made slower; 3 endpoints still miss hold

The trim took five of the nine core pads to SLVT: setup TNS at SS from
-3,544 to -265 ps and worst setup from -45.7 to -24.0 ps, for worst hold
at SS from +8.9 to +2.1 ps. With all nine, TNS would have been -45.9 ps
and hold at SS -8.6 ps, at the scan input of ``u_alloc/own[23]``, which
no slower cell on that path mends (its data path is the previous flop's
output alone). What is left at SS are the link table's enables and data
(37 endpoints, all of their cells already SLVT), which a swap cannot
reach. The path swaps made 2 cells faster, the slew pass 27 drivers.

The hold pass made no cell slower: the three endpoints that miss at FF
(``u_alloc/own[23]`` -12.3 ps, ``g_bank[0].u_bank/data_q[66]`` -8.9 ps,
``u_count/slot_length[5][9]`` -0.3 ps, all scan inputs fed straight from
the previous flop) got no swap that helped; why the launching flops
gave none was not read. Worst hold at FF read -8.9 ps in the first try,
without a trim, so the trim cost 3.4 ps there. They need a hold buffer, that is a routed patch.

The flow's final report on the result (``6_finish.rpt``, SS):

.. code-block:: text

   tns max -247.68
   wns max -24.02
   max slew violation count 52
   setup violation count 37
   hold violation count 1

After the routed ECO: the checks that it touches
=================================================

``signoff run signoff/snowbell.toml -j 12 --only
slack,electrical,clocks,sdc --out build/signoff/snowbell-eco`` on the
ECO's ``6_final.odb`` and ``6_final.gds`` (``make snowbell-vt-eco``
above), with the SDC of commit 7091d50 and the pending list of commit
0c97ea2 (this run started before 7091d50's list, hence the stale row it
names under clocks). Results as the run printed them, trimmed:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 149 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]
         fail slew/func/SS: 52 pins over; worst u_egress/_2750_/B 0.3953 ns (at most 0.32), ...
         fail slew/func/TT: 18 pins over; worst u_regs/place11046/A 0.355 ns (at most 0.32), ...
         fail slew/func/FF: 26 pins over; worst u_crossbar/_18093_/A1 0.3451 ns (at most 0.32), ...
         (the same three in shift)
   open  slack
         fail setup/func/SS: -0.024021 ns (at least 0), u_clocks/u_sync_core/stages[1]$_DFF_PN1_/QN to
              u_alloc/g_link[18].u_gate/u_icg/ENA; 37 of 29906 endpoints miss, by 0.2477 ns in all
         fail hold/func/TT: -0.007891 ns (at least 0), scan_in[17] to u_alloc/own[23]$_SDFFE_PP0P_/SI;
              1 of 29901 endpoints miss, by 0.007891 ns in all
         fail hold/func/FF: -0.01234 ns (at least 0), scan_in[17] to u_alloc/own[23]$_SDFFE_PP0P_/SI;
              3 of 29901 endpoints miss, by 0.02151 ns in all
         (hold the same in shift)
   FAIL  clocks       22 of 23 items passed, 1448 s
         fail pending/slew/*/TT: nothing fails under the pending row snowbell:clocks:slew/*/TT: remove the row
   PASS  sdc          23 of 23 items passed, 1449 s
   figures: period_ns=1.0172 setup_slack_ns=-0.024021 hold_slack_ns=-0.01234

Against the run before the ECO: setup at SS -45.7 to -24.0 ps and 323 to
37 endpoints (TNS -3.544 to -0.248 ns), slew misses 72/21/29 to 52/18/26
at SS/TT/FF; hold at FF -8.9 to -12.3 ps, and one scan input now misses
at TT by 7.9 ps (worst hold at TT was +2.1 ps before): the path from
``scan_in[17]`` to ``u_alloc/own[23]``'s scan input, whose budget counts
from a core register that the trim also moved; how the two moved against
each other was not read. The clocks
check passes on its own items (the row it names was removed in 7091d50).
The sdc check passes with the ingress clock's late latency taken as the
later of the partitions' arrival and core's mean arrival.

The ECO's setup and hold loops were then made one procedure
(``vt_repair`` in ``flow/common/vt_eco.tcl``). The stage as committed
ran again on the same pre-ECO database and extraction, in a folder of its
own at 3 threads (the run above used 10): its swap lists
(``vt_eco_setup.txt``, 34 swaps, and ``vt_eco_hold.txt``, none) are equal
to the run's line for line.

Own checks on the routed ECO's result
=====================================

``scripts/vt_utilization.tcl`` on ``6_final.odb``: SLVT 17.0% of 53,558
cells (limit 28%); top region utilization 59.0% (starting target 52%).

``scripts/flat_timing.tcl`` (with ``scripts/flat_clock_report.tcl``) for
both modes at both corners, ``FLAT_FROM=signoff``, the top's netlist from
the ECO's sign-off run (``build/signoff/snowbell-eco/layout/final.v``)
and its SPEF from the run before the ECO, whose wires are the same (that
run kept ``FF.spef`` only; run 18's three corner files were equal byte
for byte, one extraction), the partition's from carrier run 7's sign-off.
Outputs in ``build/signoff/own19``:

.. code-block:: text

   func SS   setup core -28.5 ps (3), d2 -24.0 ps (37); hold d2 -33.7 ps (2), core -10.6 ps (1), d4 +34.6 ps
   func FF   setup met;                         hold d2 -32.5 ps (3), core -20.4 ps (1), d4 +6.0 ps
   shift SS  setup met;                         hold as func SS
   shift FF  setup met;                         hold as func FF

   Insertion delay, late arrival at register clock pins (ps), SS
   domain registers     count      min     mean      max    limit
   core   partition     19364    535.1    566.5    589.3      595  ok
   core   other          3993    579.2    611.1    656.5        -
   d2     partition      1840    579.0    589.7    599.4      714  ok
   d2     other          9817    589.1    613.5    667.6        -
   d4     partition       740    589.1    596.9    602.4      714  ok
   Skew: core 121.4 ps (limit 100, missed), d2 88.6, d4 13.3, pclk 4.8 ps
   FAIL: 257 limits missed in the flat clock hand-off report (skew within core,
         and core-to-d2 pairs into the link table launched by u_clocks/u_sync_core)

Core insertion at the partition flops now meets the specification's
595 ps (run 18: 604.3 ps at the latest flop), after the core pad trim;
``pclk``'s skew fell from 134.2 to 4.8 ps with its reset synchronizer
gathered. The flat misses at SS on core setup are paths from
``u_regs/cfg_wdata`` into carrier 1's relay registers; sign-off, which
times them through the partition's Liberty view, does not fail them. The flat hold misses
at the ``scan_in`` ports (-33.7 ps) are larger than sign-off's, where hold
at SS passes: the flat run counts the ports' budgets from the mean core
arrival over the partitions' flops as well, which are earlier than the
top's own.

Whole sign-off run after the routed ECO
=======================================

``signoff run signoff/snowbell.toml -j 14 --out build/signoff/snowbell``
on the ECO's ``6_final.odb`` and ``6_final.gds``, with the configuration,
SDC and pending list of commit 97aaf82:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, bench, macros, equiv,
         coverage, crossings, parasitics, corners, power, lvs, gatesim, ir, rtl,
         mutants, clocks, constrained, exceptions, sdc, levels, goals
   N/A   frozen, antenna, rebuilt, faults
   OPEN  electrical   6 of 13 items passed   (slew 52/18/26 at SS/TT/FF, both modes; port_buffers scan_in[19])
   OPEN  slack        37 of 42 items passed  (setup/func/SS -24.0 ps, 37 endpoints;
                                              hold/*/TT -7.9 ps, 1; hold/*/FF -12.3 ps, 3)
   OPEN  routing      5 of 6 items passed    (the one M4 spacing violation)
   OPEN  drc          3 of 4 items passed    (M4.S.1 at the same spot)
   OPEN  record       0 of 1 items passed
   figures: synth_cells=45078 cell_area_um2=9534.1 wire_length_um=7.1219e+05 power_mw=87.95
            period_ns=1.0172 setup_slack_ns=-0.024021 hold_slack_ns=-0.01234 timed_endpoints=75333
            exceptions=21 excepted_endpoints=8068
   SIGNOFF OPEN snowbell (not signed off): 25 passed; open: routing, drc, slack,
   electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every item that fails stands in ``signoff/pending``, so the run reads
OPEN: not signed off. ``scripts/scan_shift.sh snowbell`` on the ECO's
netlist: PASS, 20 chains, the longest 4,908 flops, 35,794 flops in all
(1,527 s).
