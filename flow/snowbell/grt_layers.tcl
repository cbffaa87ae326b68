# Global-route layer adjustments of the top
# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL) and again by the
# fast-corner stage after the platform's settings (GRT_LAYERS_TCL), not at
# the floorplan, so that routability-driven placement keeps the platform's
# 0.25. With 0.25 on every layer, top run 15 routed globally without
# overflow, and detailed routing then left 44,334 violations after its first
# pass, 35,000 of them on M2 to M4 (end-of-line keep-outs, shorts and
# spacing at pin level), while M5 carried 68,306 um and M7 9,398 um
# (runs/snowbell/route-r15.rst). The capacity that global routing sees on
# the pin layers is cut further, so that it takes wires up to M5 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M6 0.25
set_global_routing_layer_adjustment M7 0.15
