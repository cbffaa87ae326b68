# Snowbell top sign-off constraints, functional mode
source sdc/snowbell_clocks.sdc
source sdc/snowbell_environment.sdc

# scan_en and test_mode are 0 in functional operation, which keeps every
# scan mux on its functional input and the divider ICG on its phase enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source sdc/snowbell_partitions.sdc
source sdc/snowbell_budgets.sdc
