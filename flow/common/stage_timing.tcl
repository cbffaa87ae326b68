# Wire parasitics and derates for every stage after synthesis
# ORFS hands each stage the SDC that write_sdc gave, and write_sdc drops
# set_timing_derate, so the level's environment file is read again here,
# right after the stage's SDC.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, while the trees run on M5 at
# about 19, so insertion estimates before routing would be far too long.
set_wire_rc -clock -layer M5
source $::env(TIMING_ENVIRONMENT_SDC)
