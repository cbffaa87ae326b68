# Carrier floorplan hook

# Kit cells placed by hand in the RTL
# The core clock-root buffer matches the divider ICGs' delay and must survive
# buffer removal and sizing. The ICGs themselves stay free, because a
# dont_touch SE pin stops the buffering of scan_en.
source [file join [file dirname [info script]] .. common keep.tcl]
keep_instances 1

source [file join [file dirname [info script]] .. common scan_swap.tcl]
