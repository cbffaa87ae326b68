# Top floorplan hook

# Kit cells placed by hand in the RTL
# The clock roots must survive buffer removal and sizing.
source [file join [file dirname [info script]] .. common keep.tcl]
keep_instances 1

source [file join [file dirname [info script]] .. common scan_swap.tcl]
