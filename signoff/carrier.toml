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

# Bench of the partition alone, for the line and relay ports that the top
# leaves open (runs/mutants.rst, Partition draw)
[[extra_bench]]
top = "carrier_tb"
files = ["model/reference/snowbell_reference_pkg.sv", "tb/snowbell_stimulus_pkg.sv", "tb/carrier_tb.sv"]
inc = ["tb"]
plusargs = ["+test=lines +seed=1", "+test=lines +seed=2", "+test=elcid +seed=3"]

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

# Partition port budgets, derived from the top's in doc/plan.rst (Port budgets)
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 2.3]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ce_*"
modes = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "seg_*"
modes = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "line_credit"
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "line_*"
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "relay_out_line_credit"
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "relay_out_line_*"
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "relay_in_line_credit"
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "relay_in_line_*"
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "relay_out_cfg_ack"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "relay_out_cfg_rdata"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "relay_out_cfg_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "relay_in_cfg_ack"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "relay_in_cfg_rdata"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "relay_in_cfg_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_rdata"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Drive and load at every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "The configuration port carries 32-bit APB words, and the only writable words of a partition are the LCID entries' configuration words, whose fields fill bits 8 to 0 (doc/interface.rst, LCH_CFG). Bits 31 to 9 are read by nothing."

# Resets in scan shift
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n takes no part in shift and stays released. It still reaches only the reset synchronizers, the same structure as in the functional mode."
