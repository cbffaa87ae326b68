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

At the time of this writing the routed slew ECO's detailed routing had
stopped once on DRT-1231 (a crossbar register's D pin without access
point) after its second pass, and was routing again without that net's
wires, as ``flow/common/eco_common.tcl`` does. The top's sign-off and the
project's own checks follow it in the same ``make`` run.
