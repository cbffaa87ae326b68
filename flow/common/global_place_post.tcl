# After global placement: scan chains by location, then supplies
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] supply_connect.tcl]
