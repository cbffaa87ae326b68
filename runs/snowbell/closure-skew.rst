=======================================
Closure: clock skew and crossing skew
=======================================

The specification holds skew to 100 ps within each domain and between
launch and capture on every ``core``, ``d2`` and ``d4`` crossing.
``scripts/flat_clock_report.tcl`` reads both from flat timing at SS with
the derates: a domain's skew is the spread of its late arrivals, and a
crossing's skew is the late arrival of one register against the early
arrival of the other, less the pessimism of their shared clock path. The
``make handoff`` report gives the same figures at FF.

Where the skew comes from
=========================

Top run 20, flat at SS (``build/signoff/own20``)::

  core   partition     19364    517.1    554.4    581.0      595  ok
  core   other          3993    557.5    587.4    622.8        -
  d2     partition      1840    561.0    577.7    593.3      714  ok
  d2     other          9817    578.1    608.9    650.1        -
  core      105.7      100  MISSED
  core   d2      u_egress/queue[1]     680   137.2    100  MISSED

Three parts add up:

* The top's own registers came 33 ps after the partition flops on the
  mean. The tree stage pads the top's roots to the partition pins' arrival
  plus ``CARRIER_CLOCK_INSERTION``, which was 410 ps from carrier run 4's
  own report. In place, behind pins at a mean 194.3 ps, the partition flops
  sit at 554.4 ps, so 360 ps.
* The four partition pins arrive 32 ps apart after routing (177.3 to
  209.2 ps at SS), while the trunk's padding, done on placement parasitics,
  had them within 14 ps (180.1 to 193.9 ps).
* The tree builder's own spread at the top is about 60 ps in each clock
  (on run 21's placement: core 546.5 to 603.7 ps, ``d2`` 561.0 to
  609.8 ps). A crossing adds the derates on the part of both trees that is
  not shared, about 10% of some 450 ps at SS, so the nominal spread across
  ``core`` and ``d2`` would have to stay under about 55 ps.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Run
     - Change
     - Result (flat, SS)
     - Why it fell short
   * - 20
     - The link table's 256 gates drive their registers directly, and the
       branches to them are padded at their heads to the clock's mean
       (``runs/snowbell/cts-r20.rst``).
     - core 105.7 ps (run 19: 121.4), ``d2`` 89.1 ps, 244 crossings
       missed, worst 137.2 ps
     - The insertion target and the tree's own spread above.
   * - 21
     - ``CARRIER_CLOCK_INSERTION`` 360 ps, and the delay that both roots
       need on their shared branch, to keep its pessimism credit.
     - core 123.2 ps, ``d2`` 133.7 ps, 428 crossings missed, worst
       152.0 ps
     - The roots stand 68 um apart, and the pads beside the core root made
       ``d2``'s branch run there and back. The routed top registers came
       35 ps (core) and 76 ps (``d2``) later on the mean than the tree
       stage read them (``runs/snowbell/route-r21.rst``).
   * - trial on run 21's placement
     - BUFx12 at the head of every subtree whose latest register comes
       more than 8 ps before the median of the core and ``d2`` registers.
     - 22 buffers at 108 heads; earliest register unchanged at 546.5 ps,
       core median 567.3 to 568.0 ps
     - A BUFx12 step is 23 ps, larger than most gaps, and the early
       registers share leaves with later ones. Taken out again.

Run 22, the release run
=======================

Top run 22 (``runs/release-1.0.rst``) built run 20's tree with the
insertion target at 360 ps on carrier run 9's views. Flat at SS::

  core   partition     19364    518.7    567.0    612.5      595  MISSED
  core   other          3993    496.4    540.4    588.4        -
  d2     partition      1840    558.6    594.0    626.4      714  ok
  d2     other          9817    500.7    533.2    561.6        -
  core      116.1      100  MISSED
  d2        125.8      100  MISSED

The partition flops came 12.6 ps later on the mean than run 20's (567.0
against 554.4 ps), since carrier run 9's tree differs from run 8's, and
the top's registers 47 ps (core) and 76 ps (``d2``) earlier than run 20's.
The target taken from one partition run does not hold for the next: the
insertion behind the partition pin has to come from the views that the top
is built on, at the tree stage.

Where the worst pairs come from
===============================

``flow/snowbell/skew_estimate.tcl`` times the top alone (func mode, SS with
the derates, the partition's slow Liberty view) on a tree database with
placement parasitics, or on global-route ones, and lists the crossing
groups over the limit and the launch registers in their worst pairs. It
holds only the top's own registers; flat timing on the routed levels gives
the hand-off figures. Its lines on run 20's tree database
(``4_1_cts.odb``)::

  core   3993  min  584.9  p5  590.9  mean  608.8  p95  634.7  max  642.2
  d2     9817  min  575.5  p5  582.3  mean  596.5  p95  610.8  max  624.3
  Crossings of the top's registers: 449 groups, 304 over 100 ps, worst 121.2 ps
     266  late  u_clocks/u_sync_core/stages[1]$_DFF_PN1_/CLK   641.1  558.7

266 of the 304 groups over the limit have one launch register in their
worst pair: the last stage of the core reset synchronizer, the latest core
register, which fans out to 2,434 ``d2`` registers with a synchronous
reset. The rest are early ``u_crossbar/g_source[*].out_*`` registers
(``d2``) against ``u_count`` captures. On the routed block (flat, run 20
after its slew ECO) the worst pairs are ``u_count/free_busy`` (early)
against late ``d2`` captures, and the synchronizer's stage against the
``g_link`` entries.

The estimate does not place the two trees where routing does: on run 20,
``d2`` came 12 ps before ``core`` on the tree database's parasitics, 23 ps
after it on global-route ones (both later overall: core mean 643.0 ps) and
21.5 ps after it once routed and extracted. The tree stage's own session
reads ``d2`` about 24 ps later than a session that reads the SDC afresh
(run 20: 619.6 against 596.5 ps; the generated clock keeps a latency from
before the padding), so its root balance leaves ``d2`` early on the same
parasitics. With the insertion target at 360 ps, the tree database of the
next top run (run 22, the same placement as run 20) reads core at a mean
561.1 ps and ``d2`` at 524.8 ps, with 352 groups over the limit, worst
137.5 ps, on placement parasitics.

Attempt 4: the crossing trim on the routed block
================================================

``flow/snowbell/crossing_trim.tcl`` moves the launch register of each
missed group's worst pair towards its balance point, (earliest early
capture + latest late capture + its own late-early gap) / 2 over the other
clock's registers that it reaches: up one stage of its own tree (its clock
pin onto the net that feeds its leaf buffer, never past a clock gate), or
behind a BUFx2 on its clock pin alone. A move is made only where its
predicted arrival comes closer, in one direction per register, and only
with 1.2 times its step of hold to spare at the corner loaded.
``make snowbell-skew-eco`` (``flow/snowbell/skew_eco.tcl``) runs it on the
routed block with its extracted parasitics and routes the changed nets
again, as the other routed ECO stages do.

On a copy of run 20 after its slew ECO (``build/snowbell_t25``,
``SKEW_ECO_ROUNDS=4``, ``SKEW_ECO_DRY=1``: the moves timed on the
extracted parasitics, a moved pin and a new net on their pin loads, not
routed)::

  crossing trim: round 0, 449 crossing groups, 245 over 100 ps, worst 137.4 ps, 45 launch registers named
  crossing trim: round 1, 449 crossing groups, 219 over 100 ps, worst 137.3 ps, 29 launch registers named
  crossing trim: round 2, 449 crossing groups, 203 over 100 ps, worst 137.6 ps, 34 launch registers named
  crossing trim: round 3, 449 crossing groups, 181 over 100 ps, worst 137.7 ps, 32 launch registers named
  crossing trim: round 4, 449 crossing groups, 99 over 100 ps, worst 132.3 ps, 23 launch registers named
  skew eco: 147 moves on 126 registers

The worst pairs left are early ``core`` launches that a later clock would
take past their hold: ``u_count/free_busy`` stands at 599.7 ps against a
balance point of 618.6 ps with 32.0 ps of hold at SS for a 30 ps step, and
``u_count/slot_state``, ``free_length`` and ``u_release/queue[0]`` the same
(17.7 to 35.1 ps of hold). The guard keeps them, since hold at FF has no
margin to give (top run 20 after its slew ECO: +0.9 ps at FF).

A routed trial of the first version (``build/snowbell_t24``, 168 moves on
99 registers, three rounds; the version before the predicted step went
back and forth between a stage up and a buffer) took 3,424 nets into the
patch. Its first detailed route stopped on DRT-1231 at a scan enable pin
after about 45 minutes, and the second was killed by the kernel for memory
(28 GB) while the reference run's detailed routing (27 GB) ran beside it:
two routings of the top do not fit in the machine's 47 GB. The trim is not
in ``make snowbell-final``; it waits for a routed trial on its own.

The skew limits stay in ``signoff/pending``. Attempt 4 takes the groups
over the limit from 245 to 99 on the routed parasitics, not the worst
crossing (132.3 ps), which the hold at FF bounds. Beyond it, the trunk's
taps need balancing on routed or global-route parasitics, and the top
needs a tree with a smaller spread than the builder's, with the roots next
to each other so that the core and ``d2`` trees share their trunk.

Run 25: partition branches delayed by swaps
===========================================

Top run 24's flat clock report put the core skew at 102.1 ps between
carrier 2's earliest flop (525.8 ps) and the top's latest register
(627.8 ps); carrier 3's earliest stood at 537.5 ps and carriers 0 and 1's
at about 548 ps. The branch cells that feed only carrier 2's pin (its tap
and two pads) and carrier 3's (the trunk's last repeater) are swapped to
slower versions in the routed Vt ECO's setup pass
(``VT_ECO_BRANCH_DELAYS``, flow/common/vt_eco.tcl): +19.6 and +7.8 ps at
SS, with no wire changed. Top run 25 (``runs/snowbell/route-r25.rst``),
flat at SS: core skew 82.2 ps, the earliest core flop carrier 3's at
545.6 ps, core insertion at the partition flops 580.2 ps, ``d2`` skew
91.9 ps; 213 crossing groups over 100 ps (run 24: 214), up to 127.6 ps.
195 of them launch from the two reset synchronizers' last stages, single
registers that feed a whole domain's synchronous resets and sit late in
their trees, so the crossings need those registers' clocks brought
forward against the other domain's earliest registers, which a swap on a
shared branch cannot do alone.

The clock paths of the two synchronizers' last stages, read on run 25's
block at SS (the flow's extraction, nothing written): ``u_sync_core``'s
stage comes at 603.1 ps through eight LVT BUFx12 levels of the core tree
whose lowest, ``clkbuf_leaf_4_clk_root_regs``, clocks 12 registers and
the next one 15 leaves; ``u_sync_d2``'s at 617.7 ps through the same kind
of ``d2`` branch (a leaf of 7). The worst of its crossings needs about
28 ps, while one level of such a buffer in SLVT gives a few ps and moves
every register below it. Closing the crossings takes either a clock of its
own for each synchronizer's last stage, taken high in its tree and routed,
or the synchronous reset handed into the other domain through a register
of that domain, so that one pair crosses in place of thousands.
