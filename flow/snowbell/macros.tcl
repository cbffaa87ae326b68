# Partitions, SRAM row and keep-outs of the top
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set strip $::env(OUTLINE_STRIP)

global site_width

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Snap down to a pitch so that M4 and M5 pins stay on their tracks
proc on_track {value {pitch 0.048}} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Snap up to the placement sites, so that the rows cut around every macro
# end on whole sites.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc on_site {value} {
  global site_width
  return [expr {ceil($value / $site_width - 1e-6) * $site_width}]
}

# Bottom edge of a macro, on an M4 track and inside a row of orientation MX.
# The legalizer flags a macro whose bottom edge sits in an R0 row (DPL-0011,
# reported as a padding check), so the edge steps down a track at a time.
proc macro_bottom {top height} {
  set y [on_track [expr {$top - $height}]]
  for {set step 0} {$step < 12} {incr step} {
    set dbu_y [ord::microns_to_dbu $y]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if { $dbu_y >= [$box yMin] && $dbu_y < [$box yMax] } {
        if { [$row getOrient] eq "MX" } {
          return $y
        }
        break
      }
    }
    set y [expr {$y - 0.048}]
  }
  utl::error FLW 924 "macros: no MX row within 12 tracks under $top"
}

# Partitions
# Carriers 2 and 3 are mirrored so that their line and relay pins face the
# centre. place_macro moves each copy onto the pin tracks.
set partitions [instances_of carrier]
if { [llength $partitions] != 4 } {
  utl::error FLW 920 "macros: expected 4 carrier partitions, found [llength $partitions]"
}
foreach name $partitions origin {CARRIER0 CARRIER1 CARRIER2 CARRIER3} orient {R0 R0 MY MY} {
  set x $::env(OUTLINE_${origin}_X)
  place_macro -macro_name $name -location [list $x $::env(OUTLINE_CARRIER_Y)] -orientation $orient
}

# Channel rows
# Repair puts buffers of long nets on the straight line between their ends,
# which can be a channel, and a cell there reaches the top region only across
# a partition, where the top has no horizontal layer (top run 13: APB buffers
# in carrier 2's channel overflowed global routing). The channels' rows are
# therefore cut out, and the legalizer moves such buffers to the strips.
set channel_y0 [ord::microns_to_dbu $::env(OUTLINE_CARRIER_Y)]
set channel_y1 [ord::microns_to_dbu [expr {$::env(OUTLINE_CARRIER_Y) + $::env(CARRIER_HEIGHT)}]]
foreach west {CARRIER0 CARRIER2} east {CARRIER1 CARRIER3} {
  set x0 [ord::microns_to_dbu [expr {$::env(OUTLINE_${west}_X) + $::env(CARRIER_WIDTH)}]]
  set x1 [ord::microns_to_dbu $::env(OUTLINE_${east}_X)]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $channel_y0 || [$box yMax] > $channel_y1 || [$box xMin] >= $x0 || [$box xMax] <= $x1 } {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set step [$row getSpacing]
    set sites [$row getSiteCount]
    set left [expr {($x0 - $origin_x) / $step}]
    set right [expr {($x1 - $origin_x + $step - 1) / $step}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $step
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right * $step}] $origin_y $orient HORIZONTAL [expr {$sites - $right}] $step
    incr cut
  }
  utl::info FLW 926 "macros: $cut rows cut at the channel east of [string tolower $west]"
}

# SRAM row
# Each bank's two halves, and each pair of regfiles, face one shared pin
# channel: the west one mirrored, the east one in R0, since the pins sit on
# the west edge and may not rotate. The units stand back to back, banks 0 and
# 1 to the west, the regfiles in the centre under the clock entry, banks 2
# and 3 to the east.
set rams [instances_of fakeram_256x64]
set files [instances_of fakeregfile_128x64]
if { [llength $rams] != 8 || [llength $files] != 4 } {
  utl::error FLW 921 "macros: expected 8 payload SRAMs and 4 regfiles, found [llength $rams] and [llength $files]"
}
set units [list \
  [lrange $rams 0 1] [lrange $rams 2 3] \
  [lrange $files 0 1] [lrange $files 2 3] \
  [lrange $rams 4 5] [lrange $rams 6 7]]

set pin_channel 7.5
set row_width [expr {6 * $pin_channel}]
foreach name [concat $rams $files] {
  set master [[[$block findInst $name] getMaster] getName]
  set row_width [expr {$row_width + [lindex [master_size $master] 0]}]
}
set region_x $::env(OUTLINE_TOP_REGION_X)
set region_width $::env(OUTLINE_TOP_REGION)
set end_gap [expr {($region_width - $row_width) / 2.0}]
if { $end_gap < 1.0 } {
  utl::error FLW 922 "macros: the SRAM row of $row_width um does not fit the $region_width um top region"
}
utl::info FLW 923 [format "macros: SRAM row %.3f um in a %.3f um top region, %.3f um free at each end" \
  $row_width $region_width $end_gap]

set x [expr {$region_x + $end_gap}]
set row_top [expr {$die_height - $strip}]
set channels {}
foreach unit $units {
  lassign $unit west east
  lassign [master_size [[[$block findInst $west] getMaster] getName]] width height
  set x [on_site $x]
  set y [macro_bottom $row_top $height]
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  set channel_x [expr {$x + $width}]
  lappend channels [list $channel_x $y [expr {$channel_x + $pin_channel}] $row_top]
  set x [on_site [expr {$channel_x + $pin_channel}]]
  lassign [master_size [[[$block findInst $east] getMaster] getName]] width height
  set y [macro_bottom $row_top $height]
  place_macro -macro_name $east -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $width}]
}

# Cells placed before the macros
# The tie cells of the partitions' tied inputs were put beside the pins while
# every partition still sat at the origin. Global placement places them again,
# so they are left unplaced here, out of the way of the grid and its checks.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus NONE
  }
}

# Keep-outs
# The placer would fill the pin channels with logic, and global routing then
# overflows at their mouths. Soft blockages keep the logic out and still let
# repair put hold and port buffers there.
proc soft_blockage {box} {
  lassign $box x0 y0 x1 y1
  set dbu [expr {[[ord::get_db_tech] getDbUnitsPerMicron]}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
foreach channel $channels {
  soft_blockage $channel
}

# The partition channels carry only the relay buses, straight across on M4.
set width $::env(CARRIER_WIDTH)
foreach west {CARRIER0 CARRIER2} east {CARRIER1 CARRIER3} {
  set x0 [expr {$::env(OUTLINE_${west}_X) + $width}]
  soft_blockage [list $x0 $strip $::env(OUTLINE_${east}_X) $row_top]
}
