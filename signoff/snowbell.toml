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

# The partitions synchronise rst_n themselves; their own reset synchronizers
# are judged by the partition's sign-off run (signoff/carrier.toml), since
# the top sees a partition as a macro.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_carrier*.rst_n"]
modes = ["func"]
reason = "raw reset into the hardened partitions, each of which releases it through its own reset synchronizers per domain (rtl/carrier_clocks.v); the partition's crossings check judges those"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "raw resets from the chip, asserted asynchronously and released through a reset synchronizer in each domain"

# Resets in scan shift. An entry for shift alone comes before the entries
# of every mode there, so the partitions' reset pins get their own entry
# ahead of the reset scheme.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_carrier*.rst_n"]
modes = ["shift"]
reason = "raw reset into the hardened partitions, released in shift as in the functional mode through each partition's own reset synchronizers (rtl/carrier_clocks.v), which the partition's crossings check judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the raw resets take no part in shift and stay released; they still reach only the reset synchronizers, the same structure as in the functional mode"

# The APB bridge's four-phase handshake (rtl/apb_regs.v)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack"]
reason = "the handshake's request (pclk to core) and acknowledge (core to pclk) bits, each through a two-flop sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_sync_core.stages[1]"]
reason = "the core domain's synchronised reset, read on pclk through sync_bit u_sync_core_reset, so that the APB side answers an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_addr", "u_regs.request_data", "u_regs.request_write"]
reason = "held by the APB side from the request's rise until the acknowledge is seen; the core side loads them into addr, wdata and write on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held by the core side while its acknowledge is high; the APB side loads them into apb_prdata and apb_pslverr on its synchronised acknowledge"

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
