include = "signoff/fls_top.limits.toml"
design = "design.json"
name = "fls_top-$variant"

[vars]
variant = "base"
views = "build/flow/views"            # partition views, written by the flow from each partition's routed database

[files]
synth = "build/flow/fls_top/results/asap7/fls_top/$variant/1_2_yosys.v"
odb = "build/flow/fls_top/results/asap7/fls_top/$variant/6_final.odb"
gds = "build/flow/fls_top/results/asap7/fls_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fls_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fls_top.sdc"]

# Hardened partitions: views from their own runs, one corner a session
[[macro]]
name = "fls_port"
lef = "$views/fls_port/fls_port.lef"
gds = "build/flow/fls_port/results/asap7/fls_port/base/6_final.gds"
lib = { slow = "$views/fls_port/fls_port_slow.lib", typical = "$views/fls_port/fls_port_typical.lib", fast = "$views/fls_port/fls_port_fast.lib" }

[[macro]]
name = "fls_switch"
lef = "$views/fls_switch/fls_switch.lef"
gds = "build/flow/fls_switch/results/asap7/fls_switch/base/6_final.gds"
lib = { slow = "$views/fls_switch/fls_switch_slow.lib", typical = "$views/fls_switch/fls_switch_typical.lib", fast = "$views/fls_switch/fls_switch_fast.lib" }

# SRAMs inside the port partition, for simulation of the partition's RTL
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan pins are idle in the functional mode but keep a budget, so their paths get hold repair.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# fab_rst_n is asynchronous and reaches only the reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the block's reset pin, asserted asynchronously and released through two stages"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"
