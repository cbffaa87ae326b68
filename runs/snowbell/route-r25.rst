=====================================================
Top run 25: run 24's routed block, Vt ECO again
=====================================================

Run 25 is top run 24's placed and routed block (``5_route.odb``,
``runs/snowbell/route-r24.rst``) on carrier run 11's views, taken again
through the flow's finish step and the routed Vt ECO
(``flow/common/vt_eco.tcl``) at 0f05000. No cell moves and no wire
changes: only masters are swapped between their R, L and SL versions, which
share a footprint. Its causes were read on run 24's routed block with
scratch scripts that time swaps at SS and at FF and write nothing.

Causes
======

- The Vt passes looked cells up in the database by the timer's name, but
  the database keeps a hierarchical name's brackets escaped
  (``u_crossbar/g_source\[2\].in_word\[5\]$_DFF_P_``), so no register with an
  index in its name was ever a candidate. Six of run 24's seven hold
  misses at FF were crossbar entry registers of source 2 behind
  ``g_source[2].in_word[5]`` and ``in_word[16]`` (three entries each), both LVT; in RVT those
  paths gain 8.2 to 10.9 ps of hold at FF and keep 1.7 ns of setup at SS.
- The seventh, ``scan_in[18]`` into ``u_count/slot_length[7][9]`` SI
  (-3.5 ps), had its LVT input buffer refused because the scan input read
  -44.2 ps of guarded setup. The guard puts a setup uncertainty on
  ``u_release/rx_deliv[3][6]``'s clock pin, which is the port's
  ``-reference_pin``, so it reached the port's path too; without it the
  scan input has 421.7 ps at FF (322.7 ps at SS). Its other cells are RVT
  hold buffers, so it also needs an earlier capture edge: the leaf buffer
  of its gated clock in SLVT gave +1.9 ps at FF, the buffer above +1.2 ps.
- Core skew (102.1 ps): in run 24's flat clock report the earliest flops
  were carrier 2's (525.8 ps) and carrier 3's (537.5 ps), against 547.9
  and 548.3 ps in carriers 0 and 1, with the top's latest register at
  627.8 ps. Carrier 2's branch (its tap and two pad buffers) and carrier
  3's (the trunk's last repeater) drive only their partition's pin. At SS
  on the routed parasitics, carrier 2's tap and nearer pad in RVT delay
  its pin by 19.6 ps, carrier 3's repeater in LVT by 7.8 ps; at FF by 6.6
  and 3.0 ps, where the paths into the two partitions had 40 and 36 ps of
  hold. Neither moves the worst setup (+6.5 ps at SS).

Changes (0f05000): ``eco_db_inst`` finds a cell by either form of its name;
``VT_ECO_BRANCH_DELAYS = u_carrier2/clk_core=20 u_carrier3/clk_core=8`` in
the setup pass; the hold pass reads its scan inputs' setup before and after
the guard and holds a cell on scan paths only to that room, then tries the
clock cells above a register still under ``VT_ECO_TRIM_HOLD_MARGIN`` (1 ps)
in faster versions, keeping a swap only where no more endpoints fall under
the margin, the worst hold does not fall and the registers below keep their
setup room (``VT_ECO_CLOCK_LEVELS = 3``). The routed hold stage's margin
goes from 2 to 1 ps, the same.

Run
===

With the Makefile's commands, 12 threads, at 0f05000 (the run read
``flow/common/vt_eco.tcl`` before one log message, FLW-1109, was reworded
for that commit)::

  make snowbell-do-finish      10:56 to 11:06   (6_1_fill from 5_route.odb, final report)
  make snowbell-vt-eco         11:37 to 12:02   (setup pass, hold pass, final report, GDS)

A first ``make snowbell-vt-eco`` from 11:06 stopped in its hold pass on a
command that OpenROAD lacks (``all_fanout``). The hold pass run again by
hand left the scan input at -3.5 ps (its room still read through the
guard), and its final report was stopped. Both were dropped: the finish
step's database and extraction were put back and the whole stage run again
from its setup pass.

The setup pass (SS)::

  vt eco: branch of u_carrier2/clk_core set to BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL, 19.6 ps after its fastest versions (target 20 ps)
  vt eco: branch of u_carrier3/clk_core set to BUFx16f_ASAP7_75t_L, 7.8 ps after its fastest versions (target 8 ps)
  vt eco: clock trim of u_clocks/clock_root_pad_core* kept the pads as they were, setup TNS -5.0 ps
  vt eco: clock trim of u_clocks/u_gate_d2/clock_root_pad_d2* kept BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R, setup TNS 0.0 ps
  eco after: hold 20.7 ps, setup 6.5 ps, slew misses 0, capacitance misses 0

The hold pass (FF)::

  vt eco: scan input u_count/slot_length[7][9]$_DFF_P_/SI: setup 421.7 ps at this corner, -44.2 ps with the guard
  vt eco: u_count/slot_length[7][9]$_DFF_P_/SI hold -3.5 -> -1.3 ps
  vt eco: u_crossbar/g_source[2].g_entry[5].word[5]$_DFF_P_/D hold -2.0 -> 8.2 ps
  vt eco: u_crossbar/g_source[2].g_entry[5].word[16]$_DFF_P_/D hold -0.9 -> 10.1 ps
  vt eco: clkbuf_2_2__f_u_count/g_carrier[1].g_slot[3].slot_clock to BUFx12_ASAP7_75t_SL ..., 18 registers below it: hold -1.3 -> 0.5 ps
  vt eco: clkbuf_0_u_count/g_carrier[1].g_slot[3].slot_clock to BUFx12_ASAP7_75t_SL ..., 54 registers below it: hold 0.5 -> 1.7 ps
  vt eco: 0 endpoints miss hold after the capture clock trim
  eco after: hold 1.7 ps, ...

13 swaps in all (``reports/.../vt_eco_setup.txt`` and ``vt_eco_hold.txt``):
carrier 2's tap and pad, carrier 3's repeater and three ``d2`` root pads
(as in run 24) in the setup pass; ``scan_in_buffer_18``, source 2's input
registers ``in_word[5]``, ``[16]``, ``[85]`` and ``[89]`` and the two clock
buffers in the hold pass. The block keeps its 57,626 cells, 15.09% of
them SLVT.

The routed hold stage (``make snowbell-hold-eco``) and the routed slew stage
were not run: the Vt ECO left no hold endpoint under the hold stage's
margin of 1 ps and no slew or capacitance miss at SS with setup met, the
cases in which both leave the block as it is. The layout picture drawn from
run 25's database is byte for byte run 24's (``route-r24.png``), since no
cell moved.

.. image:: route-r24.png

Sign-off
========

``make snowbell-views``, then ``signoff run signoff/snowbell.toml -j 12
--record --out build/signoff/snowbell`` from 12:06 to 12:51, with the
pending rows for top hold and the top's record taken out beforehand::

  PASS  slack        42 of 42 items passed, 457 s
  PASS  routing      6 of 6 items passed, 1046 s
  PASS  drc          3 of 3 items passed, 1957 s
  PASS  sdc          23 of 23 items passed, 2670 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS snowbell: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that applies passes; the record check wrote the top's 17
reference rows into ``runs/signoff.csv``, which had none. Hold by mode and
corner (sign-off's figures)::

  func   setup SS +6.5, TT +245.2, FF +331.8 ps   hold SS +29.4, TT +13.0, FF +2.1 ps
  shift  setup SS +404.5, TT +572.8, FF +654.0 ps  hold SS +29.4, TT +13.0, FF +2.1 ps

==============================  ===============  ================  ================
Figure (sign-off)               top run 25       top run 24        top run 22
                                                                   (release 1.0)
==============================  ===============  ================  ================
Cells synthesized               45,096           45,096            45,078
Cells placed                    57,626           57,626            53,083
Cell area                       9,887.0 um2      9,887.0 um2       9,287 um2
Setup, SS                       +6.5 ps          +6.5 ps           +11.0 ps
Hold at FF / TT / SS            +2.1 / +13.0 /   -3.5 / +2.5 /     -3.5 / +14.5 /
                                +29.4 ps         +20.7 ps          +26.7 ps
Hold misses at FF (func)        none             7 endpoints       19 endpoints
Router violations, DRC, LVS     0, pass, pass    0, pass, pass     0, pass, pass
IR drop, top alone              1.935%           1.935%            1.936%
Power, workload at TT           88.5 mW          88.5 mW           88.3 mW
Checks passed                   29               27                26
==============================  ===============  ================  ================

Own checks and flat timing
==========================

SLVT 15.1% of 57,626 cells and top region 60.6%
(``scripts/vt_utilization.tcl``); IR across both levels VDD 2.279% and VSS
1.945% against 3% (``scripts/ir_total.py`` on carrier run 11's and this
run's sign-off reports); scan shift PASS (20 chains, longest 4,908
flops, 9,896 clocks, 2,571 s).

``scripts/flat_timing.tcl`` (``FLAT_FROM=signoff``) on both levels'
sign-off netlists and SPEF, every path group met in all four::

  func SS:   setup core +3.8, d2 +14.8, d4 +35.6 ps; hold +29.4 ps
  func FF:   hold core +1.6 (scan_in[18] into u_count/slot_length[7][9] SI), d2 +5.2, d4 +11.5 ps
  shift SS:  every path group met
  shift FF:  hold core +1.6 ps, every path group met

The flat clock report (func, SS with derates)::

  domain registers     count      min     mean      max    limit
  core   partition     19408    545.6    561.4    580.2      595  ok
  core   other          3993    558.7    588.6    627.8        -
  d2     partition      1840    593.5    602.1    610.6      714  ok
  d4     partition       740    571.6    590.8    613.1      714  ok
  core       82.2      100  ok        u_carrier3/u_table/entry[16].total_q[15]$_DFF_P_/CLK
  d2         91.9      100  ok        u_alloc/g_link[95].next[2]$_DFF_P_/CLK
  d4         41.5      100  ok
  FAIL: 213 limits missed in the flat clock hand-off report

=====================================  ===========  ===========  ===========
Flat clock figure                      run 25       run 24       run 23
=====================================  ===========  ===========  ===========
Core insertion at partition flops      580.2 ps     580.2 ps     593.8 ps
Core skew                              82.2 ps      102.1 ps     93.6 ps
d2 skew                                91.9 ps      91.9 ps      100.5 ps
Crossing groups over 100 ps            213          214          252
Worst crossing                         127.6 ps     127.6 ps     150.0 ps
Limits missed                          213          215          253
=====================================  ===========  ===========  ===========

The partition branches' swaps took the earliest core flop from carrier
2's 525.8 ps to carrier 3's 545.6 ps, and the core skew from 102.1 to
82.2 ps; the latest partition flop stays carrier 1's at 580.2 ps. The 213
crossing groups over the limit are all core/``d2`` pairs, the launch
later in 198 of them. 195 launch from the last stages of the top's two
reset synchronizers (``u_clocks/u_sync_core`` 159, ``u_clocks/u_sync_d2``
36), whose clock pins come late in their trees (603 and 618 ps at SS in
run 24, flat on the flow's extraction), into registers that come early (``u_alloc``'s link table at
535 ps and on, ``u_count``'s slot state); 15 are partition line FIFO
entries into the line port registers, the pairs that carrier run 11's
own clock report misses; 3 are the top's. 169 of the 213 lie under
110 ps, the worst at 127.6 ps.

Hand-off
========

``make handoff`` on top run 25 and carrier run 11 (12:59 to 13:10, 4
threads; ``HANDOFF_TOP_RUN`` now defaults to 25)::

  manifest: 38 files, 34 views checked, written to build/handoff/MANIFEST.txt

Its crossing skew report (``build/handoff/clock/crossing_skew.txt``, flat
on the flow's SPEF of each level)::

  crossings (capture register or bus by clock pair)  665, 28880 pairs at SS
  crossings missed at SS                             212
  crossings missed at FF                             0
  domain skews missed                                none
  insertion limits missed at partition flops         none

Open
====

- 213 core/``d2`` crossing groups over 100 ps at SS, up to 127.6 ps, most
  of them from the two reset synchronizers' last stages (above); the
  partition alone misses 7 crossing limits by up to 2.9 ps (carrier run
  11). Listed under ``clock_skew`` in ``signoff/pending``.
- Hold at FF is met with little room: +2.1 ps in sign-off, +1.6 ps flat,
  at the scan input ``u_count/slot_length[7][9]`` SI.
- Not done: ``make signoff`` in one run from a clean checkout at this
  commit, and ``signoff run --release``. Run 24's stages up to routing
  ran at a9e3d27; since bbd411f the global-route stage's leftover hold
  cells also go on scan inputs (its last miss there was
  ``u_count/slot_length[7][9]`` SI), so ``make snowbell-final`` from this
  commit would not repeat run 24's netlist exactly.
