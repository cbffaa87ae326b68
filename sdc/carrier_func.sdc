# Carrier sign-off constraints, functional mode
source sdc/carrier_clocks.sdc
source sdc/carrier_environment.sdc

# test_mode is 0 in functional operation, which keeps the divider ICGs on
# their phase-counter enables.
set_case_analysis 0 [get_ports test_mode]

source sdc/carrier_budgets.sdc
