# Supply pins of the cells that placement added
# Timing-driven placement and repair insert buffers after the grid step's
# global_connect, and those cells would keep floating supply pins. The kept
# clock roots are released for the moment, because global_connect skips the
# pins of a dont_touch instance.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
