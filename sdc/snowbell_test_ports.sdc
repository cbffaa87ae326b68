# Test inputs with scan_en and test_mode free (ps)
# They reach every scan mux and clock gate of the top and the partitions, so
# they are timed as core inputs. A partition expects them 450 ps after its
# clock at its own pins, and the wire from the middle of the north edge to
# the end partitions takes most of that, so the port gets 100 ps.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$at_core -max 100 $test_inputs
set_input_delay {*}$at_core -min 0 $test_inputs

# They reach the pclk registers too, where the core-to-pclk exceptions drop
# hold, so they get a pclk budget as well.
set_input_delay {*}$at_pclk -max 100 -add_delay $test_inputs
set_input_delay {*}$at_pclk -min 0 -add_delay $test_inputs
