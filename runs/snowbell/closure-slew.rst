======================
Closure: slew by cause
======================

Top run 20's sign-off read 6 pins over the 320 ps limit at SS and one at TT
and FF, in both modes::

  fail slew/func/SS: 6 pins over; worst u_regs/u_reset_pclk/stages[0]$_DFF_PN1_/RESETN 0.3355 ns (at most 0.32), u_egress/_2863_/B 0.3289 ns (at most 0.32)

The pending row put the first on the ``presetn`` net. It is not: RESETN of
the ``pclk`` reset synchronizer is tied high, and its TIEHI stayed at the
east edge when the tree stage gathered the synchronizer 155 um west to the
other ``pclk`` registers. Repair does not buffer a tie net, so the wire
stayed 155 um long. The gather now moves every tie cell that serves only
the moved registers (``flow/snowbell/cts_trunk.tcl``; run 21's log:
``gather: 3 tie cells moved with the pclk registers``), and run 21 has that
pin under the limit.

The others (a ``u_egress`` gate and four crossbar pins, 322.7 to 328.9 ps)
come from the global-route stages. The slow stage repairs slew and then
routes the whole design again after its setup repair, which left 38 misses
at SS on run 20, and the fast stage repairs slew at FF only. Nothing
repaired SS slew after that (35 misses before detailed routing). Run 21
added a slew-only pass at SS after the fast stage. It reached 0 misses
twice, but each whole new global route that followed moved other nets
(12, then 23 misses), and run 21's routed top read 19, then 9 after the
Vt pass, the worst 427 ps on ``u_crossbar/_17517_/A2``. The pass now routes
only the nets that it changed (``global_route -start_incremental`` and
``-end_incremental``). On run 21's global-route database::

  [INFO FLW-0940] eco before: hold 16.9 ps, setup -12.1 ps, slew misses 9, capacitance misses 0
  [INFO FLW-0940] eco after the slew repair: hold 16.9 ps, setup -2.1 ps, slew misses 0, capacitance misses 0
  [INFO FLW-0940] eco after global routing of the changed nets, round 1: hold 16.9 ps, setup -2.1 ps, slew misses 0, capacitance misses 0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slew, sign-off
     - Run 20
     - Run 21
     - Run 20, routed slew ECO
   * - Pins over 320 ps, SS / TT / FF
     - 6 / 1 / 1
     - 9 / 4 / 4
     - 0 / 0 / 0
   * - Synchronizer RESETN (tie net)
     - 335.5 ps
     - under the limit
     - under the limit (tie moved)
   * - Misses at SS before detailed routing
     - 35
     - 23
     - (0 in the incremental trial above)

On the routed block, a last stage now does the same for what is left:
``make snowbell-slew-eco`` moves tie cells whose nets span 20 um or more
next to their loads, repairs slew at SS and routes the changed nets again.
On run 20 it moved 57 tie cells and put 109 buffers on 112 nets, and the
sign-off then passed electrical at every corner
(``runs/snowbell/route-r20-slew.rst``). Not checked: the incremental
slew-only pass at global routing has not been followed by a detailed route
yet.
