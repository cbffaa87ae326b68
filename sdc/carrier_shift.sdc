# Carrier sign-off constraints, scan shift (ps)

# Clocks
# scan_en and test_mode are left free, because OpenSTA passes no edge through
# an ICG whose SE is held at 1 and would leave every gated register out of
# the shift timing.
create_clock -name core -period 10000 [get_ports clk_core]
set d2_root [get_pins -hierarchical */u_gate_d2/u_icg/GCLK]
set d4_root [get_pins -hierarchical */u_gate_d4/u_icg/GCLK]
# In shift test_mode bypasses the dividers, so d2 and d4 follow clk_core at
# the 10 ns tester rate, from the GCLK pins of the divider ICGs.
create_generated_clock -name d2 -source [get_ports clk_core] -master_clock core -divide_by 1 $d2_root
create_generated_clock -name d4 -source [get_ports clk_core] -master_clock core -divide_by 1 $d4_root
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source sdc/carrier_environment.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core]
set at_d2 [at_mean_arrival d2]
set at_d4 [at_mean_arrival d4]

set d4_in [get_ports {in_data* in_valid in_first in_last in_bytes* in_harq* in_ndi in_slot*}]
set d4_out [get_ports in_ready]
set d2_in [get_ports {line_credit relay_out_line_credit relay_in_line_*} -filter "direction == input"]
set d2_out [get_ports {ce_* seg_* line_* relay_out_line_* relay_in_line_credit} -filter "direction == output"]
set core_in [get_ports {cfg_* relay_in_cfg_* relay_out_cfg_* div_sync scan_en test_mode scan_in*} -filter "direction == input"]
set core_out [get_ports {cfg_* relay_in_cfg_* relay_out_cfg_* scan_out*} -filter "direction == output"]

set_input_delay {*}$at_d4 -max 3200 $d4_in
set_input_delay {*}$at_d4 -min 0 $d4_in
set_output_delay {*}$at_d4 -max 3200 $d4_out
set_output_delay {*}$at_d4 -min 0 $d4_out
set_input_delay {*}$at_d2 -max 3200 $d2_in
set_input_delay {*}$at_d2 -min 0 $d2_in
set_output_delay {*}$at_d2 -max 3200 $d2_out
set_output_delay {*}$at_d2 -min 0 $d2_out
set_input_delay {*}$at_core -max 3200 $core_in
set_input_delay {*}$at_core -min 0 $core_in
set_output_delay {*}$at_core -max 3200 $core_out
set_output_delay {*}$at_core -min 0 $core_out

# Raw reset
# rst_n takes no part in shift and keeps its functional budget.
# Its bound ignores clock latency, so the delay counts from the clock's
# source and not from the registers' mean arrival.
set_input_delay -clock core -max 550 [get_ports rst_n]
set_input_delay -clock core -min 0 [get_ports rst_n]
# rst_n is asynchronous and only reaches the reset synchronizers, so its path
# is bounded to 1 ns from the pin instead of being timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Removal is not checked for the same reason.
set_false_path -hold -from [get_ports rst_n]
