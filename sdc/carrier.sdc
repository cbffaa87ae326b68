# Carrier constraints for the implementation flow
# test_mode and scan_en stay free here. OpenSTA passes no edge through an ICG
# whose SE is held at 1, so holding them would leave the registers behind the
# clock gates untimed and unrepaired.
source sdc/carrier_clocks.sdc
source sdc/carrier_environment.sdc
source sdc/carrier_budgets.sdc

# Test inputs
# scan_en and test_mode change only in scan shift, where every clock runs at
# 10 ns and sign-off's shift mode times them, and functional operation holds
# both at 0. Setup at the functional clocks is therefore no real path, and
# chasing it would buffer the 5,500-pin scan enable for nothing. Hold stays
# timed, so the flow still repairs the shift paths.
set_false_path -setup -from [get_ports {scan_en test_mode}]
