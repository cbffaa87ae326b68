===============================================
Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit bfc169a. CI (``.ci/run`` in a fresh clone, bare
environment, empty HOME) passed on it. This record covers the reference
run: both levels rebuilt to GDS from a clean checkout of that commit, with
nothing taken from earlier builds, and sign-off at both levels.

Commands
========

::

  git clone <repository> checkout && cd checkout      # at bfc169a
  ln -s <empty folder under /var/cache> build
  make -k -j2 signoff                                 # 2026-12-26, started 01:09:13 UTC

``make signoff`` builds the partition (carrier run 9), writes its views,
then signs it off beside the top's flow (top run 22), signs the top off and
runs the project's own checks. The partition's stages run at 8 threads and
the top's at 12 (``NUM_CORES``, ``SNOWBELL_NUM_CORES``).

The checkout sits where ``../shared`` does not exist, so sign-off's
``lock`` check reads N/A in this run at both levels; in the project's own
place it passes (``--only lock``).

``carrier-views`` writes ``sdc/snowbell_carrier_d4.sdc`` again from the
partition's database, as it is meant to; the top then reads its new
values (slow 358.3, fast 220.5, typical 270.6 ps against 359.4, 221.2 and
271.5 from carrier run 8). The file is committed with these values after
the run.

Partition: carrier run 9
========================

Stage times (elapsed, from the ORFS logs)::

  synthesis 0:44   floorplan 0:45   placement 5:44   tree 2:12
  global route 3:26   fast-corner ECO 1:58   detailed route 47:05
  finish, Vt ECO, report and GDS about 4 min
  first stage 01:09, GDS 02:19; sign-off 02:21 to 03:11 (-j 2, beside the top)

Sign-off's verdict line::

  SIGNOFF PASS carrier: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with the record check ``18 of 18 items passed`` against the partition's
rows of ``runs/signoff.csv`` (carrier run 7).

=============================  ===============  ================
Figure (sign-off)              carrier run 9    carrier run 8
=============================  ===============  ================
Cells synthesized              24,983           24,983
Cell area                      4,352.1 um2      4,292.8 um2
Setup, worst corner (SS)       +34.6 ps         +50.9 ps
Hold at FF / TT / SS           +5.6 / +16.1 /   +5.0 / +15.0 /
                               +30.0 ps         +31.7 ps
Clock skew (sign-off)          40.7 ps          -
IR drop                        0.304%           0.349%
Power, workload at TT          6.11 mW          6.10 mW
Router violations, DRC         0, 0             0, 0
=============================  ===============  ================

The run does not repeat carrier run 8 exactly (its cell area is 1.4%
larger), since run 8 was run 7 from an earlier commit of the partition's
flow with a routed ECO on top; the figures stand within the record's 2%.

.. image:: carrier/route-r9.png

Top: run 22
===========

Stage times (elapsed)::

  synthesis 2:16   floorplan 0:58   placement 7:58   tree 4:14
  global route 25:07   slow, fast and slew ECO stages to 03:59
  detailed route 1:10:56 (12 threads; part of it beside a trial)
  finish, Vt ECO, report and GDS 05:10 to 05:28
  routed slew ECO 05:28 to (see below)

The tree stage's root balance (``flow/snowbell/cts_post.tcl``)::

  cts: round 0, mean register arrival core 411.5 ps, d2 464.3 ps
  cts: partition flops at about 556.9 ps, target 556.9 ps
  cts: round 1, mean register arrival core 550.4 ps, d2 550.1 ps

Detailed routing ended with 0 violations. The Vt ECO's lines::

  vt eco: 53083 cells, 9130 SLVT (17.20%)
  eco after: hold 15.6 ps, setup 11.0 ps, slew misses 0     (SS, flow SDC)
  eco after: hold -3.5 ps, setup -79.2 ps, slew misses 0    (FF, flow SDC with the boundary margins)

The routed slew ECO found no slew miss at SS and moved 56 tie cells whose
nets spanned 20 um or more (112 changed cells, 2,523 nets routed again).
Its detailed routing did not converge::

  Number of violations = 12199.     pass 0
  Number of violations = 1510.      pass 1
  [ERROR DRT-1231] Pin u_crossbar/g_source\[1\].g_entry\[4\].word\[21\]$_DFF_P_/D does not have access point
  [WARNING FLW-0946] eco: routing again without the wires of 1 nets with pins lacking access
  Number of violations = 13704.     pass 0
  Number of violations = 3022.      pass 1
  [ERROR DRT-1231] Pin u_crossbar/g_source\[3\].g_entry\[1\].word\[45\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0946] eco: routing again without the wires of 1 nets with pins lacking access
  Number of violations = 15075.     pass 0
  Number of violations = 2836.      passes 2 to 7

It was stopped at 07:27, two hours in, since it was not converging; the
flow keeps the routed block as it was for a patch that does not route
clean, and ``make`` stopped there (``snowbell-final``, Error 2). The rest
of ``signoff-snowbell`` and ``own-checks`` then ran one at a time on that
database, with the commands of the Makefile::

  make snowbell-views
  signoff run signoff/snowbell.toml -j 10 --out build/signoff/snowbell     # 07:28 to 07:56
  bash scripts/scan_shift.sh carrier; bash scripts/scan_shift.sh snowbell
  openroad ... scripts/clock_report.tcl, scripts/vt_utilization.tcl (both levels)
  python3 scripts/ir_total.py ...
  FLAT_FROM=signoff FLAT_MODE={func,shift} FLAT_CORNER={slow,fast} sta ... scripts/flat_timing.tcl

The tie cells that the ECO moves are the cause to look at: both pins
without access sit among the crossbar registers next to which the ties
were legalized.

Top sign-off
------------

Sign-off's verdict line::

  SIGNOFF FAIL snowbell (not signed off): 26 passed; failed: slack, sdc; open: record; not applicable: lock, frozen, antenna, rebuilt, faults

and its two failures::

  fail hold/func/FF: -0.003512 ns (at least 0), u_crossbar/g_source[2].in_word[106]$_DFF_P_/QN to u_crossbar/g_source[2].g_entry[2].word[106]$_DFF_P_/D; 19 of 29901 endpoints miss, by 0.02069 ns in all
  fail hold/shift/FF: -0.003512 ns (at least 0), ... 21 of 44164 endpoints miss, by 0.02135 ns in all
  fail input_delay/func: in0_bytes[0], in0_bytes[1], in0_bytes[2] and 361 more: [0.01513, 1.886] ns against the mean clock arrival at TT (min at most 0, max at least 1.8)
  fail output_delay/func: in0_ready, in1_ready, in2_ready and 1 more: [-0.08573, 1.885] ns against the mean clock arrival at TT (min at most 0, max at least 1.9)

(and the same two port windows in shift mode).

* Hold at FF. The worst path runs from a free ``d2`` leaf
  (``clkbuf_leaf_113_clk_d2_regs``, the launch register's clock at
  271.8 ps) to a register behind the crossbar entry's clock gate and its
  own three-buffer tree (349.5 ps): 78 ps of skew inside ``d2`` at FF, which
  the path's hold buffer and inverter do not cover. The Vt ECO's hold pass
  had read the same endpoints and could not mend them (``vt eco: 3 cells
  made slower; 21 endpoints still miss hold``). Run 20 passed hold at FF by
  0.9 ps on the same structure. Open in ``signoff/pending``.
* Port windows. The ingress ports count from the virtual ``d4``, whose
  latency ``sdc/snowbell_ingress_clock.sdc`` takes from the partitions'
  pins plus the partition's own insertion; sign-off counts them from the
  mean core arrival at the top's registers. With the top's registers now
  at the partition flops' time, the early latency came 15.1 ps after that
  mean at TT. The early latency is now at most that mean (commit after
  this record); a sign-off run of ``sdc`` and ``slack`` on run 22 with it
  is below.

=============================  ==================  ====================
Figure (sign-off)              top run 22          top run 20, slew ECO
=============================  ==================  ====================
Cells placed                   53,083              51,911
Cell area                      9,453.2 um2         9,299.0 um2
Setup at SS, func              +11.0 ps            +7.1 ps
Hold at FF / TT / SS, func     -3.5 / +14.5 /      +0.9 / - / -
                               +26.7 ps
Clock skew (sign-off's)        87.1 ps             -
Clock slew (sign-off's)        54.5 ps             -
IR drop (top's share)          1.936%              1.935%
Power, workload at TT          88.3 mW             88.0 mW
Router violations, DRC, LVS    0, 0, pass          0, 0, pass
SLVT share                     17.2% of 53,083     17.2% of 51,911
Top region utilization         58.6%               58.5%
=============================  ==================  ====================

.. image:: snowbell/route-r22.png

Own checks
----------

``build/signoff/own`` of the run::

  scan_shift: PASS (carrier: 92 s; snowbell: 1049 s)
  vt_utilization of snowbell: SLVT share 17.2% of 53083 cells, top region 58.6%: passed
  VDD 2.201% (carrier 0.265, snowbell 1.936), VSS 1.896% (0.304, 1.591): ir_total: every rail within 3.0%

  flat func SS: every path group met (setup core +19.0, d2 +11.0, d4 +86.1 ps; hold +26.7 ps and more)
  flat func FF: d2 hold -3.5 ps (19 endpoints, those of sign-off), d4 hold -9.8 ps (2: scan_in[12] and
                scan_in[8] into carrier 3's and 2's u_ingress/skid_beat[44]/SI); setup met
  flat shift SS: every path group met
  flat clock report (SS): FAIL, 299 limits missed
    core partition flops 518.7 / 567.0 / 612.5 ps (min / mean / max; limit 595: MISSED)
    core top registers   496.4 / 540.4 / 588.4
    d2 partition flops   558.6 / 594.0 / 626.4 (limit 714)
    d2 top registers     500.7 / 533.2 / 561.6
    skew core 116.1, d2 125.8, d4 57.9 ps (limit 100)

The top's registers came out 27 ps (core) and 61 ps (``d2``)
before the partition flops on the mean, where the tree stage had put them
at the partition flops' time (``partition flops at about 556.9 ps``):
carrier run 9's own tree reaches its flops later than run 8's did, and the
insertion target of 360 ps (``CARRIER_CLOCK_INSERTION``) came from run 8.
The skew of run 22 is worse than run 20's on every figure
(``runs/snowbell/closure-skew.rst``).

Port windows with the latency fix
---------------------------------

``sdc/snowbell_ingress_clock.sdc`` takes the early ``d4`` latency as the
smaller of the partitions' earliest arrival plus the partition's insertion
and the mean core arrival at the top's registers. On run 22's databases,
in the same checkout with only that file changed::

  signoff run signoff/snowbell.toml --only sdc,slack -j 10 --out build/signoff/snowbell_sdcfix

``slack`` reads the same two hold failures at FF as the release run, and no
other (40 of 42 items); ``sdc`` passes::

  PASS  sdc          23 of 23 items passed, 1358 s

The flat run in shift mode at FF, which ended after the record's first
lines were written, reads as func does: ``d2`` hold -3.5 ps (21 endpoints)
and ``d4`` -9.8 ps (2), setup met.

Hand-off views
--------------

In the same checkout, with ``sdc/`` as at bfc169a::

  make handoff HANDOFF_TOP_RUN=22 HANDOFF_CARRIER_RUN=9     # 08:24 to 08:31

  crossing report: 665 crossings, 295 missed at SS, 0 at FF, 299 limits missed in all
  manifest: 38 files, 34 views checked, written to build/handoff/MANIFEST.txt

Excerpt of ``build/handoff/clock/crossing_skew.txt``, written by
``scripts/handoff/crossing_report.py`` from ``scripts/handoff/clock_corner.tcl``
at SS and FF::

  crossings (capture register or bus by clock pair)  665, 28880 pairs at SS
  crossings missed at SS                             295
  crossings missed at FF                             0
  domain skews missed                                core at SS, d2 at SS, d2 at FF
  insertion limits missed at partition flops         core at SS
  launch capture capture register or bus      pairs  skew SS  skew FF  limit  result  worst pair
  core   d2      u_alloc/chain_last             128    105.1     74.9    100  MISSED  u_clocks/u_sync_core/stages[1]$_DFF_PN1_/CLK -> u_alloc/chain_last[13]$_DFFE_PP_/D (launch later)
  core   d2      u_alloc/g_link[100].next        40    110.4     79.9    100  MISSED  u_clocks/u_sync_core/stages[1]$_DFF_PN1_/CLK -> u_alloc/g_link[100].next[6]$_DFF_P_/D (launch later)

As on run 20's tree database, the core reset synchronizer's last stage is
the late launch register of the worst pairs, the register that the crossing
trim moves up one stage (``runs/snowbell/closure-skew.rst``, attempt 4).

Not done in this run: ``signoff run --release`` (items are open, so it
would fail by design), and ``--record`` (no clean top run passes).
