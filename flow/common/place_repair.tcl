# Setup repair after global placement, at both corners, before legalization
estimate_parasitics -placement
repair_timing_helper -setup

# Supply pins of the repair buffers
global_connect
