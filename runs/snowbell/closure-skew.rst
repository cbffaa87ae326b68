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

The skew limits stay in ``signoff/pending`` with run 20's figures as the
best. The next run keeps run 20's tree with the insertion target at
360 ps, which takes the first part away. The other two need the trunk's
taps balanced on routed or global-route parasitics and a tree at the top
with a smaller spread than the builder's, with the roots next to each
other so that the core and ``d2`` trees share their trunk.
