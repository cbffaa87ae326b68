=====================================================
Top run 21: the causes of run 20's misses, and a tree
=====================================================

Run 21 starts from run 20's placement (commit a7c8f5d, ``make``'s stages
called one by one into ``build/snowbell_r21`` at 12 threads) with the
fixes that the probes of run 20 pointed to:

* hold from ``pclk`` is dropped towards ``d2`` as well as ``core``
  (``runs/snowbell/closure-hold.rst``);
* the tree stage's gather moves the tie cells with the ``pclk`` reset
  synchronizer (``runs/snowbell/closure-slew.rst``);
* a slew-only pass at SS after the fast stage at global routing;
* the flow SDC repairs the partition boundary's hold to the gap between flat
  and top-alone timing (doc/plan.rst, Hold across the boundary);
* ``CARRIER_CLOCK_INSERTION`` 410 to 360 ps, and the delay that both roots
  need on their shared branch (``runs/snowbell/closure-skew.rst``).

It was routed and signed off whole. It is worse than run 20 on sign-off,
because of the last item, and run 20 stays the best routed top. Run 21 is
kept in ``build/snowbell_r21`` with its sign-off in
``build/signoff/snowbell_r21``.

.. image:: route-r21.png

Stages
======

============  =========  ==================================================
Stage         Time       Figures
============  =========  ==================================================
tree          3 min      branch padding 3 x 31.4 ps; means core 568.3,
                         d2 559.8 ps against a target of 557.8 ps
global route  18 min     0 overflow
slow ECO      11 min     SS setup -46.2 -> +1.3 ps after routing again,
                         slew misses 31 after that route
fast ECO      19 min     FF hold -17.5 -> -17.8 ps on the flow SDC
                         (its margins included), 3 rounds
slew-only     13 min     32 -> 0 misses, then 12 and 23 after each whole
                         new global route; setup +0.5 ps at SS
detailed      57 min     0 violations after pass 7 (23,828 after pass 1),
route                    692,800 um, 30.7 GB peak
Vt ECO        6 min      setup +13.4 ps at SS; hold pass: 379 swaps, 716
                         endpoints left on the flow SDC
============  =========  ==================================================

Sign-off
========

``signoff run signoff/snowbell.toml -j 12`` after ``make snowbell-views``::

  OPEN  electrical   7 of 13 items passed, 208 s
        fail slew/func/SS: 9 pins over; worst u_crossbar/_17517_/A2 0.427 ns (at most 0.32)
  FAIL  slack        37 of 42 items passed, 209 s
        fail setup/func/SS: -0.006949 ns (at least 0), u_clocks/u_sync_core/stages[1]$_DFF_PN1_/QN to u_alloc/g_link[110].next[0]$_DFF_P_/D; 7 of 29906 endpoints miss
        fail hold/func/FF: -0.012134 ns (at least 0), u_carrier1/line_data[117] to u_crossbar/g_source[1].in_word[117]$_DFF_P_/D; 189 of 29901 endpoints miss
        fail output_hold/func/FF: -0.006644 ns (at least 0), u_carrier1/ce_slot[15] to ce1_slot[15]; 58 of 623 endpoints miss
  SIGNOFF FAIL snowbell (not signed off): 27 passed; failed: slack; open: electrical, record

The own checks (``build/signoff/own21``): scan shift PASS, SLVT 16.4% of
53,856 cells, top region 58.8%, IR 2.284 / 1.969%. Flat timing: SS setup
-29.6 ps (``scan_in[0]`` into carrier 0's ``skid_beat[44]/SI``) and -20.3 ps
(``u_regs/cfg_addr[0]`` into carrier 1), FF hold ``d2`` -23.9 ps on 439
endpoints (carrier 1's line outputs into the crossbar), ``d4`` +11.3 ps
(run 20: -11.7 ps). Flat clock report: core skew 123.2 ps, ``d2`` 133.7 ps,
428 limits missed, the worst crossing 152.0 ps.

========================================  ================  ================
Figure                                    Run 20            Run 21
========================================  ================  ================
Sign-off verdict                          OPEN, 27 passed   FAIL, 27 passed
Setup, SS                                 +5.9 ps           -6.9 ps (7)
Hold, FF                                  -1.2 ps (3, SE)   -12.1 ps (189)
Slew pins over 320 ps, SS / TT / FF       6 / 1 / 1         9 / 4 / 4
Worst slew                                335.5 ps          427.0 ps
pclk synchronizer RESETN slew             335.5 ps          under the limit
Flat hold, ``d4``, FF                     -11.7 ps          +11.3 ps
Flat hold, ``d2``, FF                     -12.8 ps          -23.9 ps
Core skew, flat                           105.7 ps          123.2 ps
``d2`` skew, flat                         89.1 ps           133.7 ps
Crossing limits missed                    244               428
Top cells / SLVT                          51,802 / 17.2%    53,856 / 16.4%
========================================  ================  ================

What went wrong
===============

The routed top registers came out far later than the tree stage had them:
core 604.9 ps on the mean (570.4 on placement parasitics), ``d2`` 657.9 ps
(581.9). The two roots do not stand side by side as
``flow/snowbell/cts_trunk.tcl`` places them: the core root is at x 363 um
and the ``d2`` gate at x 295 um under the entry, in run 20 as well. The
shared branch's pads were put beside the core root, so ``d2``'s branch
went from the entry in the north strip to x 363 um and back (73 ps from the
branch driver into the first pad at FF). Placement parasitics, with clock
wires taken on M5, saw little of that wire. The later ``d2`` at FF is what
fails hold from the partitions' outputs into the crossbar and ``ce1_slot``
at its port, and the skews grew with it.

With the pads at the branch driver instead (a trial of the tree stage on
the same placement), ``d2``'s mean read 23 ps later in a fresh session
than in the tree stage's own, since the generated clock keeps the latency
that the session first timed. The shared branch was taken out again
(commit dd255c2), and the roots are padded apart as in run 20.

The slew-only pass repaired every pin each time, but each whole new global
route moved other nets (12 and 23 misses after its two rounds). It now
routes only the changed nets; on run 21's global-route database it read 9
misses before and 0 after (``build/snowbell_t23``).

Not run: ``make handoff`` on run 21, and detailed routing of the fixes
above, which comes with the next run from the tree.
