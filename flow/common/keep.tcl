# dont_touch on the kit cells that the RTL places by hand (KEEP_INSTANCES)
proc keep_instances { value } {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(KEEP_INSTANCES) {
      if { [string match $pattern [$inst getName]] } {
        $inst setDoNotTouch $value
      }
    }
  }
}
