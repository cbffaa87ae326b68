===================
Mutation check runs
===================

``signoff run signoff/snowbell.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and runs the twelve bench runs on
each.

First runs
==========

The first two runs stopped at their baseline, before any mutant, because the
RTL as the tool reads and writes it through Yosys failed the bench::

  with no mutant on, run test=workload,seed=1 of snowbell_tb does not pass on
  the RTL as Yosys reads it: BENCH FAIL, after: ERROR 19353.7 ns: CE on
  carrier 0 type 4 data 0000003b slot 38688, expected type 4 data 8459093b

The same RTL passes under Verilator directly, and also after our own Yosys
pass through ``techmap``. Writing the design at the level of Yosys's word
cells gave a shift whose amount was narrowed to five bits, so the mask for
byte lane 3 of a 4-octet CE was lost. ``ce_extract`` now selects the lane
with a case statement (commit 99a93d9). The second baseline then stopped on
a new bench check of ``UNKNOWN_COUNT`` for a cut-off subheader, which the
specification settled in favour of the RTL's count (commit 8c5a0a6).

Results
=======

==========================  ==========================  ==========
Run                         all modules (bar 26 of 30)  control
                                                        (bar 14)
==========================  ==========================  ==========
8c5a0a6                     24 of 30 (80%)              18 of 20
6a30a81 (CI, 23:23)         26 of 30 (86.7%)            18 of 20
==========================  ==========================  ==========

The directed tests added for the second row: ``+test=large`` withholds
egress credits while carrier 0 holds a 142-chunk PDU and checks that a
45-chunk PDU of carrier 2 waits for its quota (STATUS must show 114 to 118
free chunks; the mutant that raised the quota to 54 showed 69), and
``+test=duplicates`` sends COUNTs around two lost ones on bearer 0 from two
carriers and reads RX_DELIV after each round.

Survivors
=========

The tool could not try the survivors for equivalence, because its prover
cannot model the design's memories. Our reading of each:

* ``lcid_table`` ``cfg_rdata`` constant, bit 13: the constant is the zero
  that a partition drives on ``cfg_rdata`` when it answers no read, which
  ``apb_regs`` never samples. Only a bench of the partition alone could see
  it.
* ``carrier_gearbox`` ``cur_mask`` bit 0 stuck at 1 when a word is taken:
  the bit is already 1 in every state where the mutant acts.
* ``payload_bank`` ``write_q`` reset value: ``write_q`` is read only while
  the bank's enable is high, and both leave reset together.
* ``count_derive`` in-flight recheck term: a parked COUNT is rechecked about
  60 cycles before a skip walk can reach it, and the flight takes a few
  cycles. This is reasoning, not a proof.
* In the control draw, ``line_packer`` ``go`` (mutant 93) and the load
  enable of ``rx_write_bearer`` in ``apb_regs`` (mutant 106) change nothing
  at the top's ports under legal inputs (see Control survivors of the top's
  draw).

Control survivors of the top's draw
===================================

We ran the top's draw on the bench before and after the small-PDU case was
added (``+test=small_behind_busy``, also the last phase of ``+test=review``).
The RTL did not change, so the draw is the same in both runs:

.. code-block:: text

   signoff run signoff/snowbell.toml --only mutants -j 4 --out build/signoff/bench-mutants-before
   signoff run signoff/snowbell.toml --only mutants -j 4 --out build/signoff/bench-mutants

======================================  ======================  ============
Run                                     all (bar 26 of 30)      control
                                                                (bar 14)
======================================  ======================  ============
``bench-mutants-before``, 162 s         26 of 30 (86.7%)        18 of 20
``bench-mutants``, 175 s                26 of 30 (86.7%)        18 of 20
======================================  ======================  ============

Both runs end in the same summary lines::

  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

and the same survivors: 1, 5, 7 and 9 in the full draw (listed above) and two
in control logic::

  survivor 93 (control): rtl/line_packer.v:137: u_carrier3.u_line.go stuck at 0
    as the condition of 'end else if (go) begin', in the logic of
    u_carrier3.u_line.first_pending
  survivor 106 (control): rtl/apb_regs.v:300: 'core_state == CORE_DECODE'
    inverted as the condition of 'if (core_state == CORE_DECODE) begin', in
    the logic of u_regs.rx_write_bearer

We made both by hand in a copy of the RTL outside the repository (93 in
``u_carrier3`` alone, through a renamed copy of ``carrier`` and
``line_packer``). All twelve bench runs passed on each copy, as in the tool's
runs, and neither can be seen at a port of ``snowbell``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Mutant
     - What it changes
     - Why the top cannot see it
     - Partition bench
   * - 93
     - ``first_pending`` of carrier 3's packer stays 0 after reset. A PDU's
       first line then has ``line_first`` set only when it leaves in the
       cycle the PDU starts (PDUs of one or two bytes).
     - ``first_pending`` feeds nothing but ``line_first``. Carrier 3's
       ``line_first`` only reaches the relay register in ``u_carrier2``,
       whose output is left open, and the crossbar never reads it.
     - ``tb/carrier_tb.sv`` (``+test=lines``, seeds 1 and 2) fails on the
       copy: ``line 0 of 1 of SN 1053 has line_first 0``. It counts in the
       partition's own draw, not in the top's, whose benches must have
       ``snowbell`` as their top.
   * - 106
     - ``rx_write_bearer`` loads in every ``core`` cycle except in
       ``CORE_DECODE``, in place of only there.
     - It is read only while ``rx_write_valid`` is high, in ``CORE_RX``, where
       the copy loads the same ``addr`` in every cycle. In the first
       ``CORE_RX`` cycle it holds the address that ``addr`` had in the last
       ``CORE_IDLE`` cycle, which is the new one unless that cycle was the
       first of ``CORE_IDLE``. A new request waits for the APB side to see
       the core out of reset and the last acknowledge fall, both through
       two-flop synchronizers on ``pclk``, so ``addr`` has already loaded the
       new address for about ten ``core`` cycles.
     - None, since ``apb_regs`` is in the top.

Mutant 106 shows only outside the specification. In a throwaway run with
``rst_n`` low for 3 ``core`` cycles (the minimum is 64), released just after
an ``RX_DELIV[7]`` write started, the copy wrote ``RX_DELIV[2]``, the bearer
of the access before, at 3 of 24 release offsets. The real RTL wrote
``RX_DELIV[7]``. A bench case there could assert nothing, because the
specification gives no outcome for a reset that short, so we add none. Both
mutants stay survivors of the top's draw, which still meets its bars.

Partition draw
==============

``signoff run signoff/carrier.toml --only mutants`` draws its own 30 mutants
over the partition's modules and 20 more in their control logic. They run in
the top-level bench with the mutant in all four carrier instances. The
partition's first sign-off run (carrier run 4) caught 20 of the 30 and 18 of
the 20. We made every survivor by hand in a copy of the RTL, worked out what
it changes at the ports, and added cases until the bench failed on the copy
and still passed on the real RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Mutant
     - What it changes
     - Why no run saw it
     - Caught now by
   * - 1
     - ``line_first`` is inverted on every line (``line_packer``).
     - The top reads neither ``line_first`` nor ``line_bytes``, so no port
       or register of ``snowbell`` changes.
     - Still survives (see below).
   * - 2
     - A 16-bit L field of 1 whose two bytes share a word is taken as
       longer, so the parser runs past the one-byte body.
     - No run sent a 16-bit L field holding 1. The random eLCID and skipped
       subPDUs of ``+test=mixed`` never drew one.
     - ``+test=mixed`` now sends every skipped code, both eLCIDs and a
       one-byte SDU with L from 0 to 3 in both L forms, each starting on
       both bytes of a word and followed by a CE and a PDU.
   * - 5
     - Bit 2 of ``relay_out_line_bytes`` is stuck at 1 (``line_relay``).
     - As for mutant 1.
     - Still survives.
   * - 15
     - LCID 53 to 55 on byte 1 of a word are taken as fixed-size codes
       with no body, so the rest of the TB is lost.
     - ``+test=mixed`` sent these codes four times, all on byte 0.
     - ``+test=mixed``, as for mutant 2.
   * - 16
     - Bit 16 of ``LCH_SDUS`` of LCID 13 reads inverted.
     - The bench never configured or read LCIDs 8 and 10 to 15.
     - ``+test=mixed`` gives every unused entry of every carrier its own
       traffic and reads all 18 entries back.
   * - 19
     - A 16-bit L field of 1 split across two words leaves the body open
       after its byte.
     - As for mutant 2.
     - ``+test=mixed``, as for mutant 2.
   * - 24
     - The counters of LCID 15 take every other LCID's update and miss
       their own (clock gate enable inverted).
     - As for mutant 16.
     - ``+test=mixed``, as for mutant 16.
   * - 25
     - Bit 12 of ``CE_COUNT`` is stuck at 0.
     - No run sent more than a few hundred CEs to one carrier.
     - ``+test=ce_latency`` packs CEs until every carrier's ``CE_COUNT`` is
       past 4,096.
   * - 28
     - Bit 0 of ``line_bytes`` is stuck at 1 on the last line of a PDU
       that did not end in the cycle it started.
     - As for mutant 1.
     - Still survives.
   * - 29
     - A PDCP data PDU of exactly two bytes takes the wrong port (the
       segment port with a 12-bit SN, the line port with an 18-bit SN).
     - The shortest data PDU that any run sent was four bytes.
     - ``+test=mixed`` sends PDUs of exactly the PDCP header and one byte
       shorter, with 12- and 18-bit SNs.

The two control survivors are caught too. The count clock gate of LCID 8
stuck on (103) shows in the read-back of every entry, and ``line_packer``'s
``start`` inverted at ``length_held`` (110) shows with the two-byte PDUs,
which start and end in one core cycle.

Mutants 1, 5 and 28 change only ``line_first`` and ``line_bytes`` of the
line port and the relay, which the top leaves open (doc/interface.rst, Line
port). They are equivalent for the top but not for the partition, and the
top-level bench must not reach inside the design. ``tb/carrier_tb.sv`` is a
bench of the partition alone, written for them. It plays the top on the line
and configuration ports and the farther partition on the relay, checks every
line against the reference model and the line port rules, and checks that
the relay registers each bus once. It fails on hand-made copies of all three
mutants and passes on the real RTL in about 0.4 s. It is listed as an extra
bench of ``signoff/carrier.toml`` (``+test=lines`` with seeds 1 and 2). A
trial configuration with it caught all 30 and 20 of 20, and the tool notes
that a release counts the top-level bench alone (27 of 30).

===============================  =======================  ==============
Run                              all (bar 26 of 30)       control
                                                          (bar 14)
===============================  =======================  ==============
Carrier run 4                    20 of 30 (66.7%)         18 of 20
New cases                        27 of 30 (90%)           20 of 20
Partition bench added (trial)    30 of 30 (100%)          20 of 20
===============================  =======================  ==============

The second row is the run in ``build/signoff/h9-carrier-mutants``::

  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The top's own draw with the same bench still catches 26 of 30 (86.7%) and
18 of 20, with the survivors listed above. Line and branch coverage stay at
100% at both levels. ``+test=mixed`` now simulates 89 us in about 6 s and
``+test=ce_latency`` 26 us in about 2 s. The netlist runs of the longer tests
were not repeated.

Top run 25's sign-off (RTL of d6f3575) draws the same survivors: 1, 5, 7
and 9 in the full draw and 93 in control, and the ``apb_regs`` control
survivor listed above as 106 at line 300, now numbered 107 at
``rtl/apb_regs.v:319`` (the same condition, moved by the APB side's repair
of 5b51785). 26 of 30 and 18 of 20, as before. The hand-made copies above
were made on the RTL before that repair and were not made again.
