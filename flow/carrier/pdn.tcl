# Carrier power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The straps repeat every 5.4 um (20 rows). The top's M7 straps land on the
# M6 pins, so inside the partition the current only runs from M6 down to the
# rails and along at most 2.7 um of rail.
define_pdn_grid -name carrier -voltage_domains CORE -pins M6
add_pdn_stripe -grid carrier -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid carrier -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid carrier -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid carrier -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid carrier -layers {M1 M2}
add_pdn_connect -grid carrier -layers {M2 M5}
add_pdn_connect -grid carrier -layers {M5 M6}
