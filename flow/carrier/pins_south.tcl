# South edge: ingress, CE, segment and scan pins, placed under their logic
set_io_pin_constraint -region bottom:* -pin_names [get_ports {in_* ce_* seg_* scan_in* scan_out*}]
