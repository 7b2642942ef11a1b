include = "signoff/fls_top.limits.toml"
design = "design.json"
name = "fls_top-$variant"

[vars]
variant = "base"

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
lef = "build/views/fls_port/fls_port.lef"
gds = "build/flow/fls_port/results/asap7/fls_port/base/6_final.gds"
lib = { slow = "build/views/fls_port/fls_port_slow.lib", fast = "build/views/fls_port/fls_port_fast.lib" }

[[macro]]
name = "fls_switch"
lef = "build/views/fls_switch/fls_switch.lef"
gds = "build/flow/fls_switch/results/asap7/fls_switch/base/6_final.gds"
lib = { slow = "build/views/fls_switch/fls_switch_slow.lib", fast = "build/views/fls_switch/fls_switch_fast.lib" }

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
