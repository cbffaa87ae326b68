# Top floorplan hook

# Kit cells placed by hand in the RTL
# The clock roots must survive buffer removal and sizing.
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(KEEP_INSTANCES) {
    if { [string match $pattern [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
}

source [file join [file dirname [info script]] .. common scan_swap.tcl]
