=====================================================
Top run 18: detailed routing, GDS and first sign-off
=====================================================

Run 18 (placement and global routing in runs/snowbell/grt-r18.rst) taken
on from the database that its fast-corner stage wrote at global routing,
in ``build/snowbell``, with the flow at commit 3fb0e0a for the stages up
to detailed routing. All figures below are read from that folder's logs
and reports, or from the sign-off run named.

Fast-corner stage at global routing
===================================

The stage ended its round 2 (see the correction in grt-r18.rst):

.. code-block:: text

   [INFO FLW-0940] eco after round 0: hold -60.0 ps, setup 248.6 ps, slew misses 42, capacitance misses 0
   [INFO FLW-0940] eco after round 1: hold -57.3 ps, setup 228.9 ps, slew misses 25, capacitance misses 0
   [INFO RSZ-0046] Found 65 endpoints with hold violations.
   [INFO FLW-0941] eco global-route round 2: 78 new or resized cells
   [INFO FLW-0940] eco after round 2: hold -2.9 ps, setup 321.6 ps, slew misses 15, capacitance misses 0

Its cost at the slow corner was read before detailed routing, with a
script outside the flow (OpenSTA in OpenROAD, the slow corner alone, the
level's SDC, propagated clocks), on the database before the stage
(``r18_5_1_grt_before_eco.odb``) and after it:

====================================  ==================  ==================
Slow corner, setup                    before the stage    after the stage
====================================  ==================  ==================
placement parasitics, worst           +4.6 ps             -48.9 ps
placement parasitics, endpoints       0                   17
global-route parasitics, worst        -19.3 ps (flow)     -254.5 ps
global-route parasitics, endpoints    92 (flow)           394
====================================  ==================  ==================

All 17 endpoints on placement parasitics are ``u_regs/response_data``
flops. The stage had put an ``HB4xp67_ASAP7_75t_R`` (45 ps at FF, 106 ps
at SS) in front of them, where round 0 read hold misses of 1.2 to 1.7 ps
at FF; with the flow's ``BUFx2`` from the tree stage that is 142 ps at SS
on a path from ``u_carrier1/relay_out_cfg_ack``:

.. code-block:: text

        0.8   23.6   69.1 1422.2 v u_regs/_2664_/Y (AO222x2_ASAP7_75t_SL)
        0.6   31.7  106.1 1528.3 v hold14104/Y (HB4xp67_ASAP7_75t_R)
        0.6   11.1   36.1 1564.4 v hold12209/Y (BUFx2_ASAP7_75t_R)
                             -48.9   slack (VIOLATED)

The hold repair guards setup only at the corner that it has loaded, and
the stage loads the fast corner alone (flow/snowbell/config.mk, Corners).
That is the cause addressed in flow/common/slow_eco.tcl and the setup
guard (flow/common/eco_common.tcl), below. On global-route parasitics
291 of the 394 endpoints were the link table's (``u_alloc/g_link``),
at -62 ps against the flow's -19.3 before the stage.

Detailed routing
================

``do-5_2_route`` at 12 threads (``5_2_route.log``), 2 h 37 min, peak
30.7 GB. Passes counted from 0 as the router counts them:

=====  ===========  ==========  =============================
Pass   Violations   Minutes     Router's mode
=====  ===========  ==========  =============================
0      27,922       29.5        optimization
1      5,096        35.9        optimization
2      4,170        23.0        optimization
3      290          13.8        optimization
4      49           7.8         optimization
5      19           8.6         guides tiles
6      8            6.3         guides tiles
7      8            5.8         guides tiles
8      0            26.7        stubborn tiles
=====  ===========  ==========  =============================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 707674 um.
   Total number of vias = 727176.

The 19 violations after pass 5 (``5_route_drc.rpt-5.rpt``) lay in the
allocator's patch (x 199-210 um, y 15-23 um, M2 end-of-line and shorts,
M3 and M4 spacing to the VDD and VSS straps) but one at x 235 um.
Run 16 stood at 654 after pass 8.

Fill, the final report and the GDS followed (``do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds``). From ``6_finish.rpt`` (slow corner,
extracted parasitics):

.. code-block:: text

   tns max -2091.83
   wns max -77.35
   max slew violation count 186
   max cap violation count 0
   setup violation count 131
   hold violation count 0

Layout of the routed top (``6_final.odb``; partitions grey, SRAMs blue,
standard cells green, fillers and taps left out):

.. image:: route-r18.png

Sign-off run on the routed top
==============================

``signoff run signoff/snowbell.toml -j 6 --out build/signoff/snowbell``
on this database (``6_final.odb`` and ``6_final.gds`` before the ECO
stages below), with the configuration at commit 1be7c5b. Results as the
run printed them:

.. code-block:: text

   PASS  lock, placement, size, grid, design, structure, equiv, bench, lvs,
         parasitics, corners, macros, power, coverage, ir, rtl, gatesim, sdc,
         mutants, drc, levels, goals
   N/A   frozen, rebuilt, antenna, faults
   FAIL  crossings    2 of 5 items passed, 273 s
   FAIL  electrical   7 of 13 items passed, 809 s
   FAIL  slack        39 of 42 items passed, 812 s
         fail setup/func/SS: -0.077349 ns (at least 0), u_carrier1/relay_out_cfg_ack to
              u_regs/response_data[11]$_DFFE_PP_/D; 131 of 28514 endpoints miss, by 2.092 ns in all
         fail hold/func/FF: -0.008142 ns (at least 0), eg_credit to u_egress/credit_in$_SDFF_PP0_/D;
              8 of 28509 endpoints miss, by 0.01953 ns in all
   FAIL  routing      5 of 6 items passed, 1265 s
         fail shorts: 12 shorts: VDD to the obstruction of g_bank[0].u_bank/u_high/u_ram on M2
              at 197.846 95.035 um, ...
   FAIL  clocks       20 of 22 items passed, 3273 s
         fail slew/func/TT: 210.05 ps (at most 60), u_regs/request_data[5]$_DFFE_PP_/CLK;
              74 of 13896 pins over
   FAIL  exceptions   2 of 3 items passed, 3273 s
   FAIL  constrained  17 of 19 items passed, 3279 s
         fail endpoints/func: 1060 endpoints are unconstrained: ce0_data[0], ...
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=45078 die_area_um2=59234 cell_area_um2=9362.6
            wire_length_um=7.0767e+05 power_mw=87.894 period_ns=1.0172
            setup_slack_ns=-0.077349 hold_slack_ns=-0.008142 timed_endpoints=71765
   SIGNOFF FAIL snowbell (not signed off): 22 passed; failed: crossings, routing,
   slack, clocks, electrical, constrained, exceptions, record

Items that passed, with their figures from ``report.json``: static IR
drop 1.94% on VDD and 1.59% on VSS (at most 2.5% for the top's share),
power 87.9 mW on the workload at TT, 0 opens in 54,350 signal nets, the
GDS equal to the database, the kit's deck clean on 120 of the die's 600
windows (the tool's sample; 98,927 markers in 20 rules that it does not
judge), LVS traced to the pins (the kit has no LVS deck), port skew within
limits in every mode and corner, gate-level simulation, the proof against
the RTL and the synthesized netlist, and the mutants.

Causes, as far as they have been read:

- crossings, constrained, exceptions: the partition's Liberty view
  (``write_timing_model``) has no arc on pins whose registers sit on
  ``d2`` or ``d4``, so sign-off takes those outputs as asynchronous,
  leaves the top ports that they drive unconstrained (1,060 endpoints)
  and finds no path for the multicycles through them
  (``sdc/snowbell_partitions.sdc``). Besides, the APB bridge's handshake,
  the core reset read on ``pclk``, the shift-mode resets and ``rst_n``
  into the partitions had no ``[[crossing]]`` entry; those were added
  after the run (``signoff/snowbell.toml``) and judged again below.
- routing: the 12 shorts are the M2 VDD follow-pin rail at y 95.035 um
  against the M2 obstruction of each SRAM and regfile, whose top edges lie
  on that rail; the router does not count special nets.
- slack and electrical: see the slow-corner stage below. Hold at FF:
  eight endpoints behind the input ``eg_credit``.
- clocks: ``pclk`` leaf pins in ``u_regs`` at up to 210 ps of slew at TT.

After the run
-------------

Two changes, each judged again on the same database with ``--only``:

- ``signoff/snowbell.toml`` got ``[[crossing]]`` entries for the APB
  bridge's handshake (``synchroniser`` on ``u_regs.request`` and
  ``u_regs.ack``, ``qualified`` on the held request and response words),
  for the core reset read on ``pclk``, for the resets in shift, and
  ``other`` for ``rst_n`` into the partitions (whose own synchronizers the
  partition's run judges). ``--only crossings``: 10 of 12 items passed, the
  two left being the partition outputs without arcs.
- ``sdc/carrier_views.sdc`` now declares ``core`` alone, and the
  partition's views were written again from carrier run 7's routed
  database (``make carrier-views``): 923 of 949 pins have arcs against
  ``clk_core`` in the slow view, where 210 had any before.
  ``--only crossings,constrained,exceptions,slack -j 4 --out
  build/signoff/snowbell-views``:

  .. code-block:: text

     FAIL  crossings    12 of 13 items passed, 255 s
           fail pending/*: nothing fails under the pending row snowbell:crossings: remove the row
     FAIL  slack        35 of 42 items passed, 1000 s
           fail hold/func/SS: -0.32683 ns (at least 0), in1_data[37] to u_carrier1/in_data[37];
                364 of 29901 endpoints miss, by 109.4 ns in all
           fail hold/func/TT: -0.25401 ns (at least 0), in1_data[1] to u_carrier1/in_data[1]; ...
           fail setup/func/SS: -0.077349 ns (at least 0), u_carrier1/relay_out_cfg_ack to
                u_regs/response_data[11]$_DFFE_PP_/D; 131 of 29906 endpoints miss
           fail hold/func/FF: -0.21788 ns (at least 0), in1_data[1] to u_carrier1/in_data[1];
                372 of 29901 endpoints miss, by 74.78 ns in all

  .. code-block:: text

     FAIL  constrained  19 of 20 items passed, 3360 s
           fail pending/endpoints/*Top: nothing fails under the pending row ...: remove the row
     OPEN  exceptions   2 of 3 items passed, 3360 s
           fail paths: 6 of 21 exceptions match no path in any mode: set_multicycle_path at
                sdc/snowbell_partitions.sdc:18, ...:20, ...:24, ...:26, ...:30 and 1 more
           note: not proved here, and so in need of the project's proof or assertion: the
                multicycle paths ... at sdc/snowbell_partitions.sdc:36, sdc/snowbell_partitions.sdc:38

  So constrained passes (its one failure was a malformed pending row,
  since mended and the row removed), and 6 multicycles through partition
  pins still match no path, for a reason not yet read.

  Crossings pass whole. The ingress ports now meet their registers, and
  miss hold at every corner, as the flat run does (-272.1 ps at SS there).
  The cause is in ``sdc/snowbell_ingress_clock.sdc``: it gives the
  virtual ``d4`` the arrival at the partitions' ``clk_core`` pins as its
  latency, while the ingress registers sit behind the partition's own tree
  (about 420 ps more at SS, carrier run 7's clock report), and port
  budgets count from the mean clock arrival at the registers. So the
  ports' launch stands about 400 ps early against their registers. The
  latency needs the partition's insertion at each corner; not done yet.

Own checks on the same database (``make own-checks`` commands, outputs in
``build/signoff/own``):

- ``scripts/ir_total.py``: VDD 0.349% (partition) + 1.936% (top) =
  2.284%, VSS 0.377% + 1.592% = 1.969%, within 3%: passed.
- ``scripts/vt_utilization.tcl``: SLVT 17.2% of 52,183 cells (limit 28%),
  top region utilization 58.8%: passed.
- ``scripts/flat_timing.tcl`` (``FLAT_FROM=signoff``; its default SPEF
  names were ``slow.spef`` and ``fast.spef`` where sign-off writes
  ``SS.spef`` and ``FF.spef``, fixed in this commit), func mode:

  .. code-block:: text

     Slack by path group (ps), SS
       group           setup          TNS failing        hold          TNS failing
       core            -79.7      -1083.9      17        29.9          0.0       0
       d2              -26.1      -1048.5     114         6.2          0.0       0
       d4              121.0          0.0       0      -272.1    -181406.3     732
       pclk           4756.4          0.0       0        34.4          0.0       0
     Slack by path group (ps), FF
       core            340.8          0.0       0         2.2          0.0       0
       d2              310.2          0.0       0       -12.6        -26.2      12
       d4              289.0          0.0       0      -179.5    -118947.1     732
       pclk           4972.0          0.0       0        11.6          0.0       0

  The d4 hold misses are all input ports ``in*_data`` and ``in*_harq`` to
  the partitions' ingress flops: the ingress clock's latency in the SDC
  (see "After the run" above), which sign-off reads the same once the
  views carry arcs on those pins.
- The flat clock hand-off report in the same run: insertion at ``core``
  register clock pins of both levels 535.8 min, 584.9 mean, 673.8 max
  against 595 ps (missed at the latest pins); skew core 137.9, d2 121.1,
  pclk 134.2 ps against 100; 361 limits missed.
- ``scripts/scan_shift.sh snowbell``: passed (next section).

Scan shift
==========

``scripts/scan_shift.sh snowbell`` on this database's ``6_final.v`` with
its ``scan_chains.txt`` (the tree-ordered chains) and carrier run 7's
views: 20 chains, longest 4,908 flops, 35,794 flops, PASS in 1,421 s. The
same script had passed on the netlist written from the database after the
fast-corner stage, before routing (1,434 s).

ECO stages on the routed block
==============================

The hold repair at FF guards setup only at the corner that it has loaded,
so two pieces are new at this commit (flow/common/slow_eco.tcl, and the
setup guard in flow/common/eco_common.tcl read by
flow/common/fast_eco.tcl): a slow-corner stage on the routed block that
repairs slew, makes the hold cells in front of failing endpoints faster
and then runs ``repair_timing -setup``; and a guard file of slow setup
slacks that the fast-corner stage turns into a setup uncertainty on each
endpoint's clock pin, so that its hold cells cannot cost more at SS than
the slack there. ``snowbell-final`` now runs the slow stage, the final
report, the fast stage and the final report with the GDS.

Tried first on carrier run 7's routed block in a copy folder, with a test
SDC that raised setup uncertainty by 70 ps: setup -19.1 ps to +8.1 ps (2
cells), the patch routed clean after four router passes and was kept
(+7.7 ps after extraction); the guard of 2,349 endpoints, read back at FF,
set each endpoint's fast slack to its slow slack over 2.4
(``u_table/request_addr[1]``: -19.13 ps at SS, -7.97 ps at FF) with hold
unchanged (13.2 ps). A guard naming a pin that is not in the design, and
one with a slack that is not a number, stopped the stage (FLW-0984 and
FLW-0983). A clock pin's own uncertainty replaced the clock's hold
uncertainty too (+8 ps of hold at each guarded pin on the first try), so
the stage measures that and sets it back on the pin.

On run 18, in a copy of the routed folder (``build/snowbell_eco``, 8
threads), from ``6_0_slow_eco.log``:

.. code-block:: text

   [INFO FLW-0940] eco before: hold 14.6 ps, setup -77.3 ps, slew misses 186, capacitance misses 0
   [INFO FLW-0981] eco: setup guard of 5026 endpoints written to .../6_setup_guard.txt
   [INFO RSZ-0038] Inserted 104 buffers in 131 nets.
   [INFO FLW-0940] eco after the slew repair: hold 14.6 ps, setup -77.3 ps, slew misses 8, capacitance misses 0
   [INFO FLW-0988] eco: u_regs/response_data[11]$_DFFE_PP_/D setup -77.3 -> 0.2 ps with 2 hold cells in front
   [INFO FLW-0989] eco: 27 hold cells made faster in front of 17 endpoints
   [INFO FLW-0940] eco after the hold cells: hold 14.6 ps, setup -21.3 ps, slew misses 8, capacitance misses 0
   [INFO RSZ-0051] Resized 39 instances: 31 up, 0 up match, 0 down, 8 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0940] eco after repair_timing: hold 14.6 ps, setup -21.3 ps, slew misses 8, capacitance misses 0
   [INFO FLW-0941] eco slow: 187 new or resized cells
   [INFO FLW-0942] eco: 6379 nets routed again (351 on changed cells)

(the hold figure is at SS). ``repair_timing`` could not move the worst
endpoint, the link table's clock-gate enable
``u_alloc/g_link[103].u_gate/u_icg/ENA`` at -21.3 ps (29 endpoints left,
-134.9 ps in all): its path starts at the core reset synchronizer's
output ``u_clocks/u_sync_core/stages[1]`` and crosses from ``core`` into
``d2`` with one core period, and buffering its drivers failed
(RSZ-0075). The routed patch is the weak point: the router's first pass
over the patched block read 22,983 violations and took 45 minutes at 8
threads, about as long as a first pass of the whole top, since the 1 um
neighbourhood of 187 scattered cells reaches 6,379 nets.

Pass 1 read 3,109 violations (54 min). In pass 2, at 2,348, the router
stopped on DRT-1231 (``u_crossbar/g_source[1].g_entry[3].word[17]$_DFF_P_/D``
has no access point); the stage took that net's wires off as it should
(FLW-0946) and started the router again from its first pass, and it was
stopped there at landing (log kept as
``build/kept/r18_6_0_slow_eco_stopped.log``, not committed). So the patch
is in no measured figure, and the fast-corner stage on the routed block
has not run on the top. Run after detailed routing, the slow stage's
patch is nearly a second detailed routing; the stage belongs at global
routing, beside the fast-corner stage, where the patch costs a global
route.

Open
====

- The 12 rail shorts at the SRAMs' top edges: the macros a row lower or a
  halo for the rail cut, from the floorplan.
- Setup at SS: the link table's clock-gate enables at -21.3 ps after the
  slow-corner stage, on the core reset's fanout into ``d2``; the
  response flops met once their hold cells were made faster.
- The slow-corner stage's routed patch (6,379 nets) and the fast-corner
  stage on the routed block; then sign-off again on the result. The patch
  could be kept smaller by putting the slow-corner stage before detailed
  routing, at global routing, where the fast-corner stage already runs.
- Hold at FF behind ``eg_credit`` (-8.1 ps), ``pclk`` leaf slew at TT,
  and slew at SS (186 pins before the slow-corner stage).
- The ingress clock's latency in ``sdc/snowbell_ingress_clock.sdc``: the
  partition's own tree at each corner, so that the ingress ports' hold
  (-326.8 ps at SS in sign-off, -272.1 ps in the flat run) counts from
  their registers' clock.
- The flat clock report's misses (core insertion at the latest pins, skew
  over 100 ps in three domains).
- A reference row for the top in runs/signoff.csv (``--record``).
