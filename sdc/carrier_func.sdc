# Carrier sign-off constraints, functional mode
source sdc/carrier_clocks.sdc
source sdc/carrier_environment.sdc

# scan_en and test_mode are 0 in functional operation, which keeps every
# scan mux on its functional input and the divider ICGs on their phase
# enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source sdc/carrier_budgets.sdc
