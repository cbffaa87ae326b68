# Snowbell top constraints for the implementation flow
# test_mode and scan_en stay free here. OpenSTA passes no edge through an ICG
# whose SE is held at 1, so holding them would leave the registers behind the
# clock gates untimed and unrepaired.
source sdc/snowbell_clocks.sdc
source sdc/snowbell_environment.sdc
source sdc/snowbell_partitions.sdc
source sdc/snowbell_budgets.sdc
source sdc/snowbell_test_ports.sdc
