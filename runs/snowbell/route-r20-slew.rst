=====================================
Top run 20: the routed slew ECO
=====================================

Run 20, signed off again with the current ``sdc/``, failed only slew (6
pins at SS, 1 at TT and FF) and the reference record. Neither cause can be
mended by threshold-voltage swaps: the worst pin sits at the end of a tie
net 155 um long, and the others at the ends of long nets whose drivers
were already fast. ``flow/common/slow_eco.tcl`` at ``ECO_STAGE = route``
now first moves every tie cell whose net spans 20 um or more next to its
loads, then repairs slew at SS with the 25% margin, and routes the changed
nets and their neighbours again; a patch that does not route clean is not
kept. ``make snowbell-slew-eco`` runs it after the Vt ECO, and
``make snowbell-final`` calls both.

Run
===

On a copy of run 20's final build (``build/snowbell_r20e``, 10 threads,
the flow of this commit), then ``make snowbell-views`` once it became
``build/snowbell``. From ``6_0_slow_eco.log``::

  [INFO FLW-0940] eco before: hold -9.7 ps, setup 5.9 ps, slew misses 6, capacitance misses 0
  [INFO FLW-1137] eco: 57 tie cells moved next to their loads
  [INFO RSZ-0038] Inserted 109 buffers in 112 nets.
  [INFO FLW-0942] eco: 4458 nets routed again: 109 without wires after swaps in place, 171 more on changed cells, 4178 on their neighbours
  [INFO FLW-0940] eco after: hold -12.7 ps, setup 7.1 ps, slew misses 0, capacitance misses 0

The hold figure is the flow SDC's at SS, with the partition boundary's
margins, not sign-off's. The router passed from 16,665 violations to 0 in
8 passes and 47 min; the stage took 53 min and the report and GDS 4 more.

Sign-off
========

The first whole run failed only on the slew row of ``signoff/pending``,
under which nothing failed any more::

  FAIL  electrical   13 of 14 items passed, 157 s
        fail pending/slew/*: nothing fails under the pending row snowbell:electrical:slew/*: remove the row
  PASS  slack        42 of 42 items passed, 158 s

With the row removed, the whole run read:

::

  PASS  electrical   13 of 13 items passed, 176 s
  PASS  slack        42 of 42 items passed, 180 s
  PASS  drc          3 of 3 items passed, 1125 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN snowbell (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

The record stays open until the clean ``make signoff`` run writes the
reference row. Own checks on this database (``build/signoff/own20e``):
scan shift PASS, SLVT 17.2% of 51,911 cells, top region 58.5%; flat setup
met in both modes at SS (core +6.0, ``d2`` +10.8 ps); flat hold across the
partition boundary -7.1 ps at SS (``d2``, 14 endpoints, carrier 2's line
outputs into the crossbar), -3.8 ps (``d2``, 12) and -11.6 ps (``d4``, 263)
at FF; core skew 106.2 ps and 246 limits missed, up to 137.4 ps. The
routed buffers moved the boundary's ``d2`` hold by a few ps, which the next
run's margins (doc/plan.rst, Hold across the boundary) are meant to take.

================================  ===================  ===================
Figure                            Run 20               Run 20, slew ECO
================================  ===================  ===================
Slew pins over 320 ps, SS/TT/FF   6 / 1 / 1            0 / 0 / 0
Setup, SS                         +5.9 ps              +7.1 ps
Hold, FF                          +1.1 ps              +0.9 ps
Router violations                 0                    0
================================  ===================  ===================
