# Snowbell top level: implementation settings for sign-off
include = ["signoff/snowbell.limits.toml", "signoff/snowbell_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/snowbell/results/asap7/snowbell/base/1_2_yosys.v"
odb = "build/snowbell/results/asap7/snowbell/base/6_final.odb"
gds = "build/snowbell/results/asap7/snowbell/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/snowbell_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/snowbell_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "carrier"
lef = "build/carrier/views/carrier.lef"
gds = "build/carrier/views/carrier.gds"
lib = { slow = "build/carrier/views/carrier_slow.lib", fast = "build/carrier/views/carrier_fast.lib", typical = "build/carrier/views/carrier_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "raw resets from the chip, asserted asynchronously and released through a reset synchronizer in each domain"

# Functional budgets of the ports that the specification's table leaves to
# the project (doc/interface.rst, Port timing)
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]

# Coverage
[[coverage.exclude]]
module = "apb_regs"
text = ["if (request_seen) begin"]
reason = "Reached only when rst_n is shorter than its minimum of 64 core cycles. The APB side drops its request within 43 core cycles of the reset (doc/plan.rst, Minimum lengths), so the core side never leaves reset with the request still high."
