# Snowbell top clocks in functional mode (ps)

# Core
create_clock -name core -period 1017.25 [get_ports clk_core]

# Divided clock
# d2 is declared on the GCLK pin of the top's own divider ICG in top_clocks.
# The ICG passes one core pulse in two, so the waveform is edges 1, 2 and 5
# of core: high for half a core period, then low for one and a half.
set d2_root [get_pins -hierarchical */u_gate_d2/u_icg/GCLK]
create_generated_clock -name d2 -source [get_ports clk_core] -master_clock core -edges {1 2 5} $d2_root

# Ingress clock
# No top register runs on d4, because the ingress registers sit inside the
# partitions and each partition makes its own d4. The ingress ports are
# therefore timed against a virtual d4 that rises with every fourth core edge,
# like the decoder's divider.
create_clock -name d4 -period 4069 -waveform {0 508.625}

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core]
set_clock_uncertainty -setup 60 [get_clocks d2]
set_clock_uncertainty -setup 120 [get_clocks d4]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# APB crossings
# pclk is asynchronous to core. Every path between them enters a sync_bit
# two-stage synchronizer or is held stable by the four-phase handshake, so
# only the wire and logic delay is bounded, to one core period, and the hold
# check, which has no meaning between unrelated clocks, is dropped, towards d2
# as well. No pclk register reaches a d2 register, but scan_en and
# test_mode carry a pclk budget for the pclk registers, and with the hold
# check left towards d2 the flow put 17 hold buffers on scan_en to delay it
# past the d2 tree, 300 ps after pclk's (top run 20). The bound starts at
# registers only: a test port that reaches both domains keeps the budget of
# its own clock.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {core d2}]
# Same bound for the way back: the handshake acknowledge and the read data
# that the pclk side samples only after the acknowledge is synchronized.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]
