# Snowbell top level: implementation settings for sign-off
include = "signoff/snowbell.limits.toml"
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
lef = "build/carrier/results/asap7/carrier/base/carrier.lef"
gds = "build/carrier/results/asap7/carrier/base/6_final.gds"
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
