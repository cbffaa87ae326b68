==============================
Top level: floorplan and grid
==============================

The floorplan comes from ``flow/outline.mk`` and the masters' sizes alone:
``flow/snowbell/macros.tcl`` places the partitions at the outline's origins
and builds the SRAM row from the macro widths, ``flow/snowbell/pdn.tcl``
lays the grid, and ``flow/snowbell/pins.tcl`` puts every port under the pin
it serves. The partition view was the provisional one from the outline at
first and the abstract of the partition's placed database from 21:34 on.

Outline
=======

================================  =======================================
Item                              Value
================================  =======================================
Die                               547.56 x 91.26 um (6.0 : 1)
Core (rows)                       547.56 x 90.72 um, one row short of the
                                  north and south die edges
Strips                            4.32 um (16 rows, 15 inside the core)
Partitions                        76.032 x 82.62 um, carrier 0 and 1 in
                                  R0, carrier 2 and 3 in MY
Partition channels                10.032 and 9.984 um
Top region                        218.424 um wide
East column                       4.992 um
SRAM row                          212.2 um of macros, 3.116 um free at
                                  the west end
Pin channels in the row           6, of 7.516 to 7.526 um
Pins                              788 south, 191 north, 83 east
================================  =======================================

``place_macro`` moves each partition onto the M4 and M5 pin tracks, which
shifts carrier 1 to 3 by up to 0.048 um from the outline; the check allows
0.1 um. The SRAMs stand on the site grid, so units that stand back to back
are up to 0.02 um apart, and each macro's bottom edge lies in an MX row,
which the legalizer requires (see the placement record). The regfiles' top
edges are therefore 0.156 um under the north strip.

The first floorplan stopped in the macro step because the stock macro placer
still ran after the script and treated the partitions with its 10 um halo::

  [ERROR MPL-0006] Found macro that does not fit in the core.
  Name: u_carrier0    Macro + Halos 96.90 x 103.16, Core 550.80 x 91.80

``MACRO_PLACE_HALO`` is now 0, and the placer only reports every macro as
fixed. Three more faults showed on the way and are fixed in the scripts:

- The kept clock roots and every ICG were do-not-touch, so ``global_connect``
  skipped their supply pins (``ODB-0383``). The grid script releases the flag
  around ``global_connect``, and only the roots in ``u_clocks`` are kept.
- With the core reaching the die edge, the outermost rails lost their vias
  (``PDN-0195``, 15,300 vias on one rail) and pdngen put rails and straps
  into the supply pins on the west and east edges. The core now stops one row
  short of the north and south edges, and the pins are remade from their M9
  straps.
- The regfiles, 8.36 um wide, got too few M4 to M5 vias from the 5.4 um
  straps (``PDN-0110``, 88 missing vias). The SRAMs now have their own M5
  straps every 2.16 um.

Static IR drop at the floorplan
===============================

``flow/snowbell/ir.tcl`` feeds each rail at 39 bumps, a lattice of
42.1 x 30.4 um with VSS half a column from VDD, and each bump as the points
every 2 um along the M9 straps of its rail under a 16 um pad (567 points a
rail). The SRAMs draw 1.8 mW per fakeram_256x64 and 1.2 mW per
fakeregfile_128x64 (19.2 mW), at 0.7 V::

  Net              : VDD
  Total power      : 1.92e-02 W
  Worstcase IR drop: 1.02e-02 V
  Percentage drop  : 1.46 %
  Net              : VSS
  Worstcase IR drop: 1.07e-02 V
  Percentage drop  : 1.53 %

Both rails are within the top's share of 2.5%. The figure leaves out the
partitions' and the top cells' own current, which the floorplan does not
have yet (cells unplaced, partition power unknown), so it is a lower bound.
The feed points are in ``build/snowbell/ir/power_sources.toml`` for the
sign-off configuration's ``power.sources``.

Check
=====

``scripts/check_floorplan.tcl`` on the floorplan passed the partitions,
channels, east column, SRAM orientation and pin channels, pin sides and the
supply pins. It failed, as it must on a floorplan, on the unplaced cells and
on the top region's use (0.379, macros only). The first check also found the
strips one row short, which is the row the core gives up at each edge, so
the strips are now measured from the core edge.

.. image:: floorplan.png
