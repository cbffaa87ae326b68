=====================================
Top level: first synthesis and size
=====================================

The top was synthesized with ``flow/common/synth.tcl`` (hierarchy kept, LVT
first, then RVT and SLVT, no adder map, ABC at 1,017 ps) and the four
``carrier`` instances as black boxes. The carrier's Liberty view comes first
in the library list, so yosys drops the carrier RTL and keeps its ports. The
12 SRAMs come from the kit's fakeram and fakeregfile views.

Cell count
==========

``flow/common/cell_count.py`` counted the netlist after each synthesis. The
RTL changed between the two runs, and both are far above the top's estimate
of 15,000 cells and above the specification's limit of 30,000::

  instance                    module                         cells   logic
  u_crossbar                  write_crossbar                 12328   11258
  u_alloc                     chunk_alloc                     8567    7819
  u_release                   window_release                  6698    6222
  u_window                    reorder_window                  4527    3562
  u_count                     count_derive                    4325    4064
  u_egress                    egress                          2880    2687
  u_regs                      apb_regs                        1959    1754
  total                                                      42441   38512

==============================  ========  ========
Figure                          20:30     21:12
==============================  ========  ========
Cells                           61,946    42,441
Standard-cell area (um2)        8,600     6,380
Flops swapped to scan           13,970    (see floorplan)
Top region use with SRAMs       84%       72%
==============================  ========  ========

The top region is 218.4 x 82.6 um (18,047 um2) and the 12 SRAMs take
6,605 um2 of it by their Liberty area. At 52% it could hold about 2,800 um2
of cells, so the present RTL needs either a wider top region or a smaller
crossbar and allocator, whose write FIFOs and link table are flops. This
is the main open point of the top's floorplan, and no setting here hides it.

What was not done
=================

No per-unit logic depth was measured at synthesis; the timing notes come
from the placed database.
