# Setup repair after global placement, at both corners, before legalization
estimate_parasitics -placement
repair_timing_helper -setup

# Supply pins of the repair buffers
source [file join [file dirname [info script]] supply_connect.tcl]
