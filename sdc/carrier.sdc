# Carrier constraints for the implementation flow
# test_mode and scan_en stay free here. OpenSTA passes no edge through an ICG
# whose SE is held at 1, so holding them would leave the registers behind the
# clock gates untimed and unrepaired.
source sdc/carrier_clocks.sdc
source sdc/carrier_environment.sdc
source sdc/carrier_budgets.sdc
