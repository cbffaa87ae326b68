# Carrier clocks in functional mode (ps)

# Core
create_clock -name core -period 1017.25 [get_ports clk_core]

# Divided clocks
set d2_root [get_pins -hierarchical */u_gate_d2/u_icg/GCLK]
set d4_root [get_pins -hierarchical */u_gate_d4/u_icg/GCLK]
# Both sit on the GCLK pins of the divider ICGs in carrier_clocks, never on
# the phase counter, because the tree builder stops on a generated clock that
# sits on a register output.
create_generated_clock -name d2 -source [get_ports clk_core] -master_clock core -divide_by 2 $d2_root
create_generated_clock -name d4 -source [get_ports clk_core] -master_clock core -divide_by 4 $d4_root

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core]
set_clock_uncertainty -setup 60 [get_clocks d2]
set_clock_uncertainty -setup 120 [get_clocks d4]
set_clock_uncertainty -hold 8 [all_clocks]
