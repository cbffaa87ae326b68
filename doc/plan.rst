==========================
Snowbell-MAC specification
==========================

Snowbell-MAC is the downlink MAC demultiplexer and split-bearer merge of a 5G
modem. It takes decoded transport blocks (TBs) from the LDPC decoder of four
carriers, splits them into MAC subPDUs, pulls out the MAC control elements
(CEs), strips the RLC header and reads the PDCP sequence number (SN). Complete
PDCP PDUs are written into a shared line buffer and released per bearer in
COUNT order to the PDCP cipher engine. Carriers 0 and 1 form the master cell
group and carriers 2 and 3 the secondary cell group. Each group feeds one side
of the block, so the two legs of a split bearer meet in the middle, where the
buffer and the reorder window sit.

The block is built in ASAP7 at 983.04 MHz. The ports, their timing and the
register map are specified in ``interface.rst``. The findings of the design
review and what covers them are in ``design_review.rst``.

Levels and units
================

The block has two levels. ``carrier`` is the hardened partition, placed four
times as ``u_carrier0`` to ``u_carrier3``. ``snowbell`` is the top. It holds
the four partitions, the twelve SRAMs and the shared logic. The level names are
also the module names in ``rtl/`` and the configuration names in
``signoff/``.

Partition ``carrier``
---------------------

===================  ===========  ============================================
Unit                 Clock        Job
===================  ===========  ============================================
``carrier_clocks``   core         phase counter, root ICGs, reset
                                  synchronizers
``carrier_ingress``  d4           ingress register, skid buffer, ``in_ready``
``carrier_gearbox``  d4 to core   one 64-bit beat into four 16-bit words with
                                  byte enables, HARQ retransmission drop
``mac_parser``       core         MAC subheaders at two bytes per cycle, LCID
                                  routing, padding
``ce_extract``       core to d2   CEs stamped with the TB's slot
``lcid_table``       core         per logical channel mapping and counters
``rlc_strip``        core         RLC header removal, segments and RLC
                                  control PDUs to the segment port
``pdcp_sn``          core         D/C test, PDCP SN of complete SDUs and of
                                  first segments
``line_packer``      core to d2   PDUs into 128-bit lines with a descriptor
``segment_packer``   core to d2   segment-port PDUs into 32-bit beats
``line_relay``       d2 and core  one register stage for the farther
                                  partition's line and configuration buses
===================  ===========  ============================================

The parser must take exactly two bytes in every core cycle, because 64 bits
per d4 cycle is 16 bits per core cycle and any bubble becomes an ingress
stall. Headers of one to four bytes can start on either byte of a word.

The ``core`` pipeline, gearbox included, moves as one. A single registered
hold stops every stage when one of the three output FIFOs may lack room, and
while the line packer pads a PDU that its TB cut short. The line and segment
FIFOs hold four entries. The CE FIFO holds eight and takes two CEs in one
cycle, because a one-byte CE and a DRX command can end in the same word, and
it raises hold at five used. The gearbox keeps a second beat, so a short hold
costs no ``d4`` slot. A longer one fills the ingress skid buffer and drops
``in_ready``.

The sizing parameter is ``LOGICAL_CHANNELS``, the number of entries of
``lcid_table``. The RTL default is 18, which trial synthesis put nearest the
23,000-cell partition (23,097 logic cells at 18, 22,289 at 16, 32,117 at 32),
and any value from 16 to 32 is supported. Each entry
holds the mapping of one LCID and its three receive counters.

Top ``snowbell``
----------------

=================== ============ =============================================
Unit                Clock        Job
=================== ============ =============================================
``top_clocks``      core         ``div_sync`` pipeline, the top's phase
                                 bit, ``core`` and ``d2`` roots, reset
                                 synchronizers
``write_crossbar``  d2           four line sources into four banks, a write
                                 FIFO per source, reads win every conflict
``chunk_alloc``     d2           256 chunks of four lines, reservations and
                                 quotas, link table with the free list in it
``payload_bank``    d2           four banks, each two ``fakeram_256x64`` side
                                 by side (256 lines of 128 bits)
``count_derive``    core         four descriptor slots per carrier, RCVD_COUNT
                                 from SN and RX_DELIV, out-of-window store
``reorder_window``  core         window and duplicate test, 16 bearers with
                                 a 32-bit valid bitmap each in flops,
                                 descriptors in four ``fakeregfile_128x64``
``window_release``  core         in-order release, t-Reordering, forwarded
                                 COUNTs, a four-descriptor egress queue
``egress``          d2           descriptor queue, line reader, credit
                                 counter, chunk free
``apb_regs``        pclk, core   APB slave, handshake into the core-domain
                                 registers, partition configuration ports
=================== ============ =============================================

Data flow
=========

As an example we follow one 1,500-byte PDCP PDU of a bearer carried in RLC UM
on carrier 1. It arrives inside a TB as a MAC subPDU of 1,504 bytes (a
three-byte MAC subheader with a 16-bit L field and a one-byte RLC header).
The ingress register takes 188 beats, one per d4 cycle. The gearbox hands the
parser two bytes per core cycle. The parser reads the subheader and looks up
LCID in ``lcid_table``, which gives the bearer, RLC mode UM and the SN
lengths. ``rlc_strip`` finds SI = 00, drops the RLC header and passes the SDU
to ``pdcp_sn``, which sees a data PDU (D/C = 1) and reads its SN. The packer
builds 94 lines (the last holds 12 bytes) and sends them on its line port,
each with the length, bearer and SN.

When the first line reaches the head of carrier 1's write FIFO, ``chunk_alloc``
reserves ceil(94 / 4) = 24 chunks for the PDU, and the lines pass from the FIFO
into the banks. Once the last line is written, the descriptor goes to
``count_derive``, which forms the COUNT, and ``reorder_window`` tests the
window and sets the bit. ``window_release`` finds the bit at RX_DELIV, hands
the descriptor to ``egress``, and advances RX_DELIV. Egress reads the 94 lines,
sends each one against a credit, and frees the 24 chunks.

A subPDU that is not a complete PDCP data PDU leaves on the segment port:
RLC segments, RLC AM control PDUs and PDCP control PDUs, each whole with its
RLC header. A first segment (SI = 01) of a PDCP data PDU also makes a
forwarded descriptor. It carries the SN and no lines, and the release steps
over its COUNT without an egress beat, so a segmented SDU never leaves a hole
in the window.

Clocking
========

===========  ==================  ============  ============================
Clock        Source              Period (ns)   Used for
===========  ==================  ============  ============================
``core``     port ``clk_core``   1.01725       gearbox, parser, COUNT,
                                               window, release
``d2``       local dividers      2.0345        line port, relays, banks,
                                               egress, CE and segment ports
``d4``       local dividers      4.069         ingress
``pclk``     port ``pclk``       10.0          APB slave
===========  ==================  ============  ============================

Only ``core`` is distributed. Each partition makes ``d2`` and ``d4`` with two
kit ICG cells at its own clock root, enabled by a two-bit phase counter on
``core``. The top does the same for its own registers, with a ``d2`` ICG only,
because no register of the top runs on ``d4``. The clocks of one level
therefore share every buffer up to the root cells, and the timer removes that
common path. The ``core`` branch starts with a clock buffer sized like the ICG
(``BUFx2_ASAP7_75t_R`` beside ``ICGx2_ASAP7_75t_R``), so the roots start
together. It must not be an ICG with its enable tied high, since the timer
passes no clock edge through an ICG whose enable is constant. The top's SDC
times the ingress ports against a virtual ``d4``, since they pass straight
through the top to the partitions.

Because an ICG passes one high phase of ``core``, ``d2`` and ``d4`` are high
for half a ``core`` period. Only their rising edges clock anything. They are
generated clocks of ``core`` at the ICG outputs with ``-edges {1 2 5}`` and
``-edges {1 2 9}``.

``core``, ``d2`` and ``d4`` are timed together, with no clock groups, false
paths or multicycle paths among them. Every crossing among them is a
register-to-register path that closes in one ``core`` period. A register that
takes data from a slower clock samples it on the ``core`` edge that coincides
with the slower clock's rising edge, and a core register that hands data to
``d2`` holds it for that ``d2`` period. ``top_clocks`` exports the strobe
``d2_edge_next`` (high in the ``core`` cycle that ends at a ``d2`` rising
edge) for this.

Phase alignment
---------------

The phase counters are loaded by ``div_sync``, a ``core`` input from the
chip's clock controller that also reaches the decoder's and the cipher
engine's dividers. A pulse is one ``core`` cycle long and is sampled at a
``core`` edge that is a rising edge of the neighbours' ``d4``. The pulse
passes the same number of registers on the way to every divider:

=================  ===========================  =====================
Divider            Registers                    Delay (core cycles)
=================  ===========================  =====================
each partition     2 in ``top_clocks``, 1 in    3
                   the partition
top                3 in ``top_clocks``          3
=================  ===========================  =====================

Every divider therefore loads its counter at the third ``core`` edge after the
port samples the pulse, with the value that makes ``d4`` rise at the fourth
edge and every fourth edge after, which are the neighbours' ``d4`` edges.
``d2`` rises at every second edge, including every ``d4`` edge. The first
pulse corrects any start state of the counters, including X in a four-state
simulation. The clock controller may pulse ``div_sync`` again at any ``d4``
edge, and a consistent pulse changes nothing.

The phase counters and the ``div_sync`` registers have no reset, so a pulse
during ``rst_n`` still aligns the dividers.

Test mode and pclk
------------------

The divider ICGs take ``test_mode`` on SE. With ``test_mode`` at 1 every
domain runs directly on ``clk_core``, which is how scan shift bypasses the
dividers. Every other clock gate takes ``scan_en`` on SE and has its domain's
synchronized reset ORed into the enable, so a gated register sees every reset
cycle.

``pclk`` is asynchronous to the other three. ``apb_regs`` moves each access
into the ``core`` domain with a four-phase request and acknowledge handshake
through ``sync_bit`` (two stages each way). Address and write data are held
stable under the request. These crossings are bounded with ``set_max_delay``
of 1.0 ns and ``-ignore_clock_latency`` and have no hold check.

Resets
======

``rst_n`` resets the ``core``, ``d2`` and ``d4`` domains, and ``presetn``
resets the ``pclk`` domain. Both are asserted asynchronously and released
through ``reset_sync`` (two stages) in each domain at each level, so every
partition receives the raw ``rst_n``. Every other register has a synchronous
reset, since no ASAP7 scan flop has an asynchronous one. The clocks must keep
running through a reset.

What each reset does
--------------------

``rst_n`` alone clears all logic of the ``core``, ``d2`` and ``d4`` domains at
both levels: the ingress, parser and packer state, the HARQ table, the write
FIFOs, the free list (all 256 chunks free), the window, the out-of-window
stores, the egress credit counter and every counter. It also returns every
configuration register to its reset value (``interface.rst``, register map).
The ``pclk`` domain is not reset. An APB access during ``rst_n`` ends with
``apb_pslverr`` and ``apb_prdata`` 0, and an access that ``rst_n`` cuts off
never takes effect. The cases at the edges of the reset are given in
``interface.rst`` (Where requests meet). Every valid and ready output,
``cfg_ack`` and the relay outputs included, is held low while its domain is in
reset, so no port accepts or presents a transfer while the logic behind it is
in reset.

``presetn`` alone resets the APB slave. A transfer in flight is abandoned
(``apb_pready`` stays low while the domain is in reset) and the master must
start it again. The configuration and all traffic are untouched. A write cut
off by ``presetn`` may or may not take effect. If it does, it writes exactly
the address and data of that transfer, and nothing else changes. The APB
side's copy of the core reset is cleared with the rest of the domain, so it
tells the core's state only once it has sampled the core reset through both
of its stages, two ``pclk`` edges after the domain leaves reset. Until then
no transfer starts or is refused. This matters when ``presetn`` rises before
``rst_n``, as it does with both at their minimum lengths: an access set up
then must not reach a core that is about to leave reset.

Minimum lengths
---------------

A reset must be long enough for every clock, pipeline and handshake that it
clears. The synchronizers assert at once, so the length is set by what must
happen while the reset is still low.

For ``rst_n`` (times in ``core`` cycles of 1.01725 ns):

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - ``d4`` logic: the gated ICGs take the reset in their enable, and the registers clear (two ``d4`` periods)
     - 8
   * - APB side sees the core reset: up to one ``pclk`` period to sample, then two stages (3 x 10 ns)
     - 30
   * - it ends the transfer in flight with ``apb_pslverr`` and drops the request at the next ``pclk`` edge
     - 10
   * - margin for the request synchronizer on the ``core`` side
     - 3
   * - Longest need (the APB handshake)
     - 43

The APB handshake sets the length, because the APB side must see the reset to
end the transfer in flight. A request that is still high when the ``core`` side
leaves reset belongs to an access that the reset cut off. The request
synchronizer on the ``core`` side is not reset, so the first ``core`` cycle
after the reset sees that request, answers it with an error and never carries
it out. Data pipelines need no extra time, since every pipeline register clears
on the same edge. We set the minimum at 64 ``core`` cycles (65.1 ns), about 50%
above the 43 needed. ``clk_core`` and ``pclk`` must run throughout.

The dividers must also run during the reset, or the ``d2`` and ``d4``
registers see no edge. In a four-state simulation they start at X and run only
after the first ``div_sync`` pulse. A pulse loads the counters 3 cycles
later, ``d4`` rises one cycle after that and again 4 cycles later, so the
``d4`` logic has seen its two edges 8 cycles after the pulse. ``rst_n`` must
therefore see at least one ``div_sync`` pulse no later than 16 ``core``
cycles before it rises, twice that figure.

For ``presetn``, the request register clears at the first ``pclk`` edge (at
most 10 ns). The ``core`` side may still finish the access it had started,
which takes at most about 12 ``core`` cycles with a partition behind a relay
(decode 1, configuration port 5, acknowledge 1, request synchronizer 3 and
some slack), and then drops its acknowledge. That is about 22 ns in all.
After ``presetn`` rises the acknowledge synchronizer is held for two more
``pclk`` edges, so it reads the settled acknowledge and no new request starts
on a stale one. Three ``pclk`` cycles would do. We set the minimum at
4 ``pclk`` cycles (40 ns), with ``pclk`` running.

Release
-------

After ``rst_n`` rises, each domain at each level leaves reset when its own
synchronizer has seen two edges of its clock:

=========  ===================================  ==================
Domain     Leaves reset after ``rst_n`` rises   In core cycles
=========  ===================================  ==================
core       2 or 3 ``core`` edges                2 to 3
d2         2 or 3 ``d2`` edges                  2 to 6
d4         2 or 3 ``d4`` edges                  4 to 12
pclk view  2 or 3 ``pclk`` edges after core     about 13 to 33
=========  ===================================  ==================

The third edge allows for a synchronizer that resolves late, so two levels, or
Snowbell and a neighbour, can leave reset one cycle of that clock apart.
``core`` logic therefore runs a few cycles before ``d2`` and ``d4`` logic, and
it sees nothing from them until their ports open. An APB access that starts
before the ``pclk`` side sees the release (up to about 33 ns after ``rst_n``
rises) ends with ``apb_pslverr``.

Credit start after reset
------------------------

Every credit counter resets to zero, and every credit source waits 16 ``d2``
cycles after its own release before it returns its depth. The wait is far
longer than the worst release difference between two synchronizers (one
``d2`` cycle, plus one more for the relay register), so no credit is lost to a
counter still held in reset:

* the top returns ``LINE_FIFO_DEPTH`` (8) credits to each partition, one pulse
  per ``d2`` cycle, then one per write FIFO entry freed,
* the cipher engine, whose receive side shares ``rst_n``, returns its buffer
  depth (16 lines in the testbench) in the same way on ``eg_credit``.

The line port and the egress send a line only against a credit.

Buffer and reorder window
=========================

The buffer holds 256 chunks of four lines, 16 KB in all. Line *i* of chunk
*c* is in bank (*c* + *i*) mod 4, row *c*, so a PDU's lines visit the banks in
turn and PDUs do not all start in bank 0. The link table is in flops, with the
free list threaded through it. A PDU starts a new chunk, and its descriptor
holds its first and last chunk, so freeing a whole PDU is one link write onto
the free list's tail.

The egress read wins every bank conflict, and the writers to one bank take
turns. A write waits in its source's write FIFO of eight lines. A partition
sends one line per four ``d2`` cycles on average, and the credit round trip is
6 ``d2`` cycles (8 through a relay) plus about 2 for the reservation at the
FIFO head. Four lines cover that, but not a FIFO head held by a run of egress
frees: with carrier 0 sending 16-byte PDUs and the others 1,500-byte PDUs,
four lines lost 3 to 16 ingress beats and eight lost none (see the review of
the area changes in ``design_review.rst``). Because a
line stream visits the banks in turn, the egress blocks each bank in one cycle
of four.

After reset the chunks are handed out in order from a counter, and only
chunks that have been freed go through the free list, so the link table needs
no reset. The simulation models of both macros are our own, with plain
writes. The SRAM model keeps ``rd_out`` while ``ce_in`` is low. The regfile
model returns the old word when a row is read at the edge that writes it, but
the macro leaves that case undefined, so the design must never do it (see
Model-checked rules).

Sharing rules
-------------

These rules are fixed. No other rule skips a hole or drops a good PDU.

1. A PDU reserves all its chunks when its first line reaches the head of
   its write FIFO, from ``line_length``: ceil(length / 64) chunks. Until the
   reservation succeeds, its line stays at the head of the write FIFO, and
   the partition's line port stops when its credits run out. At most one
   reservation is granted per ``d2`` cycle.
2. Each carrier has a quota of 38 chunks that only it may use. The other
   256 - 4 x 38 = 104 chunks are shared. A carrier may therefore own at most
   38 + 104 = 142 chunks (568 lines, 9,088 bytes).
3. A PDU that needs more than 142 chunks (a length of more than
   9,088 bytes) is discarded at the line port, however empty the buffer.
   Its lines are taken and dropped, its credits returned, and
   ``OVERSIZE_COUNT`` increments. At most one such PDU is dropped per
   ``d2`` cycle. Its COUNT is a hole that only t-Reordering skips.
4. Shared chunks that are freed go first to the oldest waiting reservation,
   so a large PDU is never starved by smaller ones. A reservation that fits
   in its carrier's own quota does not wait for it. A grant takes the
   carrier's own chunks first, and a free gives back shared chunks first.
5. A descriptor goes to ``count_derive`` only once the PDU's last line has
   been taken by its bank, whose request register writes it at the next
   edge, so no egress read can overtake a pending write. A forwarded
   descriptor carries no chunks and goes at once. Each carrier hands on at
   most one descriptor per two ``d2`` cycles.

The quota is the largest that still fits the largest legal PDU. A PDCP SDU of
9,000 bytes with an 18-bit SN header and a MAC-I is 9,007 bytes, 563 lines
and 141 chunks. With a quota *q*, one carrier may own *q* + 256 - 4 *q*
chunks, and 256 - 3 *q* >= 141 gives *q* <= 38.

COUNT and window
----------------

``count_derive`` forms RCVD_COUNT from the SN and the bearer's RX_DELIV as in
TS 38.323, section 5.2.2.1. COUNTs are compared and advanced modulo 2^32.
At HFN 0 an SN that the section places in HFN - 1 is therefore below RX_DELIV,
and a bearer whose RX_DELIV was written near the top releases its COUNTs in
order from 2^32 - 1 on to 0. The SN length comes from bit 8 of the LCID's
``LCH_CFG``, so every LCID of one bearer must be configured with the same SN
length. Each bearer has a window of 32 COUNTs, [RX_DELIV, RX_DELIV + 31], and
stores the descriptor of COUNT *n* in row (*b* mod 4) x 32 + (*n* mod 32) of
regfile *b* / 4. Inserts use the write port and the release uses the read
port, so the two never contend.

=============================  ==============================================
COUNT                          Action
=============================  ==============================================
below RX_DELIV                 discard: free its chunks, ``DISCARD_COUNT``
                               + 1
in the window, bit clear       store the descriptor, set the bit
in the window, bit set         duplicate, discarded as above
RX_DELIV + 32 or more          park in the carrier's out-of-window store
any, bearer disabled           discarded as above
=============================  ==============================================

The window test, the duplicate test and the bit set are one read-modify-write
of the flop bitmap in one ``core`` cycle, with a bypass against the release's
clear of the same bit. Two copies of one COUNT, in the same cycle or in
adjacent cycles, can therefore never both be stored.

Each carrier has four descriptor slots in ``count_derive``, which hold its
waiting, its parked and its discarded descriptors (until their chunks are
freed) alike. Full rate needs three slots. A descriptor parks when its
COUNT is 32 or more past RX_DELIV, which happens when a leg runs ahead of the
other, and also when a bearer of small PDUs gets 32 COUNTs ahead of a busy
egress, which stalls its carrier for a while (see Limits of the block). A
parked descriptor keeps its slot while later descriptors pass it. It is sent
through the window again when the release steps over its COUNT modulo 32,
which is the step that brings it into the window, and at once after a
``BEARER_CFG`` or ``RX_DELIV`` write for its bearer. When all four slots are
taken, the carrier's next descriptor waits, and its write FIFO and line port
stop behind it.

Release and t-Reordering
------------------------

The release step is one ``core`` cycle per bearer: test the bit at RX_DELIV,
clear it and advance RX_DELIV. One bearer, picked round-robin among those
that can step, steps in each ``core`` cycle, and the same bearer may step in
consecutive cycles. A bearer that is skipping steps at most every other
cycle. A stored descriptor goes to a four-entry queue in front of ``egress``,
and a step waits until that queue has room for what it may read. A forwarded
COUNT is stepped over without an egress line.

t-Reordering follows TS 38.323, section 5.2.2.2, with one addition: a parked
PDU counts as received, so it moves RX_NEXT and can start the timer. On
expiry RX_DELIV moves towards RX_REORD, releasing stored COUNTs and skipping
holes, but it never passes the lowest COUNT parked for that bearer in any
carrier. That PDU is inserted before the window goes on (see Model-checked
rules for how the RTL keeps this). Every COUNT skipped increments
``SKIP_COUNT``. PDUs of a skipped COUNT that arrive later are below
RX_DELIV and are discarded.

For example, with RX_DELIV = 0, COUNTs 0 to 31 lost and COUNT 32 parked,
RX_NEXT becomes 33 and the timer starts with RX_REORD = 33. On expiry RX_DELIV
stops at 32 (``SKIP_COUNT`` + 32), COUNT 32 is inserted and released, and
RX_DELIV becomes 33. Without the clamp the expiry would move RX_DELIV to 33
and then discard the good COUNT 32.

A skip step never passes a descriptor that is in the window stage with its
COUNT at RX_DELIV. The step waits a cycle, the PDU is stored, and the release
delivers it next.

A timer's expiry is the time of its start plus ``T_REORDERING`` in ticks of 256
``core`` cycles, and a timer of ``T_REORDERING`` = 0 expires at once. A start
and an expiry can each be seen a few cycles late (``interface.rst``, Bearer
control), which is small against a tick. A late start still sets RX_REORD to
RX_NEXT as it was at the event that started the timer, which is the raise of
RX_NEXT, the release step that reached RX_REORD or the end of an expiry walk,
so a PDU that arrives in between never moves RX_REORD. The start is flagged
per bearer at its event, and a raise of RX_NEXT on a flagged bearer starts
the timer at once from the RX_NEXT before the raise. Disabling a bearer stops
its timer. The timer must be programmed, so two bearers that wait on each
other's carriers cannot stall for ever.

Model-checked rules
-------------------

The ordering rules of the window are checked with two Murphi models in
``model/``, run by ``make model`` with a limit of five minutes each. Both use
one bearer fed by two carriers, a window of 3 or 4 COUNTs standing for 32 and
an SN space small enough to wrap. The message model has five COUNTs and three
chunks (quota 1 each, 1 shared) and covers duplicates, forwarded and
out-of-window COUNTs, reservations, quotas and t-Reordering. The pipeline model
follows the path from the write FIFOs through ``count_derive`` and the window
to the release, one rule per ``core`` cycle, with two banks, three chunks and
five traffic scenarios. Both check chunk ownership, data, order and deadlock.
They leave out the other 15 bearers, the arbitration between bearers and
carriers beyond two, and the real sizes.

Writing the models settled four rules, which the sections above state:

* The window test takes its lower bound from RX_DELIV after this cycle's
  release or skip step, its upper bound from RX_DELIV before it, and sees the
  release's clear of its bit. A copy of the COUNT being released is then
  below the window, and COUNT *c* + 32 is never written into the row that the
  release reads for *c* in the same cycle.
* A skip step waits while the window stage holds the COUNT at RX_DELIV.
  Otherwise a good PDU that had already reached the window is discarded.
* An out-of-window descriptor never waits for a store inside the pipeline,
  which deadlocked the model. In the RTL the verdict returns it to its
  carrier's slot.
* The clamp on expiry applies at every skip step, not once at expiry, since a
  PDU can be parked while the walk is under way. In the RTL a parked COUNT is
  rechecked from the step that brings it into the window, 31 steps before the
  walk can reach it, and is back in the window within about 24 cycles, while
  a skipping bearer steps at most every other cycle.

Each counterexample of the models is a directed case of ``+test=murphi``:
a copy that reaches the window as its COUNT is released, followed by the next
33 COUNTs (both window bounds), a skip step that meets the insert of its
COUNT, a COUNT that parks during the walk, and every slot of two carriers
parked with one more descriptor waiting.

Throughput and latency
======================

Each partition accepts one 64-bit beat per ``d4`` cycle (15.7 Gb/s). Egress
moves one 128-bit line per ``d2`` cycle. For 1,500-byte PDCP PDUs in RLC UM
these are exactly equal:

* each PDU arrives as 1,504 bytes, 188 beats, or 376 ``d2`` cycles,
* it leaves as 94 lines,
* four carriers at full rate give 4 x 94 = 376 lines in every 376 ``d2``
  cycles.

Egress has no slack, so it must move a line in every ``d2`` cycle across PDU,
chunk, bank and bearer boundaries, and the credits must cover its credit
round trip. The throughput run of the testbench (``+test=workload``) uses RLC
UM headers and must show no ingress stall beat. On the RTL of commit 3ae6591
it showed none, and its slowest carrier took 15.729 Gb/s. The bank ports are
less busy: one write and one read per ``d2`` cycle among four single-port
banks.

The CE and segment ports send one beat per ``d2`` cycle, which keeps up with
ordinary traffic. A run of CEs (a DRX command is a bare one-byte subheader),
or of segment-port PDUs of a byte or two, comes faster than that, so it holds
the pipeline and may stall ingress for a while.

At full rate about eight 1,500-byte PDUs (24 chunks each) are in the buffer:
four being written and four waiting or draining. The buffer holds ten.

CE latency
----------

A CE must reach its port at most 18 ``core`` cycles after its last byte
enters. We count from the ``d4`` edge that takes the beat holding the CE's
last byte to the ``d2`` edge that launches ``ce_valid``, with nothing held
up. The budget and the stages of the RTL as written compare as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Budget
     - RTL (core cycles)
   * - ``d4`` to ``core`` hop (beat into the gearbox)
     - 1
     - 1
   * - gearbox slice wait (worst slice)
     - 3
     - 3
   * - parser
     - 6
     - 3
   * - CE assembly
     - 2
     - 1 (into the FIFO)
   * - ``core`` to ``d2`` FIFO, output register and ``d2`` phase
     - 4
     - 1 or 2
   * - Total
     - 16
     - at most 10

The RTL column is read from the code. The testbench reports the measured
figure as ``ce_latency_cycles``, which was 10 on the RTL of commit 3ae6591.
The skid buffer of the ingress stays out of the forward path while it is
empty, otherwise it would add 4.

RTL freeze
==========

The RTL is frozen from commit 93c5c1d on. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

=======================================  =====================================
Item                                     At freeze
=======================================  =====================================
``LOGICAL_CHANNELS``                     18
partition cells (synthesis)              22,729 logic cells, 24,983 in all,
                                         3,379.2 um2
top cells (synthesis, partitions and     40,971 logic cells, 45,094 in all,
SRAMs excluded)                          7,322.6 um2
die                                      596.16 x 99.36 um, 59,234.5 um2
partition                                69.12 x 90.72 um, 58.1% of its core
top region                               294.68 x 90.72 um, 52.1%
=======================================  =====================================

Floorplan
=========

The outline is 6:1, pinned between the decoder (south) and the cipher engine
(north). The partitions run the full height in one row. From west to east:
west column, ``u_carrier0``, channel, ``u_carrier1``, top region,
``u_carrier2`` (MY), channel, ``u_carrier3`` (MY), east column. Mirroring puts the line and relay
pins of carriers 2 and 3 on the side facing the centre.

Sizes
-----

The plan sized the block from about 0.13 um2 per cell: a partition of about
23,000 cells (3,000 um2, so 5,200 um2 at 58%), a top region as wide as its
macro row (about 216 um), two channels of 10 um, a 5 um east column and 4 um
strips along both long edges. Synthesis of the frozen RTL replaces these
figures, and the outline below is fixed from RTL freeze on.

The frozen RTL gives the partition 3,379.2 um2 of cells at
``LOGICAL_CHANNELS`` = 18, so its core needs 5,826 um2 at 58%. It keeps a
margin of 1.728 um (32 sites) east and west for its 498 and 249 edge pins
and 1.08 um (4 rows) north and south. The top's own cells take 7,330.8 um2
(run 7; the freeze synthesis of the same top RTL gives 7,322.6) and its
twelve SRAMs 6,604.5 um2, so at 52% the top region needs 26,799 um2
over the partition height. Its logic, not its macro row, now sets the top
region, because the top has 2.7 times its estimated cells (see Limits of the
block). With a partition of width *w* and height *h*, a top region of width
*t* and strips of 4.32 um (16 rows), the outline must satisfy

* 6 (*h* + 8.64) = 4 *w* + 20 + *t* + 5 (the 6:1 outline),
* (*w* - 3.456) (*h* - 2.16) = 5,826 (58% in the partition core),
* *t* *h* = 26,799 (52% in the top region).

The root is *h* = 90.82 um, *w* = 69.17 um and *t* = 295.1 um. Rounding the
height to row pairs (0.54 um) and the width to 16 sites (0.864 um) gives the
frozen outline:

==========================  ====================  ======================
Item                        Estimate (um)         Frozen (um)
==========================  ====================  ======================
die                         511 x 85              596.16 x 99.36
die area                    43,435 um2            59,234.5 um2
partition                   67.4 x 77.1           69.12 x 90.72
partition core              n/a                   65.664 x 88.56
partition core utilization  58%                   58.1%
top region                  216 x 77.1            294.68 x 90.72
top region utilization      52%                   52.1%
channel                     10 x 77.1             10 x 90.72
east column                 5 x 77.1              5 x 90.72
strips (north and south)    511 x 4               596.16 x 4.32
==========================  ====================  ======================

Partition origins from the west edge are 4.32, 79.12, 442.92 and 522.04 um,
with the top region from 148.24 um and the east column from 591.16 um, all
at 4.32 um above the south edge. Carrier 0 was planned at 0, but its
``relay_in_*`` pins face the west edge and are tied low at the top, and the
249 tie nets overflowed global routing with no rows beside them (top run
10). It therefore stands 4.32 um in, which leaves a west column as wide as
the strips for the tie cells and narrows its channel to 5.68 um. The die is
unchanged. ``flow/outline.mk`` holds these figures for
both flows. Utilization here is synthesized cell area over the core or
region, before scan swap, the clock tree and repair, which add about 7 to 10
points by placement.

Macro row
---------

The twelve macros stand in one row under the north strip, in R0 or MY only,
since their M4 pins cannot be rotated. Each pair faces one shared pin channel
of 7.5 um, with its backs against the next pair:

==================  ====================  ===================
Pair                Macros                Width (um)
==================  ====================  ===================
bank 0, bank 1      2 x 16.72 + channel   40.94 each
regfiles 0 and 1    2 x 8.36 + channel    24.22
regfiles 2 and 3    2 x 8.36 + channel    24.22
bank 2, bank 3      2 x 16.72 + channel   40.94 each
Row                 167.2 of macros       212.2
==================  ====================  ===================

The regfile pairs are in the centre beside the clock entry. The payload
macros are 42 um tall and the regfiles 33.6 um. The channels also hold the
macros' hold buffers, if the macro clocks are not early enough to need none.
The logic band below holds the crossbar (west half for carriers 0 and 1, east
half for 2 and 3), the allocator, the reorder logic and the egress. The egress
output registers sit under the north pins in the centre.

Strips, channels and pins
-------------------------

The 4 um strips are top rows. They hold the port buffers, the ``core``,
``rst_n``, ``div_sync``, ``scan_en`` and ``test_mode`` trunks with their
repeaters, and the APB nets on their way from the east column to the centre.
The east column holds the 83 APB pins and their buffers.

ASAP7's M7 is vertical and the partitions own M1 to M6, so the top cannot
route along the long axis over a partition. The line and configuration buses
of carriers 0 and 3 therefore cross carriers 1 and 2 through ``line_relay``.
Each partition-to-top bus is one register hop, and the line port uses
credits so that a relay needs no skid buffer. The ``relay_in_*`` pins are on
the west edge at the same heights as the ``line_*`` and ``cfg_*`` pins on the
east edge, so the wires across a channel are straight. The channels hold only
these wires.

==========================  ==========================================  ======
Edge of a partition (R0)    Pins                                        Count
==========================  ==========================================  ======
south                       ingress, CE, segment, scan                  195
north, middle               ``clk_core``, ``div_sync``, ``rst_n``,      5
                            ``scan_en``, ``test_mode``
east                        ``line_*``, ``cfg_*``, ``relay_out_*``      498
west                        ``relay_in_*``                              249
==========================  ==========================================  ======

Layers
------

Partitions route on M1 to M6 and have their pins on M4 and M6 (east and west)
and M5 (south and north). The top routes on M1 to M7 in its own areas and on
M7 over the partitions. M8 and M9 carry power only.

Clock tree
==========

``clk_core`` enters at the middle of the north edge. One ``core`` trunk runs
east and west in the north strip, on M6 with SLVT repeaters, to a tap above the
middle of each partition's north edge, and a fifth branch feeds the top's own
root cells. The taps of carriers 0 and 3 are about 235 um from the entry and
those of carriers 1 and 2 about 150 um (on the outline after trial
synthesis), so the inner taps get delay to match.
Each partition builds its three trees from its own root cells to one
insertion target. The top builds its register trees the same way and hangs
the SRAM and regfile clock pins on the register tree, a little early where
that removes hold buffers.

The insertion budget at partition flops, slow corner with the 5% late
derate, is:

========================================  =============
Part                                      Budget (ps)
========================================  =============
trunk, port to partition clock pin        280
partition tree, root cell included        220
sum with derate, (280 + 220) x 1.05       525
limit, ``core``                           595
limit, ``d2`` and ``d4``                  714
========================================  =============

This leaves 70 ps on ``core``. The trunk figure is an estimate from the kit's
buffers and is checked against a routed trunk before the outline is frozen.

The partition's tree takes 388 to 420 ps from its clock pin to its ``core``
registers (mean 403 ps; carrier run 11, slow corner with derates, extracted
parasitics), over the 220 ps of the budget, because the stock builder puts
two levels under each of the 54 clock gates and then delays the free
registers to match. ``d2`` and ``d4`` get BUFx12 stages at their roots to
the same mean, so the three roots of a partition agree. The trunk makes up
for it. With SLVT repeaters it reaches the four partition pins at 173 to
176 ps (top run 24, tree stage, placement parasitics), against the 280 ps
of the budget. The
top's own roots are padded towards the partition flops' arrival, which the
tree stage takes as the pin's arrival plus ``CARRIER_CLOCK_INSERTION`` (in
``flow/snowbell/config.mk``). On the routed block, the Vt ECO's setup pass
delays the branches that feed one partition pin alone, where that
partition's flops come early (``VT_ECO_BRANCH_DELAYS``: carrier 2 by 19.6 ps
and carrier 3 by 7.8 ps at SS in top run 25). Flat timing of top run 25
reads ``core`` at the latest partition flop at 580.2 ps against the 595 ps
limit, the ``core`` skew at 82.2 ps, and ``d2`` and ``d4`` at 610.6 and
613.1 ps against 714 ps.

The top's allocator holds a link table of 256 entries, each a clock gate
with 8 registers, and each entry's registers lie spread over the whole
table. The stock builder moved every gate to the table's centre and gave
each three BUFx12 (768 in all), which packed the table to 0.98 of its area
in places and held the last router violation of top run 19. From top run
20 on, a gate with at most 8 registers drives them directly, as ICGx5 in
SLVT, and the branches of the ``d2`` tree that lead to such gates only are
padded at their heads so that their registers come with the other ``d2``
registers (``flow/common/gate_direct.tcl``; ``runs/snowbell/cts-r20.rst``).

On a crossing among ``core``, ``d2`` and ``d4`` the launch and capture clocks
share everything up to the root cells. Only the root cell and the tree below
it, about 250 ps at most, are unshared, and 5% each way on that costs about
25 ps of the 100 ps skew limit. Skew is held to 100 ps within each domain and
at every crossing, at both levels and flat. A path between a partition and
the top shares only the trunk up to its split, so up to about 500 ps is
unshared there and the derate costs about 50 ps. The port budgets below keep
room for it. Registers on port paths stay within 30 ps of their level's mean
clock arrival.

Power grid
==========

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6. The top has the same in its own rows, M7 straps that cross the
partitions' M6 pins, and an M8 and M9 mesh with wide straps (about 1.6 um).
The supply comes from the chip's bumps on a lattice with each rail's bumps at
most 45 um apart, and each bump is modelled as several feed points along the
M8 and M9 straps under its pad.

The static IR drop limit of 3% per rail is shared, because the drops of the
two levels add:

=============================================  ========  ================
Share                                          Percent   At 0.63 V (mV)
=============================================  ========  ================
inside a partition                             0.5       3.15
feed points to partition pins and top cells    2.5       15.75
total                                          3.0       18.9
=============================================  ========  ================

For IR the SRAMs are taken at 1.8 mW per ``fakeram_256x64`` and 1.2 mW per
``fakeregfile_128x64``, 19.2 mW in all, about 30 mA at 0.63 V, all drawn from
the macro row under the north strip. The top's drop is run on the floorplan's
grid before the grid is frozen.

Port budgets
============

Port budgets count from the mean clock arrival at the registers of each
level, and the trees of all levels have one insertion target, so the two
levels share one time reference. Every minimum (hold) delay is 0 ns.

A partition port that faces a top port adds the strip's port buffer and wire
to the top's figure. We take that as 0.05 ns (an estimate for a BUFx4 and
about 5 um at the slow corner) and keep 0.15 ns more for the top's routing,
so the partition's figure is the top's plus 0.2 ns.

Between two registers on either side of a boundary, a source output delay *O*
and a receiver input delay *I* compose only if *O* + *I* is at least the
period plus the wire and the skew between the two trees. The first-cut
``core`` figures of 0.45 ns fail this on the relay: 0.45 + 0.45 = 0.90 ns,
against 1.017 + 0.03 (channel wire) + 0.03 (skew) = 1.08 ns, and the top's
check also takes the 30 ps setup uncertainty. We raise them to 0.6 ns (1.2 ns
in sum). A partition output that a top port repeats must also leave room for
the top's uncertainty: ``in_ready`` at 2.1 ns left the top 80 ps after the
120 ps of ``d4`` uncertainty, and placement of the top missed it by 38 ps, so
it is 2.3 ns. Both are registered outputs or inputs at the partition's edge,
so the partition does not feel the change. The ``d2`` figures of 1.2 ns compose with 0.37 ns to
spare (2.4 against 2.03).

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 28 18

   * - Partition ports
     - Clock
     - First cut (ns)
     - Derivation
     - Final (ns)
   * - ``in_*`` (input)
     - d4
     - 2.0
     - 1.8 + 0.2
     - 2.0
   * - ``in_ready`` (output)
     - d4
     - 2.1
     - 1.9 + 0.12 uncertainty + 0.28
     - 2.3
   * - ``ce_*``, ``seg_*`` (output)
     - d2
     - 1.1
     - 0.9 + 0.2
     - 1.1
   * - ``line_*``, ``relay_out_line_*`` (output)
     - d2
     - 1.2
     - relay composes with 0.37 spare
     - 1.2
   * - ``line_credit``, ``relay_out_line_credit`` (input)
     - d2
     - 1.2
     - as above
     - 1.2
   * - ``relay_in_line_*`` (input)
     - d2
     - 1.2
     - as above
     - 1.2
   * - ``relay_in_line_credit`` (output)
     - d2
     - 1.2
     - as above
     - 1.2
   * - ``cfg_*``, ``relay_out_cfg_*`` (input)
     - core
     - 0.45
     - relay: 0.6 x 2 >= 1.08 + 0.03 uncertainty
     - 0.6
   * - ``cfg_ack``, ``cfg_rdata``, ``relay_*_cfg_*`` (output)
     - core
     - 0.45
     - as above
     - 0.6
   * - ``div_sync`` (input)
     - core
     - 0.45
     - 235 um trunk from ``top_clocks``
     - 0.55
   * - ``scan_en``, ``test_mode`` (input)
     - core
     - 0.45
     - as ``div_sync``
     - 0.55
   * - ``rst_n`` (asynchronous)
     - \-
     - 0.45
     - 0.45 of the 1.0 ns bound
     - max delay 0.45 to the synchronizers
   * - ``scan_in``, ``scan_out`` (func)
     - core
     - 0.45
     - as ``div_sync``
     - 0.55
   * - ``scan_in``, ``scan_out`` (shift)
     - 10 ns
     - \-
     - 3.0 + 0.2
     - 3.2

On the top's side the same figures leave the top 1.2 ns of a ``d2`` period
for a line from a partition pin across up to 110 um of the top region into a
write FIFO, and 0.55 ns of a ``core`` period for ``div_sync`` to reach the
end partitions (about 0.3 ns estimated with repeaters).

``scan_en`` and ``test_mode`` are held by the tester, at 0 in ``func`` and
at 1 in shift. Wherever an SDC does not hold them by case analysis they keep
the ``core`` budget above, so no input goes untimed. ``rst_n`` reaches only the synchronizers' asynchronous pins. The block bounds
it at 1.0 ns from its port to every synchronizer, so every synchronizer sees
its rising edge within one ``core`` period. The top takes 0.55 ns of that for
the trunk to the farthest partition pin and the partition 0.45 ns.

Hold across the boundary
------------------------

Every minimum delay is 0, at both levels, so each level checks hold on its
own side against the same reference. The two checks still miss the path
that crosses the boundary. The top reads the partition through its Liberty
view, which is written without derates, so the top's 5% spread between
early and late delay covers the partition's arcs as a whole but not its
own clock tree against the launch on the other side. Flat timing sees both
trees. On top run 20 (carrier run 7) the gap was:

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 14 14

   * - Path
     - Corner
     - Top alone (ps)
     - Flat (ps)
     - Gap (ps)
   * - ``in3_data[37]`` into ``u_ingress/main_beat[37]`` of carrier 3
     - FF
     - +10.6
     - -11.7
     - 22.3
   * - carrier 2's ``line_data[56]`` into the crossbar
     - FF
     - +9.3
     - -1.1
     - 10.4
   * - carrier 2's ``line_data[56]`` into the crossbar
     - SS
     - +15.9
     - -4.2 (worst of carrier 2's line outputs)
     - about 20

The ingress gap has two parts. The partition's ``d4`` tree behind its pin
(about 240 ps at FF) takes 5% late derate in the flat run and none in the
view's hold arc, about 12 ps, and the flat reference for the ports, the
``d4`` register nearest the mean of all four partitions, sits about 5 ps
earlier than the top's virtual ``d4``. The partition outputs lose the
early half of the same spread on their clock-to-output arcs.

The delay is cheaper at the top, which is routed again anyway and has the
room in the strips between the ports and the partition pins, than in the
partition, whose four copies would all carry it. The top's flow SDC
(``sdc/snowbell.sdc``) therefore repairs to the gap: ``set_input_delay
-min -25`` on the ingress ports (22.3 ps and some rounding), and twice the
cell derate on the partition's early arcs (``set_timing_derate -early
0.90``), as the SRAMs already carry for their single view. The sign-off
modes keep the budgets at 0, and flat timing
(``scripts/flat_timing.tcl``) judges the crossing paths.

Scan and modes
==============

Flops are mapped to scan flops (``SDFH``, with a QN output only) by script, so
every chain inverts at each flop. Each chain holds the flops of one domain of
one level, so no chain crosses between the ``core``, ``d2``, ``d4`` and
``pclk`` trees. Where a chain passes between two trees of one domain, a
lockup latch (``DLLx1``) is placed at the crossing. There are 20 chains: four
per partition on ``scan_in[4k+3:4k]`` and four in the top on
``scan_in[19:16]``. Chains are assigned to domains by flop count with at least
one per domain, and their lengths are balanced within a domain. Reset
synchronizers, phase counters and the ``div_sync`` registers stay off the
chains.

========  ==============  ============  ======================================
Mode      ``test_mode``   ``scan_en``   Clocks
========  ==============  ============  ======================================
func      0               0             as in Clocking
shift     1               1             all clocks at 10 ns, dividers
                                        bypassed
========  ==============  ============  ======================================

No SDC holds ``test_mode`` or ``scan_en`` at 1 by case analysis. OpenSTA
passes no clock through an ICG whose SE is held at 1, so that would leave
every register behind a clock gate unclocked and untimed in shift. The shift
SDC leaves both free and defines ``d2`` and ``d4`` at the ICG outputs as
generated clocks that divide by 1, with every clock at 10 ns, and a run with
any register that has no clock fails. In ``func`` the SDC may hold them at 0,
which keeps every clock gate on its enable.

The scan ports keep a ``core`` budget in ``func`` as well, since with
``scan_en`` free the chains shift through timed paths.

Limits of the block
===================

The merge reach is set by the window of 32 COUNTs per bearer and the 16 KB
buffer. A leading leg can run ahead of the lagging leg only while its PDUs fit
in both:

* 16 KB lasts 8.3 us at one carrier's full rate, 4.2 us at two carriers' and
  2.1 us at four, so the buffer allows about 2 to 4 us of skew between the
  legs at full rate,
* for PDUs under 512 bytes the window binds first, at 32 COUNTs.

Beyond the reach nothing is lost at first. The leading carriers stop their
ingress (``in_ready`` low) until the lagging leg fills the hole, and their
other bearers stop with them. Only t-Reordering expiry skips a hole, and PDUs
of a skipped COUNT that arrive later are discarded and counted.

Other limits:

* PDUs above 9,088 bytes are discarded and counted (``OVERSIZE_COUNT``).
* A carrier holds at most four descriptors that wait or are parked. With four
  parked, its line port stops, so COUNTs below them on the same carrier wait
  until t-Reordering skips them, and they are then discarded.
* A bearer of small PDUs can park with no skew at all. While egress reads
  other bearers' long PDUs, a bearer of one-line PDUs at one carrier's full
  rate gets 32 COUNTs ahead of RX_DELIV, its carrier's four slots fill with
  parked descriptors, and the line port stops until the release catches up.
  Nothing is lost. With 16-byte PDUs on carrier 0 and 1,500-byte PDUs on
  carriers 1 to 3 (about 96% of egress), carrier 0 stalls for at most 35% of
  the beats it takes and at most 48 ``d4`` cycles (195 ns) in a row, and the
  other carriers do not stall. The bench checks these bounds in
  ``+test=small_behind_busy``, which is also the last phase of
  ``+test=review``.
* CE and segment ports have no flow control. The L2 processor must take every
  beat.
