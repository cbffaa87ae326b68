# Top power grid: rails and M5/M6 straps in the top rows, M7 across the
# partitions, an M8/M9 mesh under the bumps

# Supplies
# global_connect skips instances marked do-not-touch, so the kept clock roots
# are released for the connection and marked again after it.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Top rows
# Rails and M5/M6 straps as in the partition, every 5.4 um. pdngen leaves out
# the M5 and M6 straps over the partitions, whose LEF blocks M1 to M6, and
# keeps them over the SRAMs, which block only up to M4.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# Partition and mesh layers
# M7 runs across the partitions to land on their M6 supply pins. It is also
# the top's only signal layer over them, so its straps take about a tenth of
# the tracks. M8 and M9 are power only and get wide straps, and the M9
# straps are the block's supply pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.7

# Vias
# Default via arrays between M6 and M7 stand 34 nm apart where the rules want
# 45, and those between M8 and M9 break the GDS wires check, so both get a
# cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Block edges
# A followpin rail on a row boundary that is also a block's north or south
# edge lies half over the block's M1 and M2 obstructions (top run 18: 12
# shorts at y 95.04 um). The rows that touch those edges are cut
# (MACRO_ROWS_HALO_Y, one row), and a halo of 0.1 um above and below each
# block takes the top grid's rails there away. It stays under the 0.27 um
# row, so the next rail out, which powers the first whole row, is kept.
set block_halo {0 0.1 0 0.1}

# Partitions
# Their supply pins are the M6 straps of their own grid, reached from the
# M7 straps above.
define_pdn_grid -name partitions -macro -cells carrier -voltage_domains CORE \
  -halo $block_halo -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply pins are M4 rails across the whole macro. A regfile is only
# 8.36 um wide, so the straps over the macros repeat every 2.16 um to give
# every rail several vias.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo $block_halo -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
