===================================
Top level: placement and its timing
===================================

The top was placed with ORFS's ``place`` stage: timing- and
routability-driven global placement at a density of 0.78, port buffers,
``repair_design``, setup repair at the slow and fast corners
(``flow/common/place_repair.tcl``) and detailed placement. Every run used
``NUM_CORES`` = 4 and the synthesized netlist of 21:12 (42,441 cells).
Clocks are ideal at this stage, and the figures below are from
``estimate_parasitics -placement`` with ``sdc/snowbell.sdc``.

Partition views
===============

The first run used the provisional partition view written from the outline
and the port budgets. Once the partition had a placed database, we wrote its
abstract with ``write_timing_model`` and ``write_abstract_lef``. The LEF is
good, but the timing model is not usable yet, for two reasons::

  0.00    0.00 ^ u_carrier3/clk_core (carrier)
       -2620.62 -1633.37   macro clock tree delay
       -2327.60   slack (VIOLATED)

The model was written before the partition's clock tree, so the unbuffered
clk_core net puts 2.6 to 5.6 ns of clock path into it. And it has no arc at
all on the pins whose registers are on the partition's own d2 and d4
(ingress, CE, segment, line and relay pins), so the top's d4 group reported
``No paths found``. The placed runs therefore take the LEF of the placed
partition and the Liberty from the budgets, which times every pin against
clk_core, with the multicycles of ``sdc/snowbell_partitions.sdc``. All
timing through a partition pin below rests on those budgets and is an
estimate.

Runs
====

Run 1 (provisional view) spent its repair on ``u_carrier3/test_mode`` at
-196 ps. The top gave scan_en and test_mode the partition's own 450 ps
budget at the port, which leaves nothing for the wire to the end
partitions. The port budget is now 100 ps.

Run 3 and 4 stopped in detailed placement::

  [WARNING DPL-0011] Padding check failed (4).
   u_window/g_file\[0\].u_file/u_ram
  [ERROR DPL-0033] detailed placement checks failed.

No padding was set. Moving a regfile down by one row cleared it, by two rows
did not: the legalizer wants a macro's bottom edge in an MX row. The
fakerams happened to sit that way, the regfiles did not. The macro script
now steps each macro's bottom edge down, on the M4 tracks, into an MX row,
so the regfiles' top edges stand 0.156 um under the north strip. It also
puts every macro on the site grid.

Run 5 placed the whole design:

============================  ==========  ==========  ==========
Figure                        run 1 (gp)  run 3 (gp)  run 5
============================  ==========  ==========  ==========
Partition view                budgets     LEF from    LEF from
                                          placed      placed
                                          partition,  partition,
                                          budgets     budgets
Stage reached                 resize      detail      detail
                              (stopped)   (failed)    placement
Core WNS, slow (ps)           -196        -179        -179
Core WNS, top registers only              +40         +40
d2 WNS, slow (ps)             +12         +13         +33
d4 WNS, slow (ps)             -51         -51         -38
TNS, slow (ns)                            -27.0       -27.0
Hold WNS, fast (ps)                       -18.9       -19.9
Top region use                            0.708       0.708
Overflowed tiles (placer)     23.8%       23.9%       26.0%
============================  ==========  ==========  ==========

The top region use counts the SRAMs and every cell inside the region
(target 52%). The overflow is the global placer's own routability estimate
at its last iteration, not a global route.

Worst paths of run 5
====================

All slow corner, ideal clocks.

======  =====================================  =======  =====  ==================================
Clock   Path                                   Slack    Depth  Cause
======  =====================================  =======  =====  ==================================
core    u_carrier1/relay_in_cfg_addr[0] to     -179 ps  0      The relay budgets (0.45 ns out,
        u_carrier0/cfg_addr[0]                                 0.45 ns in) sum to less than one
                                                               core period. Same for every cfg
                                                               bit of carrier 0 and 3.
core    c0/c3 cfg_rdata via the relays to      -19 ps   3      Relay output budget plus 200 um
        u_regs/response_data[0]                                to apb_regs.
core    u_window/bitmap[14][28] to             +40 ps   16     Window test and release step in
        u_release/rx_next[8][2]                                one core cycle (891 ps of logic).
d2      u_clocks/u_sync_core/stages[1] to      +37 ps   21     The core reset enters the
        u_alloc/shared_held[13]                                allocator's d2 logic through
                                                               count_derive, one core period.
d4      u_carrier1/in_ready to in1_ready       -38 ps   2      80 ps left between the partition's
                                                               2.1 ns and the port's 1.9 ns.
pclk    apb_prdata[0]                          +4867    1
======  =====================================  =======  =====  ==================================

Hold at the fast corner is -19.9 ps on the fakeram write data (the macro
needs about 50 ps) and -4.3 ps on the first div_sync register. The flow
repairs hold after the clock tree, which is the next stage.

``scripts/check_floorplan.tcl`` on run 5 passes everything but the top region
use, 0.708 against 0.42 to 0.62. On a copy with one regfile turned R180,
carrier 2 unmirrored and apb_psel moved to the north edge it fails seven
times::

  FAIL: apb_psel is on the north edge, not east
  FAIL: u_carrier2 is R0, not MY
  FAIL: u_window/g_file\[0\].u_file/u_ram is R180, only R0 and MY keep its pins usable
  FAIL: 5 shared pin channels in the SRAM row, not 6
  FAIL: apb_psel is outside the east column

What failed or was not checked
==============================

- Core setup fails by 179 ps on the partition-to-partition cfg relay and by
  19 ps on the relayed cfg read data, d4 by 38 ps on in_ready. All three
  follow from the partition budgets, not from the top's logic.
- The top region is 71% used, against 52%, because the RTL is 2.8 times the
  top's estimate.
- No global route was run, no clock tree built, no hold repaired.
- The placed design's own drop was not analysed, only the floorplan grid with
  the SRAMs.

.. image:: place.png
