==========================================================
Top run 23: the APB reset repair, on carrier run 10
==========================================================

Run 23 rebuilds the top from an empty folder for the RTL of commit 5b51785
(``apb_regs`` takes no transfer until its copy of the core reset is valid;
the partitions' parser decodes the one-octet eLCID), on carrier run 10's
views (``runs/carrier/route-r10.rst``). Against release 1.0 its flow
changes in four places, each from a cause read in top run 22
(``runs/release-1.0.rst``):

- the tree stage's partition insertion is 390 ps behind the pin, not 360
  (run 22 left the top's core registers 27 ps before the partition flops);
- after the Vt ECO a routed hold stage puts delay cells at the endpoints
  that still miss hold at FF (``make snowbell-hold-eco``), since swaps
  alone could not mend run 22's crossbar endpoints;
- the routed slew stage does nothing when SS has no slew or capacitance
  miss and setup is met (run 22's moved 56 tie cells with no miss, and its
  patch never routed clean);
- a routed patch stops after 12 router passes and is dropped if not clean.

Run
===

``make snowbell-final`` from 20:50 UTC at 5b7ab25, 12 threads, beside
carrier run 10's sign-off. Two changes landed while it ran, before the
stages that read them (both in ``flow/common/fast_eco.tcl`` and
``flow/snowbell.mk``, see below): 9cf6d9b and 3efb8e0.

Stage times, from the ORFS logs::

  synthesis 2:10   floorplan 1:36   placement 8:04   tree 6:18
  global route 16:49   slow, fast and slew ECO stages 58:46
  detailed route 1:24:13 (49 passes)
  finish, report and GDS 23:50 to 00:00   Vt ECO 00:00 to 00:10

The tree stage's root balance::

  cts: round 0, mean register arrival core 411.5 ps, d2 457.1 ps
  cts: partition flops at about 580.6 ps, target 580.6 ps
  cts: round 1, mean register arrival core 574.1 ps, d2 566.2 ps

The ECO stages at global routing (SS, then FF, then SS)::

  eco before: hold -28.5 ps, setup -81.4 ps, slew misses 171        (slow stage)
  eco after global routing again: hold 5.3 ps, setup 5.0 ps, slew misses 63, capacitance misses 1
  eco after round 2: hold -17.0 ps, setup -189.9 ps, slew misses 3  (fast stage; guarded setup)
  eco after global routing of the changed nets, round 1: hold 16.2 ps, setup -14.5 ps, slew misses 0

Detailed routing ended after 49 passes with two violations, both M6 shorts
of one net (``line_length[4]``, from ``u_carrier1/relay_out_line_length[4]``
to a hold buffer) against the partition's edge::

  violation type: Short
          srcs: net:line_length\[4\] inst:u_carrier1
          bbox = (148.2130, 30.2080) - (148.3920, 30.2400) on Layer M6

Commit 9cf6d9b makes the routed hold stage take the nets named in the
route's DRC report into its patch.

The Vt ECO::

  vt eco: clock trim of 7 pad buffers u_clocks/clock_root_pad_core*, setup TNS -22.8 ps, worst hold 27.2 ps
  eco after: hold 13.1 ps, setup 3.6 ps, slew misses 0, capacitance misses 0        (SS)
  vt eco: 209 endpoints with hold slack under 5 ps
  vt eco: 3 cells made slower; 43 endpoints still miss hold
  eco after: hold -11.5 ps, setup -113.2 ps, slew misses 0                          (FF, guarded setup)

Of the 43 endpoints, 42 are crossbar ``g_entry`` word registers (as in run
22, now down to -5.5 ps) and one is an SRAM data pin (-11.5 ps); 94 lie
under 2 ps and 199 under 5 ps. Commit 3efb8e0 sets the routed hold stage's
margin to 2 ps, since flat timing and sign-off read these top paths as the
flow does, and bounds the leftover endpoints' buffers by the same margin.

The routed hold stage::

  RSZ-0046 Found 96 endpoints with hold violations.
  RSZ-0032 Inserted 24 hold buffers.
  eco: 1 nets with violations of the flow's detailed route are routed again: {line_length\[4\]}
  eco: 932 nets routed again: 50 without wires after swaps in place, 0 more on changed cells, 882 on their neighbours

Its detailed routing stopped at the end of the first pass on a pin of an
untouched link-table register, and the retry without that net's wires went
on over the whole die::

  [ERROR DRT-1231] Pin u_alloc/g_link\[183\].next\[3\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0946] eco: routing again without the wires of 1 nets with pins lacking access
  [INFO DRT-0199]   Number of violations = 4224.          first pass of the retry, 00:50 to 01:09

Each pass took about 18 minutes over the whole die, for a patch of 932
nets, so the 12 passes allowed could not end within the session. The
stage was stopped at 01:10, before it wrote anything; the Vt-repaired block
stands as the final database (``6_final.odb`` and its GDS, written by
``make snowbell-vt-eco``). The routed slew stage was not run: the Vt ECO
read no slew or capacitance miss at SS with setup met (+3.6 ps), the case
in which the stage leaves the block as it is (``FLW-1147``). Then, with
the Makefile's commands::

  make snowbell-views                                                    # 01:10
  signoff run signoff/snowbell.toml -j 12 --out build/signoff/snowbell   # 01:10 to 01:54
  bash scripts/scan_shift.sh snowbell; openroad ... scripts/vt_utilization.tcl
  python3 scripts/ir_total.py ...; FLAT_FROM=signoff ... scripts/flat_timing.tcl (four runs)

Sign-off
========

::

  FAIL  routing      5 of 6 items passed, 1716 s
          fail rules/Short/M6: 2 in .../routing/violations.txt: inst:u_carrier1 and line_length[4] at 148.303 23.184 um, inst:u_carrier1 and line_length[4] at 148.303 30.224 um
  OPEN  slack        40 of 42 items passed, 325 s
          fail hold/func/FF: -0.011459 ns (at least 0), g_bank[0].u_bank/data_q[29]$_DFF_P_/QN to g_bank[0].u_bank/u_low/u_ram/wd_in[29]; 43 of 29905 endpoints miss, by 0.08982 ns in all
          fail hold/shift/FF: -0.011459 ns (at least 0), ...; 43 of 44170 endpoints miss, by 0.08982 ns in all
  PASS  sdc          23 of 23 items passed, 2508 s
  SIGNOFF FAIL snowbell (not signed off): 27 passed; failed: routing; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

The port windows that failed in run 22 pass, with the ingress latency fix
of 2d0e451. DRC and LVS pass; the klayout deck does not flag the two
shorts, which lie where the partition's abstract blocks M6.

==============================  ===============  ================
Figure (sign-off)               top run 23       top run 22
==============================  ===============  ================
Cells synthesized               45,096           45,078
Cells placed                    52,409           53,083
Cell area                       9,342.5 um2      9,287 um2
Setup, SS                       +3.6 ps          +11.0 ps
Hold at FF / TT / SS            -11.5 / +7.2 /   -3.5 / +14.5 /
                                +27.1 ps         +26.7 ps
Hold misses at FF               43 endpoints     19 endpoints
Router violations               2                0
IR drop, top alone              1.935%           1.936%
Power, workload at TT           88.1 mW          88.3 mW
Checks passed                   27               26
==============================  ===============  ================

Own checks: scan shift PASS (20 chains, longest 4,908 flops, 2,607 s),
SLVT 16.6% of 52,409 cells, top region 58.6%, IR across both levels VDD
2.248% and VSS 1.871% against 3%.

.. image:: route-r23.png

Flat timing and the clock report
================================

``scripts/flat_timing.tcl`` (``FLAT_FROM=signoff``) on both levels'
sign-off netlists and SPEF::

  func SS:   setup core +1.5, d2 +4.6, d4 +41.0 ps; hold met
  func FF:   hold core +4.6, d2 -11.5 (43 endpoints, the sign-off ones), d4 +8.7 ps
  shift SS:  every path group met
  shift FF:  hold d2 -11.5 ps (43 endpoints), d4 +8.7 ps

The flat clock report (func, SS with derates), against run 22::

  Insertion delay, late arrival at register clock pins (ps)
    domain registers     count      min     mean      max    limit
    core   partition     19408    544.7    569.7    593.8      595  ok
    d2     partition      1840    577.5    587.4    597.1      714  ok
    d4     partition       740    585.7    598.7    607.1      714  ok
  Skew within each domain
    core       93.6      100  ok
    d2        100.5      100  MISSED    u_alloc/g_link[101].next[0]$_DFF_P_/CLK
                                        u_crossbar/g_source[1].in_word[74]$_DFF_P_/CLK
    d4         21.4      100  ok
    core   d2      u_alloc/g_link[101].next   40   150.0    100  MISSED  u_count/free_first_chunk[7]$_DFFE_PP_/CLK -> ... (launch later)
  FAIL: 253 limits missed in the flat clock hand-off report

=====================================  ===========  ===========
Flat clock figure                      run 23       run 22
=====================================  ===========  ===========
Core insertion at partition flops      593.8 ps     612.5 ps
Core skew                              93.6 ps      116.1 ps
d2 skew                                100.5 ps     125.8 ps
Crossing groups over 100 ps            252          -
Worst crossing                         150.0 ps     -
Limits missed                          253          299
=====================================  ===========  ===========

The tree target of 390 ps brought the top's registers to the partition
flops (mean core 574.1 and d2 566.2 ps against 580.6 at the tree stage),
which met core skew and insertion, but the crossings stay over: their
worst pairs launch late from ``u_count`` into the link table's ``d2``
registers.

Open
====

- Routing: the two M6 shorts of ``line_length[4]``. The routed hold stage
  takes such nets into its patch, but it did not finish here.
- Hold at FF on 43 endpoints. The routed hold stage found 96 endpoints
  under its 2 ps margin and put 24 delay cells in. Its patch of 932 nets
  (the cells' nets and all nets of their neighbours within 1 um) costs
  about 18 minutes a router pass at the top. A smaller patch (no
  neighbours for cells on D pins) or the entry gates driven directly at
  the tree stage are the next steps.
- Not done: ``make signoff`` in one run from a clean checkout at this
  commit, ``make handoff`` on run 23, ``--record`` for the top.
