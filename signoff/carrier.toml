# Carrier partition: implementation settings for sign-off
include = "signoff/carrier.limits.toml"
design = "designs/carrier.json"

[files]
synth = "build/carrier/results/asap7/carrier/base/1_2_yosys.v"
odb = "build/carrier/results/asap7/carrier/base/6_final.odb"
gds = "build/carrier/results/asap7/carrier/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/carrier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/carrier_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw rst_n from the chip, asserted asynchronously and released through a reset synchronizer in each domain"
