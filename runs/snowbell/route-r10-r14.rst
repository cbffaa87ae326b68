====================================================
Top runs 10 to 15: from the clock tree to routing
====================================================

These runs took the top from placement towards detailed routing on the
partition's routed views (carrier run 4). Each changed one thing that the
previous run's reports pointed at. All ran with ``NUM_CORES`` of 4 to 8 in
``build/snowbell`` (runs 10, 13, 14) or beside it (``build/snowbell_r11``,
``build/snowbell_r12``, ``build/snowbell_r15``).

Run 10: hold margin and shift constraints
=========================================

Run 9 stopped in hold repair with RSZ-0060 after 11,058 buffers: at a
margin of 35 ps at the slow corner, nearly every scan input of the top's
13,900 flops needed a buffer. Run 10 used 15 ps, with the fast corner left
to a later ECO stage. The core-to-pclk bounds of the SDC now start at
registers, so the pclk chain's ports and the test inputs keep their own
budgets. After the tree (``4_1_cts.log``)::

  [INFO RSZ-0046] Found 4890 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4803 hold buffers.
  final |  2 |  4803 |  0 | +0.9% |  15.003 |  0.000 | ...

Setup after the tree at SS with placement parasitics was core +3.5 ps and
d2 -2.6 ps (TNS -9 ps), hold +12.3 ps. Global routing then ran three rounds
of 30 extra iterations without clearing its overflow and was stopped. Its
congestion report put 12,555 of 14,644 overflowing edges over carrier 0
(x below 50 um), all on one kind of net::

  net56: u_carrier0/relay_in_line_data[10](carrier) u_carrier0_57/L(TIELOx1_ASAP7_75t_L)

Carrier 0's ``relay_in_*`` pins face the die's west edge, 0.432 um away,
and are tied low at the top. Their 249 tie cells had no row beside them,
and the top has no horizontal layer over a partition. Carrier 0 now stands
4.32 um in from the west edge (``flow/outline.mk``), which gives a west
column for the ties. The die is unchanged.

Runs 11 and 12: density and the roots
=====================================

Run 8's picture shows the logic packed into the middle of the region at a
placement density of 0.78. Run 11 placed at 0.62. Its global routing also
needed extra iterations and was stopped, since carrier 0 had not moved yet.

Run 10's tree put the top's registers at a mean of 474 ps (core) and 478 ps
(d2), while the partition flops see the trunk's 193 to 203 ps at their pins
plus their own tree of about 410 ps. ``flow/snowbell/cts_post.tcl`` now
pads both roots up to the partition flops' arrival, measured from the hold
check at each partition's ``cfg_valid`` pin plus ``CARRIER_CLOCK_INSERTION``.
Run 12 was stopped in its setup repair at -105 to -140 ps: core had moved to
614 ps and d2 stayed at 478 ps. Within one session, a generated clock keeps
the latency up to its divider that it had when first timed, so buffers in
front of the d2 ICG did not show, and the script had added 27 of them. The
d2 root is now padded on the ICG's output net, which the session does see
(+38 ps for two buffers in a test session).

Run 13: west column
===================

With carrier 0 moved and the density at 0.62::

  [INFO FLW-0957] cts: partition flops at about 606.7 ps, target 606.7 ps
  [INFO FLW-0955] cts: round 1, mean register arrival core 611.4 ps, d2 655.9 ps
  [INFO RSZ-0032] Inserted 3413 hold buffers.

d2 came out 49 ps over the target, because the first buffer's step read
short, so the padding now measures the step again after each batch. Setup
after the tree was repaired to +0.2 ps. Global routing still overflowed,
now over carriers 2 and 3 (x from 450 um), on nets such as::

  u_regs/net10683: u_regs/_2969_/A1(AO21x1_ASAP7_75t_R 438.534,43.74) u_regs/place10684/Y(BUFx2_ASAP7_75t_L 513.702,42.93)

At 0.62 the placer spread the region's logic, and the repair put buffers of
the APB nets in the 10 um channel between carriers 2 and 3, from where
their wires must cross a partition sideways.

Run 14: back to 0.78
====================

Run 14 places at 0.78 again, at which run 10 overflowed only on carrier 0's
ties, with the west column of run 13 and the d2 padding on the ICG's output.
The channels already carried soft blockages, which keep global placement
out but not the buffers that repair places on long nets. A trial with hard
blockages there failed detailed placement on five such buffers, more than
100 rows from a free row (DPL-0036), and failed the row check on the
channels' endcaps, so the blockages stayed soft. The legalizer may now move
a cell up to 200 um (``DETAIL_PLACEMENT_ARGS``); its largest move was
26.1 um. After the tree::

  [INFO FLW-0957] cts: partition flops at about 607.2 ps, target 607.2 ps
  [INFO FLW-0955] cts: round 1, mean register arrival core 599.1 ps, d2 607.2 ps
  [INFO RSZ-0032] Inserted 3437 hold buffers.

with setup repaired to +0.55 ps. Global routing still needed extra
iterations. Its overflow fell from 7,795 edges after 5 of them to 1,338
after 10, 1,312 after 30 and 928 after 5 more with the clock nets' rules
dropped, when it was stopped, all now in the top region, in the allocator's
link table (``u_alloc``, OA33 read muxes and the ``g_link`` flops) packed
along the south edge at x = 220 to 270 um, y = 0 to 20 um, strip rows
included::

  u_alloc/net7993: u_alloc/_10732_/A(OR2x2_ASAP7_75t_R 231.228,1.08) u_alloc/_10706_/A3(OA33x2_ASAP7_75t_R 253.044,0.27) ...

Run 15: channels cut
====================

Run 13 at 0.62 had no overflow in the region, and its only trouble was
buffers in the channels. ``flow/snowbell/macros.tcl`` now cuts the rows out
of both channels (336 rows each), so the legalizer moves such buffers to the
strips, and the density is 0.62 again. No cell is left in a channel, and the
largest legalizer move was 42.1 um. After the tree the roots stand at core
612.7 and d2 585.6 ps against a target of 607.2 ps, setup is repaired to
+0.77 ps and hold to +15.0 ps with 3,432 buffers. Global routing needed six
extra iterations (5 overflowing edges after five) and then ended clean::

  Total          4159069       1090482           26.22%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 744563 um

The flow's repair after global routing left setup at -16.7 ps (TNS
-66.7 ps) at SS with global-route parasitics.

The fast-corner ECO (``flow/common/fast_eco.tcl``, ``ECO_STAGE = grt``)
then crashed at its first timing update (signal 11 in
``enqueueRefPinInputDelays``) on the reference pins that ``5_1_grt.sdc``
names, so the stage now starts from the synthesis SDC and reads the level's
SDC again. The second try timed the fast corner::

  [INFO FLW-0940] eco before: hold -44.0 ps, setup 365.2 ps, slew misses 14, capacitance misses 0
  [INFO RSZ-0046] Found 7729 endpoints with hold violations.

The worst are the SRAMs' write data and address pins (-43.4 ps on
``g_bank[2].u_bank/u_low/u_ram/wd_in[2]``, -38.2 ps on the regfiles'
``wdata_in``) and the pclk chain's scan inputs (-44.0 ps). After about 230
buffers the repair stopped in incremental global routing::

  [ERROR GRT-0183] Net g_bank\[2\].u_bank/net15600: heap underflow during 3D maze routing.

The stage therefore no longer routes incrementally after global routing:
it times on placement parasitics, repairs, and routes the whole design
globally again at its end. On run 15::

  [INFO FLW-0940] eco before: hold -36.6 ps, setup 378.0 ps, slew misses 0, capacitance misses 0
  [INFO RSZ-0032] Inserted 9056 hold buffers.
  Total          4159069       1137162           27.34%             0 /  0 /  0
  [INFO FLW-0940] eco after: hold -23.3 ps, setup 328.0 ps, slew misses 30, capacitance misses 0

Global routing stays clean, but with its parasitics the fast corner still
misses hold by 23.3 ps and 30 pins miss slew, because placement parasitics
read the wires shorter. The 9,056 buffers are mostly the SRAMs' input
pins, which need about 50 ps of hold at every corner. Detailed routing has
not run.

=====================  =========  =========  =========  =========
Figure                 run 10     run 13     run 14
=====================  =========  =========  =========
density                0.78       0.62       0.78
carrier 0 at           0.432 um   4.32 um    4.32 um
core / d2 mean, ps     474 / 478  611 / 656  599 / 607
hold buffers at tree   4,803      3,413      3,437
setup after repair     +3.5 ps    +0.2 ps    +0.6 ps
overflow edges         14,644     7,569      1,321
where                  carrier 0  carriers   ``u_alloc``
                                  2 and 3
=====================  =========  =========  =========

Placements of runs 13 (0.62), 14 (0.78) and 15 (0.62, channel rows cut):

.. image:: place-r13.png

.. image:: place-r14.png

.. image:: place-r15.png
