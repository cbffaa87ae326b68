======================
Closure: hold by cause
======================

Top run 20's sign-off failed hold on three ``scan_en`` pins at FF in shift,
and flat timing of run 20 failed hold in three places that sign-off passed.
Each had its own cause. The fixes are in commits a7c8f5d and 0498b1c, and
top run 21 (``runs/snowbell/route-r21.rst``) was built with them.

scan_en against the d2 registers
================================

Sign-off, ``timing/shift/FF/hold.rpt``::

  Startpoint: scan_en (input port clocked by pclk)
  Endpoint: u_egress/eg_data[48]$_DFF_P_
            (rising edge-triggered flip-flop clocked by d2)
    0.1105 ^ input external delay
    ... 17 hold cells (hold11646 to hold13115) ...
   -0.0012   slack (VIOLATED)

``scan_en`` and ``test_mode`` carry a ``pclk`` budget as well as a
``core`` one, for the ``pclk`` registers that they reach. The hold
exception between the asynchronous clocks named ``core`` only, so the
``pclk`` budget was also timed against every ``d2`` register's SE pin
(10,103 endpoints in a probe of run 20 at FF; no ``pclk`` register reaches a
``d2`` register, 0 setup endpoints). ``pclk``'s tree arrives about 300 ps
before ``d2``'s, so the flow had strung 17 hold cells on ``scan_en`` to
delay it past the ``d2`` tree, and routing left three pins 1.2 ps short.
The hold exception now names ``{core d2}`` in both modes
(``sdc/snowbell_clocks.sdc``, ``sdc/snowbell_shift.sdc``). The ``d2``
registers keep the ``core`` budget of ``scan_en``. Run 20's routed
database, signed off again with these constraints
(``build/signoff/snowbell``)::

  PASS  slack        42 of 42 items passed, 202 s

Run 21, whose flow no longer saw the ``pclk`` budget at the ``d2``
registers, passes hold on every ``scan_en`` pin as well.

scan_in[17] in flat timing
==========================

Flat timing read ``scan_in[17]`` into ``u_alloc/shared_held[27]/SI`` at
-12.8 ps (FF, func), where the top alone passes. The ports' reference pins
come from ``at_mean_arrival``, the register nearest the mean arrival of
the clock. Sign-off times the top with the partitions as macros, so its
mean is over the top's registers; the flat run pooled the 19,364 partition
flops in, and core's reference moved into carrier 0, about 30 ps earlier.
``scripts/flat_timing.tcl`` now picks the top ports' references from the
top's registers alone. On run 20 at FF the two then agree on top-only
paths:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Path (hold, FF, func, run 20)
     - Top alone (ps)
     - Flat (ps)
   * - ``scan_in[17]`` to ``u_alloc/shared_held[27]/SI``
     - +6.29
     - +6.31
   * - ``u_count/cand_carrier[1]`` to ``u_release/read_count[25]/SI``
     - +7.28
     - +7.28
   * - ``g_bank[2].u_bank/data_q[66]`` to ``u_high/u_ram/wd_in[2]``
     - +1.07
     - +1.07
   * - ``u_release/rx_deliv[2][23]`` to ``rx_deliv[1][23]/SI``
     - +8.22
     - +8.22
   * - ``u_count/slot_first[2][4]`` to ``g_file[0].u_file/u_ram/wdata_in[26]``
     - +9.22
     - +9.22

Across the partition boundary
=============================

Flat timing read the ingress ports -11.7 ps at FF (263 endpoints,
``in3_data[37]`` into carrier 3's ``main_beat[37]``) and carrier 2's line
outputs into the crossbar -4.2 ps at SS and -1.1 ps at FF, where the top
alone reads +10.6, +15.9 and +9.3 ps. The partition's Liberty view carries
no early-against-late spread inside the partition, so the top cannot see
this part of the derate. doc/plan.rst (Port budgets, Hold across the
boundary) gives the split. The top is cheaper for the delay, so its flow
SDC repairs to the gap: ``set_input_delay -min -25`` on the ingress ports,
and twice the cell derate on the partition's early arcs. Sign-off's modes
keep their budgets. In run 21 flat ``d4`` hold at FF went from -11.7 to
+11.3 ps. Its ``d2`` hold from the partitions' line outputs got worse
(-23.9 ps, 439 endpoints), because run 21's top ``d2`` tree came out late
at FF (``runs/snowbell/route-r21.rst``), so that half is not judged yet.

Partition
=========

Carrier run 7's hold at FF (+1.9 ps) came without a routed round, which
had stood at 534 router violations. Carrier run 8 repairs the routed
partition by threshold-voltage swaps instead and reads +5.0 ps
(``runs/carrier/route-r8.rst``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Hold item
     - Before
     - After
   * - Sign-off, FF, shift (``scan_en`` SE pins)
     - -1.2 ps (run 20)
     - met (run 20 with the new SDC)
   * - Flat against the top alone, ``scan_in[17]``
     - -12.8 against +6.3 ps
     - +6.31 against +6.29 ps
   * - Flat ``d4`` ingress, FF
     - -11.7 ps (run 20)
     - +11.3 ps (run 21)
   * - Flat ``d2`` partition outputs, FF
     - -1.1 ps (run 20)
     - -23.9 ps (run 21, late ``d2`` tree)
   * - Partition alone, FF
     - +1.9 ps (carrier run 7)
     - +5.0 ps (carrier run 8)

Release run (top run 22)
========================

Top run 22, the release run at bfc169a (``runs/release-1.0.rst``):

* Flat hold across the partition boundary at the ingress, -11.6 ps on 263
  endpoints in run 20, is met with the flow SDC's boundary margin; two
  ``scan_in`` paths into the partitions' first scan flop
  (``u_ingress/skid_beat[44]/SI``) read -9.8 and -5.4 ps flat at FF.
* A new class at the top: hold at FF -3.5 ps on 19 endpoints in func (21
  in shift), crossbar ``in_word`` registers on a free ``d2`` leaf (271.8 ps
  at FF) into ``g_entry`` word registers behind the entry's clock gate and
  its own three-buffer tree (349.5 ps). The path's hold buffer and inverter
  cover 75 of the 78 ps. The routed Vt ECO's hold pass read the same
  endpoints and left them (``vt eco: 3 cells made slower; 21 endpoints
  still miss hold``): Vt swaps alone cannot add the delay. Run 20 passed by
  0.9 ps on the same structure. It stays in ``signoff/pending``; the fix to
  try is a routed hold ECO with delay cells on these endpoints, or the
  entry gates driven directly like the link table's.

Run 25: the Vt ECO's lookups
============================

The release run's reading, "Vt swaps alone cannot add the delay", came
from a Vt ECO that never saw the crossbar's registers: it looked cells up
in the database by the timer's name, and the database keeps the brackets
of a hierarchical name escaped, so every register with an index was left
out, ``in_word`` included. Top run 24's seven misses at FF (-3.5 ps) went
in top run 25 (``runs/snowbell/route-r25.rst``) by swaps alone:

* source 2's ``in_word[5]`` and ``in_word[16]`` in RVT (+8.2 to +10.9 ps on
  their ``g_entry`` paths at FF; 1.7 ns of setup left at SS);
* ``scan_in[18]`` into ``u_count/slot_length[7][9]`` SI: its LVT input
  buffer in RVT, once the scan input's setup room was read without the
  guard that its port's ``-reference_pin`` carried (-44.2 ps guarded,
  421.7 ps at FF), then the leaf buffer of its gated clock and the one
  above in SLVT (+3.0 ps), since its other cells were RVT hold buffers.

Sign-off of run 25: hold at FF +2.1 ps, TT +13.0, SS +29.4, SIGNOFF PASS.
Flat: +1.6 ps at FF.
