=====================================================
Top run 24: carrier run 11's views, hold and trunk
=====================================================

Run 24 rebuilds the top from an empty folder on carrier run 11's views
(``runs/carrier/route-r11.rst``: the parser skips eLCID 254 by four
bytes). The top's RTL is that of run 23. Its flow changes in four places,
each from a cause read in top run 23 (``runs/snowbell/route-r23.rst``):

- the grt stage repairs hold at FF with a larger margin of its own on the
  crossbar entry registers and the payload SRAMs' clock pins
  (``ECO_GRT_HOLD_PINS``: 28 and 23 ps of hold uncertainty in place of 8).
  From run 23's grt database to its routed one, source 2's entry registers
  had lost 14 to 17 ps (gated clock 10 ps later, data 5 ps sooner) and
  the SRAM pin ``g_bank[0]`` ``wd_in[29]`` 15.4 ps;
- the trunk's repeaters, the partitions' tap pads and the branch to the
  top's roots are SLVT, and the tree stage takes the partition's insertion
  as 398 ps behind its pin (390 for run 23), since carrier run 11's tree
  reaches its core flops 7.8 ps later on average and 6.7 ps later at the
  latest than run 10's;
- the routed hold stage routes the delay cells' nets with those of the
  cells that abut them, not every cell within 1 um (run 23's patch: 932
  nets for 24 cells, about 18 minutes a router pass), and a violation of
  the flow's route against a partition takes the nets on its pins within
  2 um into the patch;
- the leftover hold cells go on a scan input whatever its register's setup
  room (below).

Run
===

``make snowbell-final`` from 04:35 UTC at 8caef64, 12 threads, beside
carrier run 11's sign-off. It was stopped in placement at 04:42 and started
again at a9e3d27 (tree target 398 ps), from global placement on.

Stage times, from the ORFS logs::

  synthesis 2:31   floorplan 1:48   placement 9:35 (after the restart)   tree 5:56
  global route 20:29   slow, fast and slew ECO stages 05:18 to 06:30
  detailed route 1:18:19 (7 passes)
  finish, report and GDS 07:53 to 08:01   Vt ECO 08:01 to 08:17

The trunk and the tree stage's root balance::

  trunk: round 2, arrivals {u_carrier3/clk_core 173.7} {u_carrier2/clk_core 174.3} {u_carrier1/clk_core 175.8} {u_carrier0/clk_core 173.4} ps
  cts: round 0, mean register arrival core 381.6 ps, d2 452.8 ps
  cts: partition flops at about 573.0 ps, target 573.0 ps
  cts: round 1, mean register arrival core 567.7 ps, d2 562.2 ps

Run 23's tree stage put the partition flops at 580.6 ps with the target of
390 ps, so the SLVT trunk brings the partition pins about 15.6 ps earlier.

The ECO stages at global routing (SS, then FF, then SS)::

  eco before: hold 5.7 ps, setup -22.5 ps, slew misses 117                      (slow stage)
  eco after global routing again: hold 3.7 ps, setup -16.3 ps, slew misses 37
  eco: hold uncertainty 28 ps on 5344 clock pins of u_crossbar/g_source*.g_entry*.word*/CLK
  eco: hold uncertainty 23 ps on 8 clock pins of g_bank*.u_bank/u_*/u_ram/clk
  RSZ-0032 Inserted 6442 hold buffers.   (then 737 and 105 in rounds 1 and 2)
  eco after round 2: hold -16.7 ps, setup -194.8 ps, slew misses 6             (fast stage; guarded setup)
  eco after global routing of the changed nets, round 1: hold 21.8 ps, setup -28.2 ps, slew misses 0

The entry registers' margin took most of the fast stage's 7,284 hold cells
(run 23's figure was not kept). Global routing after it had no overflow
(32.8% of the derated resources used). The fast stage's last miss,
``u_count/slot_length[7][9]`` SI at -16.7 ps, kept no setup room for more
cells. Detailed routing ended clean after 7 passes::

  Number of violations = 24569, 3818, 2629, 63, 8, 8, 0

The Vt ECO::

  eco before: hold 20.7 ps, setup -5.0 ps, slew misses 0, capacitance misses 0   (SS)
  vt eco: clock trim of u_clocks/clock_root_pad_core* kept the pads as they were, setup TNS -5.0 ps
  vt eco: 3 cells made faster; 0 endpoints still miss setup
  eco after: hold 20.7 ps, setup 6.5 ps, slew misses 0, capacitance misses 0
  vt eco: 19 endpoints with hold slack under 5 ps                                  (FF)
  vt eco: 0 cells made slower; 7 endpoints still miss hold
  eco after: hold -2.0 ps, setup -863.0 ps, slew misses 0                          (guarded setup)

The seven were six crossbar entry registers of source 2 (``word[5]`` and
``word[16]``, -2.0 to -0.1 ps) and ``u_count/slot_length[7][9]`` SI
(-3.5 ps). The routed hold stage's first try put 2 cells in for the
crossbar and none on the scan input, whose room read -44.2 ps of setup: the
setup guard sits on the register's clock pin and is set by its D input's
path, while a scan input shifts only at 10 ns. It was stopped before
routing, the leftover cells now go on a scan input whatever that room
(bbd411f), and the stage ran again.

The routed hold stage, run again with that change (``make
snowbell-hold-eco`` from 08:23)::

  RSZ-0046 Found 11 endpoints with hold violations.
  RSZ-0032 Inserted 2 hold buffers.
  eco: u_count/slot_length[7][9]$_DFF_P_/SI left at 9.5 ps after 1 buffers
  eco: 6 nets routed again: 6 without wires after swaps in place, 0 more on changed cells, 0 on their neighbours
  [ERROR DRT-1231] Pin u_crossbar/g_source\[1\].g_entry\[0\].word\[148\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0946] eco: routing again without the wires of 1 nets with pins lacking access
  [ERROR DRT-1231] Pin u_alloc/g_link\[61\].next\[2\]$_DFF_P_/SE does not have access point

Its detailed routing stopped on the scan-enable pins of untouched
registers, once at 20% of its first pass and once at 70% of the retry,
each retry a whole pass over the die (about 15 minutes at 12 threads).
The stage was stopped at 08:50, before it wrote anything, to leave the
session's time for sign-off. The Vt-repaired block is the final database
(``6_final.odb`` and its GDS, written by ``make snowbell-vt-eco`` at 08:10
and 08:17). The routed slew stage was not run: the Vt ECO read no slew or
capacitance miss at SS with setup met (+6.5 ps), the case in which that
stage leaves the block as it is. Then, with the Makefile's commands::

  make snowbell-views; signoff run signoff/snowbell.toml -j 12 --record --out build/signoff/snowbell   # from 08:51
  bash scripts/scan_shift.sh snowbell; openroad ... scripts/vt_utilization.tcl
  python3 scripts/ir_total.py ...; FLAT_FROM=signoff ... scripts/flat_timing.tcl (four runs)

Sign-off
========

::

  OPEN  slack        40 of 42 items passed, 427 s
          fail hold/func/FF: -0.003482 ns (at least 0), scan_in[18] to u_count/slot_length[7][9]$_DFF_P_/SI; 7 of 29905 endpoints miss, by 0.009565 ns in all
          fail hold/shift/FF: -0.003482 ns (at least 0), scan_in[18] to u_count/slot_length[7][9]$_DFF_P_/SI; 7 of 44170 endpoints miss, by 0.009565 ns in all
  FAIL  routing      6 of 7 items passed, 1098 s
          fail pending/rules/Short/M6: nothing fails under the pending row snowbell:routing:rules/Short/M6: remove the row
  PASS  sdc          23 of 23 items passed, 2697 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row snowbell:record: remove the row
  SIGNOFF FAIL snowbell (not signed off): 27 passed; failed: routing, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

Routing, DRC and LVS are clean: the routing check fails only on run 23's
pending row for the two M6 shorts, which no longer match anything, and
the row is taken out. The run was made with ``--record``, which wrote the
top's figures into ``runs/signoff.csv``; since hold at FF is open, that
file was put back as it was, and the top keeps its pending record row. The
hold misses are the seven endpoints that the Vt ECO left (above).

==============================  ===============  ================  ================
Figure (sign-off)               top run 24       top run 23        top run 22
                                                                   (release 1.0)
==============================  ===============  ================  ================
Cells synthesized               45,096           45,096            45,078
Cells placed                    57,626           52,409            53,083
Cell area                       9,887.0 um2      9,342.5 um2       9,287 um2
Setup, SS                       +6.5 ps          +3.6 ps           +11.0 ps
Hold at FF / TT / SS            -3.5 / +2.5 /    -11.5 / +7.2 /    -3.5 / +14.5 /
                                +20.7 ps         +27.1 ps          +26.7 ps
Hold misses at FF (func)        7 endpoints      43 endpoints      19 endpoints
Router violations, DRC, LVS     0, pass, pass    2, pass, pass     0, pass, pass
IR drop, top alone              1.935%           1.935%            1.936%
Power, workload at TT           88.5 mW          88.1 mW           88.3 mW
Checks passed                   27               27                26
==============================  ===============  ================  ================

Run 24 holds 544.5 um2 (5.8%) more cell area and 5,217 more placed cells
than run 23, and its fast grt stage put 7,284 hold cells in (run 23's
count was not kept); the top region's use is 60.6% (run 23: 58.6%).

.. image:: route-r24.png

Own checks and flat timing
==========================

Scan shift PASS (20 chains, longest 4,908 flops, 2,406 s), SLVT 15.1% of
57,626 cells, top region 60.6%, IR across both levels VDD 2.279% and VSS
1.945% against 3% (``scripts/ir_total.py`` on carrier run 11's and top run
24's sign-off reports).

``scripts/flat_timing.tcl`` (``FLAT_FROM=signoff``) on both levels'
sign-off netlists and SPEF::

  func SS:   setup core +3.8, d2 +14.8, d4 +21.9 ps; hold met
  func FF:   hold core -3.7 (scan_in[18] into u_count/slot_length[7][9] SI), d2 -2.0 (6 crossbar entry registers), d4 +11.5 ps
  shift SS:  every path group met
  shift FF:  hold core -3.7, d2 -2.0 (the same 7 endpoints), d4 +11.5 ps

The flat clock report (func, SS with derates), against run 23::

  domain registers     count      min     mean      max    limit
  core   partition     19408    525.8    554.3    580.2      595  ok
  core   other          3993    558.7    588.7    627.8        -
  d2     partition      1840    577.4    595.2    610.6      714  ok
  d4     partition       740    555.9    583.8    613.1      714  ok
  core      102.1      100  MISSED    u_carrier2/u_table/entry[16].total_q[15]$_DFF_P_/CLK
                                      u_clocks/div_sync_first$_DFF_P_/CLK
  d2         91.9      100  ok
  d4         57.2      100  ok
  FAIL: 215 limits missed in the flat clock hand-off report

=====================================  ===========  ===========
Flat clock figure                      run 24       run 23
=====================================  ===========  ===========
Core insertion at partition flops      580.2 ps     593.8 ps
Core skew                              102.1 ps     93.6 ps
d2 skew                                91.9 ps      100.5 ps
Crossing groups over 100 ps            214          252
Worst crossing                         127.6 ps     150.0 ps
Limits missed                          215          253
=====================================  ===========  ===========

In flat timing the SLVT trunk reaches the partition pins about 23 ps
earlier than in run 23 (151 against 175 ps, each partition mean less its
partition's own), so the partition flops come 15.4 ps earlier on average
despite carrier run 11's later tree. The tree stage read those pins at 173
to 176 ps on placement parasitics, about 24 ps later than flat timing, and
its target of 398 ps added carrier run 11's 7.8 ps to run 23's 390. The
top's core registers thus came out at a mean of 588.7 ps, 34 ps after the
partition flops' 554.3 ps, and the core skew that run 23 met is now 2.1 ps
over, while the insertion, the d2 skew and the crossings improve.

Hand-off
========

``make handoff`` on top run 24 and carrier run 11 (09:37 to 09:51, 4
threads)::

  manifest: 38 files, 34 views checked, written to build/handoff/MANIFEST.txt

Its crossing skew report (``build/handoff/clock/crossing_skew.txt``, flat
on the flow's SPEF of each level)::

  crossings (capture register or bus by clock pair)  665, 28880 pairs at SS
  crossings missed at SS                             212
  crossings missed at FF                             0
  domain skews missed                                core at SS
  insertion limits missed at partition flops         none

Open
====

- Hold at FF on 7 endpoints, -3.5 ps at worst, as release 1.0's worst on
  fewer endpoints. The routed hold stage holds the cells for them; its
  detailed routing needs the scan-enable pins of untouched registers
  handled before it can finish inside a session.
- Core skew 102.1 ps, and 214 crossing groups over 100 ps; the next tree
  target comes from this run's flat figures, not the tree stage's.
- Not done: ``make signoff`` in one run from a clean checkout at this
  commit, and ``--record`` for the top.
