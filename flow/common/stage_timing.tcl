# Wire parasitics and derates for every stage after synthesis
# ORFS hands each stage the SDC that write_sdc gave, and write_sdc drops
# set_timing_derate, so the level's environment file is read again here,
# right after the stage's SDC.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_ENVIRONMENT_SDC)
