# Snowbell top sign-off constraints, scan shift (ps)

# Clocks
# In shift test_mode bypasses the divider, so d2 follows clk_core at the 10 ns
# tester rate. scan_en and test_mode are still left free, because OpenSTA
# passes no edge through an ICG whose SE is held at 1 and would leave every
# gated register out of the shift timing.
create_clock -name core -period 10000 [get_ports clk_core]
set d2_root [get_pins -hierarchical */u_gate_d2/u_icg/GCLK]
create_generated_clock -name d2 -source [get_ports clk_core] -master_clock core -divide_by 1 $d2_root
create_clock -name d4 -period 10000
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# APB crossings
# pclk stays asynchronous to clk_core in shift. Paths between them enter a
# synchronizer or the handshake, so only their delay is bounded.
# The bound starts at registers only, so scan_en and test_mode, which reach
# both domains, keep their port budget. Hold towards d2 is dropped too: no
# pclk register reaches d2, and the pclk budget of scan_en would otherwise be
# timed against the d2 registers' SE pins (top run 20: -1.2 ps at FF).
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {core d2}]
# Same for the acknowledge and read data on the way back.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]

source sdc/snowbell_environment.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core]
set at_d2 [at_mean_arrival d2]
set at_pclk [at_mean_arrival pclk]

set d4_in [get_ports in* -filter "direction == input"]
set d4_out [get_ports in*_ready]
set d2_in [get_ports eg_credit]
set d2_out [get_ports {ce* seg* eg_*} -filter "direction == output"]
# Chain 19 runs on pclk, so its two ports count from that clock.
set core_in [get_ports {div_sync scan_en test_mode}]
set core_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_in [get_ports "scan_in\[$bit\]"]
  lappend core_out [get_ports "scan_out\[$bit\]"]
}
set pclk_in [concat [get_ports apb_* -filter "direction == input"] [get_ports {scan_in[19]}]]
set pclk_out [concat [get_ports apb_* -filter "direction == output"] [get_ports {scan_out[19]}]]

source sdc/snowbell_ingress_clock.sdc
set_input_delay {*}$at_d4 -max 3000 $d4_in
set_input_delay {*}$at_d4 -min 0 $d4_in
set_output_delay {*}$at_d4 -max 3000 $d4_out
set_output_delay {*}$at_d4 -min 0 $d4_out
set_input_delay {*}$at_d2 -max 3000 $d2_in
set_input_delay {*}$at_d2 -min 0 $d2_in
set_output_delay {*}$at_d2 -max 3000 $d2_out
set_output_delay {*}$at_d2 -min 0 $d2_out
set_input_delay {*}$at_core -max 3000 $core_in
set_input_delay {*}$at_core -min 0 $core_in
set_output_delay {*}$at_core -max 3000 $core_out
set_output_delay {*}$at_core -min 0 $core_out
set_input_delay {*}$at_pclk -max 3000 $pclk_in
set_input_delay {*}$at_pclk -min 0 $pclk_in
set_output_delay {*}$at_pclk -max 3000 $pclk_out
set_output_delay {*}$at_pclk -min 0 $pclk_out
# scan_en and test_mode reach the pclk registers too, whose hold the
# core-to-pclk exception would drop.
set_input_delay {*}$at_pclk -max 3000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$at_pclk -min 0 -add_delay [get_ports {scan_en test_mode}]

# Raw resets
set_input_delay -clock core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn only reach reset synchronizers, so their wires are
# bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is not checked for the same reason.
set_false_path -hold -from [get_ports {rst_n presetn}]
