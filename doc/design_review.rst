=============
Design review
=============

The architecture plan was reviewed before design work started, with only the
requirements and the plan to hand. Each finding below was shown with a concrete
case. The fix is now part of the specification (``plan.rst`` and
``interface.rst``). Bench runs are named by their ``+test=`` argument and the
Murphi models by their file in ``model/``. "Not yet covered" marks a finding
that no bench run or model checks yet, which for now is every physical finding,
since no flow run has checked them. Naming a run here does not say that it
passes.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A segmented SDU left on the segment port and its COUNT never reached
       the window. With one segmented SDU per TB per carrier, each hole held
       its bearer until t-Reordering, about 250 egress slots were lost per
       hole, and ingress stalled about 4% of the time.
     - serious
     - ``pdcp_sn`` reads the SN of a first segment and the partition sends a
       forwarded descriptor with no lines. The release steps over that COUNT
       without an egress line.
     - ``+test=workload`` (TBs that end in segments), ``+test=mixed``
       (first segments of UM and AM PDUs)
   * - R2
     - The dividers had no reset and no phase reference. From three of four
       start states the block's ``d4`` disagreed with the decoder's, and in a
       four-state simulation the counters stayed X and ``d2`` and ``d4``
       never toggled.
     - serious
     - Phase counters loaded by the new ``div_sync`` input, which reaches
       every divider after the same three registers.
     - ``+test=divider`` (``div_sync`` at each of the four phases, and a
       first pulse 300 cycles late) and the four-state simulation
       ``tb/fourstate.sh`` (dividers from X)
   * - R3
     - Two copies of one COUNT passed ``count_derive`` a cycle apart before
       the bit was set. Both were stored in one row, the first copy's chunks
       leaked, and the free list emptied with no hole to skip.
     - serious
     - Window test, duplicate test and bit set in one read-modify-write per
       cycle, with a bypass against the release's clear. The losing copy is
       freed at once.
     - ``+test=duplicates`` (copies on two to four carriers in the same
       and adjacent cycles, with the free-chunk check), ``+test=murphi``
       (a copy that meets the release of its COUNT) and ``model/window_pipeline.m``
   * - R4
     - Two 9,000-byte PDUs opened on two carriers took 128 chunks each,
       filled the buffer, and neither could finish.
     - serious
     - A PDU reserves all its chunks when its first line reaches the top and
       waits at its line port until it can.
     - ``+test=large`` (9,000-byte PDUs on carriers 0 and 3 at once) and
       ``model/window_messages.m``
   * - R5
     - The free-chunk skip rule dropped good PDUs when the legs were a slot
       apart or credits were held for 2 us. The push rule for COUNTs 32 past
       RX_DELIV dropped a whole leg when the carriers carried consecutive
       COUNT ranges.
     - serious
     - Only t-Reordering expiry skips a hole. Per-carrier quotas let the
       lagging leg progress. Out-of-window PDUs wait. The merge reach is
       stated as a limit.
     - ``+test=workload`` (legs a PDU apart, no loss), ``+test=large``
       (credits withheld for 2 us, no discard) and ``+test=skew`` (skew
       beyond the reach, late PDUs counted as discarded)
   * - R6
     - A PDCP control PDU was given a COUNT from its first bytes, moved
       RX_DELIV about 1,300 ahead and discarded a millisecond of a carrier.
     - serious
     - ``pdcp_sn`` tests D/C first, and control PDUs go to the segment port.
     - ``+test=mixed`` (PDCP control PDUs among a bearer's PDUs)
   * - R7
     - Twelve macros with one pin edge each needed seven 8 um channels, a
       223 um row in a 213 um top region.
     - serious
     - Bank halves and regfile pairs face one shared 7.5 um channel, six
       channels in a 212 um row, and the top region is sized from the row.
     - top run 8 on the frozen outline: 12 macros placed, six pin channels
       of 7.5 um, floorplan check passed (``runs/snowbell/cts-r8.rst``)
   * - R8
     - Three trunks split at the clock port left 530 ps unshared on every
       crossing, about 110 ps of skew against 100 ps.
     - serious
     - Only ``core`` is distributed, and each level makes ``d2`` and ``d4``
       at its own root, so about 250 ps is unshared.
     - ``scripts/clock_report.tcl`` on carrier run 4: crossings at most
       84.2 ps. The flat report has not run on a routed top yet.
   * - R9
     - With feeds 90 um apart, the top's 2.0% IR share failed (SRAMs about
       3.2%, region about 4.6%).
     - serious
     - Bumps at most 45 um apart per rail, several feed points per bump,
       wide M8 and M9 straps, and a split of 0.5% in the partition and 2.5%
       above it.
     - sign-off ir on carrier run 4: 0.39% (VDD), 0.34% (VSS). The top's
       sign-off ir has not run on the frozen outline yet.
   * - R10
     - Gated registers kept stale state through a synchronous reset. With
       SE held at 1 by case analysis, the timer passed no clock through the
       ICGs and shift paths went untimed.
     - minor
     - The clock-gate wrapper ORs the domain's reset into the enable. No SDC
       holds ``scan_en`` or ``test_mode`` at 1 by case analysis.
     - ``+test=reset_traffic`` and ``+test=reset_min`` (an access in the
       first cycle after each reset). Shift-mode timing in the sign-off run
       of carrier run 4: setup met, hold -16.8 ps at FF (listed in
       ``signoff/pending``).
   * - R11
     - After ``rst_n`` alone the egress credit counter reset to its full
       value while the engine still held lines, and egress overran it.
     - minor
     - The engine's receive side shares ``rst_n``, the counter resets to 0,
       and the engine returns its depth after reset.
     - ``+test=reset_traffic`` (``rst_n`` once egress is busy, then
       exactly the engine's 16 credits used)
   * - R12
     - ``presetn`` one cycle after a request left a write that the master
       saw aborted but that had taken effect.
     - minor
     - The specification states that such a write may or may not take
       effect, and that it never writes anything else.
     - ``+test=apb_reset`` (``presetn`` in each cycle of a write)
   * - R13
     - Every PDU's first line was in bank 0, so 16-byte PDUs on four
       carriers held egress to half a line per cycle.
     - minor
     - Line *i* of chunk *c* is in bank (*c* + *i*) mod 4.
     - ``+test=mixed`` (16-byte PDUs on four carriers at full rate). The
       run prints its stall count but does not check it.
   * - R14
     - The kit's SRAM model ORs a write into the old word, so reads were
       corrupt once chunks recycled.
     - minor
     - Own simulation models of both macros with plain writes.
     - every run with more than 1,024 line writes, for example
       ``+test=workload``
   * - R15
     - The trunk estimate left 7 ps of insertion margin, not 65 ps.
     - minor
     - Trunk 280 ps and partition tree 220 ps with the late derate, 525 ps
       against 595 ps. The trunk is estimated from the kit before the
       outline is frozen.
     - not met: about 653 ps at the partition flops on ``core`` (trunk 246
       to 257 ps in top run 8, partition tree 403 ps in carrier run 4),
       listed in ``signoff/pending``
   * - R16
     - With RLC UM headers the 1,500-byte workload needs exactly 100% of
       egress.
     - minor
     - The throughput run uses UM headers, and egress moves a line every
       ``d2`` cycle with credits above the round trip.
     - ``+test=workload`` (``ingress_stall_beats``, which sign-off holds
       to 0)
   * - R17
     - The CE budget left out the ``d4`` to ``core`` hop, 16 of 18 cycles,
       or 20 with a registered skid buffer.
     - minor
     - Budget of 16 stated, and the skid buffer is out of the forward path
       while empty.
     - ``+test=ce_latency`` (``ce_latency_cycles``, which sign-off holds
       to 18 at most)
   * - R18
     - With carrier 3 against the east edge, the 83 APB ports had 6 um of
       edge.
     - minor
     - A 5 um top column on the east edge, and 4 um strips that carry the
       APB nets to the centre.
     - floorplan check of pin sides in top run 8 (83 east, 788 south,
       191 north). Global route overflow in the strips: top run 9.

Second review of the plan
=========================

A second reading of the plan found six more cases. Each held for the plan and
is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Item
     - Case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Egress could read a line before the write FIFO had stored it. A
       one-line PDU next in its bearer passed the window in eight ``core``
       cycles while its line waited behind three other writers to bank 0,
       and the read, which wins the bank, returned an old PDU's data.
     - serious
     - A descriptor goes to ``count_derive`` only after its last line is in
       its bank.
     - ``+test=review`` (a one-line PDU next in its bearer while three
       carriers write the same bank)
   * - S2
     - A PDU 32 past RX_DELIV waited at the head of its carrier's queue,
       and the HARQ retransmission of the 32 COUNTs below it queued behind
       it. The window could not move until t-Reordering skipped 32 good
       PDUs.
     - serious
     - Out-of-window descriptors wait in a store beside the queue (four
       slots per carrier), are rechecked when RX_DELIV moves, and later
       descriptors pass them.
     - ``+test=review`` (a parked PDU and the 32 COUNTs below it on one
       carrier) and ``+test=murphi`` (every slot of two carriers parked)
   * - S3
     - With 32 or more COUNTs lost below a waiting PDU, either the timer
       never started or expiry moved RX_DELIV past the waiting PDU, which
       was then discarded.
     - serious
     - A parked PDU counts as received. Expiry never moves RX_DELIV past
       the lowest COUNT parked for the bearer, which is stored before the
       skip goes on.
     - ``+test=review`` (gaps of 31, 32 and 40) and ``+test=murphi``
       (a COUNT parked during the walk)
   * - S4
     - With quotas of 48, one carrier could own at most 112 chunks, so a
       legal 9,000-byte PDU (141 chunks) could never reserve and hung its
       carrier.
     - serious
     - Quota of 38 per carrier and 104 shared, 142 per carrier. Freed
       shared chunks go to the oldest waiting reservation, and a PDU of
       more than 142 chunks is discarded and counted.
     - ``+test=large`` (PDUs of 9,000 and 9,088 bytes at once, and oversize
       PDUs of 9,089 and 12,000 bytes)
   * - S5
     - Credits returned while Snowbell's counter was still held in reset
       were lost for good, leaving egress short of credits.
     - serious
     - Every credit source waits 16 ``d2`` cycles after its own reset
       release, longer than any release difference between two
       synchronizers.
     - ``+test=review`` (the engine leaves reset first and returns credits
       at the earliest cycle allowed) and ``+test=reset_traffic``
   * - S6
     - Sign-off's shift SDC held ``test_mode`` and ``scan_en`` at 1, so no
       register behind a clock gate had a clock in shift and its hold was
       never checked.
     - serious
     - Neither signal is held at 1 by case analysis in any SDC. The shift SDC
       makes ``d2`` and ``d4`` divide-by-1 clocks at 10 ns, and a register
       without a clock fails the run.
     - ``signoff run --early`` of each level in CI, whose ``constrained``
       check fails on an unclocked register in either mode (passed on the
       carrier's placed database); hold after routing is not yet run

Bench status
============

On the RTL of commit b033d8c, sign-off's bench check passed all 12 runs
named above. The earlier failure of ``+test=apb_reset`` (``apb_pready`` seen
high during ``presetn``) was a race in the bench, which sampled ``apb_pready``
on the same edge on which it lowered ``presetn``.

Review of the area changes
==========================

The top was cut to its cell budget with four changes: a write FIFO of four
lines per line source (it was eight), a release queue of two entries in
``egress``, four shared descriptor slots per carrier in ``count_derive`` with
the candidate registered a cycle ahead, and one t-Reordering comparator that
visits a bearer per ``core`` cycle. They were reviewed against the
requirements and the specification, and the cases were run on the RTL of
commit d2c6646 with throwaway stimulus that is not part of the testbench.

The line credit loop was read from the RTL. A line launched at ``d2`` edge 0
is in the top's edge register at edge 1 and in its write FIFO at edge 2. If
it is written to its bank at once, the FIFO pops at edge 3, the credit pulse
is registered by the partition at edge 4 and counted at edge 5, and the next
line can leave at edge 6. The relay of carriers 0 and 3 adds a register each
way, which makes 8 cycles. The first line of a PDU waits two more cycles at
the FIFO head for its reservation. Four credits over 8 cycles give half a
line per ``d2`` cycle, twice what a partition produces at full rate, and
the FIFO and credits ride out a blocked head for about 28 ``d2`` cycles
before the partition's line FIFO raises its hold.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Carrier 0 sends 16-byte PDUs (RLC UM) of its own bearer at full rate,
       and carriers 1 to 3 send 1,500-byte PDUs of their own bearers at full
       rate, about 96% of egress. When egress sends a run of one-line PDUs
       it frees a chunk in every ``d2`` cycle, up to 45 cycles in a row, and
       ``chunk_alloc`` makes no chain pop while a free is taken. The
       1,500-byte writers then run out of open chunks, their FIFO heads wait
       longer than four entries cover, and carriers 1 to 3 lost 3 to 16
       ingress beats in each of three seeds. The same runs with eight
       entries lost none.
     - serious
     - The write FIFO is eight lines again (commit b033d8c).
     - ``+test=small_behind_busy`` and the last phase of ``+test=review``
       (carriers 1 to 3 must lose no beat)
   * - A2
     - In the traffic of A1 no bearer is split, yet carrier 0's bearer
       parks. While egress reads three 1,500-byte PDUs (282 ``d2`` cycles),
       carrier 0 delivers about 59 one-line PDUs, so its window of 32 fills,
       36 to 66 descriptors park, all four slots of carrier 0 are taken and
       its line port stops. Carrier 0 lost 379 to 500 of about 2,400 beats
       (328 to 491 with eight FIFO entries). No PDU was lost. The
       specification states that nothing parks within the merge reach.
     - minor
     - The RTL is kept. The stall is stated as a limit of the block, with a
       bound on carrier 0's lost beats (``plan.rst``, Limits of the block).
     - ``+test=small_behind_busy`` and the last phase of ``+test=review``
       (every PDU once and in order, carrier 0 within the bound)
   * - A3
     - RX_REORD is loaded with RX_NEXT when the start scan reaches the
       bearer, up to 15 cycles after the timer should start, so it takes in
       later arrivals. With RX_DELIV = *n*, ``T_REORDERING`` = 4 and COUNTs
       *n* + 1 and *n* + 5 a few cycles apart, the timer started with
       RX_REORD = *n* + 6 in 5 of 8 scan phases. The first expiry then
       stepped RX_DELIV to *n* + 6, and COUNT *n* + 3, sent 1,250 cycles after
       the first arrival, was discarded. TS 38.323 section 5.2.2.2 restarts
       the timer at *n* + 2 with RX_REORD = *n* + 6 and delivers it, as the
       RTL did in the other 3 phases.
     - minor
     - The start is flagged per bearer at its event and RX_REORD is loaded
       from RX_NEXT, which cannot move before the load, because a raise of
       RX_NEXT on a flagged or stopping bearer starts the timer at once from
       the RX_NEXT before the raise. It costs 16 flag flops and no
       comparator per bearer.
     - throwaway smoke runs of the release units with this case and a
       restart at the step that reaches RX_REORD, in every scan phase. No
       bench case yet.

The other parts of the changes hold:

* For 1,500-byte PDUs on four carriers a write FIFO of four is enough. The
  ``+test=workload`` run had no ingress stall and no FIFO held more than two
  lines, because a 1,500-byte PDU frees its chunks only once.
* The release queue of two keeps egress busy, because ``egress`` takes the
  next descriptor in the cycle of a PDU's last line and ``rel_ready``
  depends only on the fill, while the release can push two descriptors per
  ``d2`` cycle. A filled hole released 124 stored one-line PDUs of four
  bearers, and egress sent them in 124 consecutive ``d2`` cycles.
* Four slots keep up with small PDUs. A carrier hands on at most one
  descriptor per two ``d2`` cycles and a slot is held for about 7 to 10
  ``core`` cycles, so three slots are the most that traffic needs. The
  16-byte part of ``+test=mixed`` had no stall beat and never used more than
  two slots of a carrier.
* An expiry seen up to 16 cycles late only holds a hole open longer, by far
  less than one tick of 256 cycles, and TS 38.323 section 5.2.2.2 gives
  every later step the same outcome.

Finding A2 was settled by the specification rather than the RTL. Avoiding
the stall needs an RTL change (a deeper window, for example), and the RTL is
frozen, so a change would mean rebuilding both levels. The bench case runs
the traffic of A1 twice, first with the three 1,500-byte carriers starting
together and then up to a PDU apart. Over seeds 1 to 30 of
``+test=small_behind_busy``, carrier 0 stalled for 718 to 735 beats in the
first round (28.6 to 31.9% of the beats it took, 11.9 to 12.2 Gb/s, at most 41
to 44 ``d4`` cycles in a row) and for 8.5 to 29.6% in the second (at most 39
cycles in a row). The review's own runs (379 to 500 of about 2,400 beats) fall
in the second range, so starting the long PDUs together is the harder case.
Carriers 1 to 3 never stalled, no PDU was lost, and every PDU left in order.
Sign-off's run of ``+test=review`` (seed 11, ``--only lock,design,bench``,
folder ``build/signoff/bench-check``) printed 732 stall beats of 2,325 (31.5%,
at most 43 in a row) in the first round and 236 of 2,347 in the second.

Two figures come from a throwaway copy of the bench, which is not part of the
testbench. A probe on ``count_derive`` counted 60 or 61 descriptors of
carrier 0 parked in the first round and 18 to 92 in the second (seeds 1 to
10). With PDUs of 29 to 32 bytes on carrier 0 (two lines each, about 99% of
egress) nothing parked and nothing stalled, with the long PDUs started
together or apart (seed 1).

On seed 1 the case fails when its bound is tightened to 25% (carrier 0
stalled 723 beats, 29.4% of the 2,456 it took) and on a copy of the RTL in which the
window discards a far descriptor instead of parking it (835 PDUs of bearer 0
never came out). Neither change was kept.
