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

==========================  =========================  ==========
Run                         all modules (bar 26 of 30)  control
                                                        (bar 14)
==========================  =========================  ==========
8c5a0a6                     24 of 30 (80%)              18 of 20
6a30a81 (CI, 23:23)         26 of 30 (86.7%)            18 of 20
==========================  =========================  ==========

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
* In the control draw, ``line_packer`` ``go`` and the ``rx_write_bearer``
  enable in ``apb_regs`` were not chased.
