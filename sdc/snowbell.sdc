# Snowbell top constraints for the implementation flow
# test_mode and scan_en stay free here. OpenSTA passes no edge through an ICG
# whose SE is held at 1, so holding them would leave the registers behind the
# clock gates untimed and unrepaired.
source sdc/snowbell_clocks.sdc
source sdc/snowbell_environment.sdc
source sdc/snowbell_partitions.sdc
source sdc/snowbell_budgets.sdc
source sdc/snowbell_test_ports.sdc

# scan_en and test_mode change only in scan shift, where every clock runs at
# 10 ns and sign-off's shift mode times them, and functional operation holds
# both at 0. Their setup at the functional clocks is no real path. Hold stays
# timed, so the flow still repairs the shift paths.
set_false_path -setup -from [get_ports {scan_en test_mode}]
