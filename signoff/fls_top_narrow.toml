# The feed points of the narrow top's supply, generated from its database by
# scripts/power_sources.tcl (make -f eco/narrow/Makefile sources) and committed.
include = ["signoff/fls_top.limits.toml", "signoff/fls_top_narrow.sources.toml"]
design = "design.json"
name = "fls_top-narrow"
# Read flat with its five partitions, as base
patience = 4

# The narrow revision (eco/narrow/): base's netlist, placed and routed again on
# a die cut to 90% of base's width. Settings below the files follow
# signoff/fls_top.toml.
[vars]
views = "build/flow/views"                   # base's port views
narrow_views = "build/flow/views_narrow"     # the narrow switch's views
stage = "6_final"                            # layout read; an earlier one (-D stage=3_place) serves frozen ahead of the route

[files]
synth = "build/flow/fls_top/results/asap7/fls_top/base/1_2_yosys.v"
odb = "build/flow/fls_top/results/asap7/fls_top/narrow/$stage.odb"
gds = "build/flow/fls_top/results/asap7/fls_top/narrow/6_final.gds"

# Base's routed netlist and pins are frozen by the late change, but for the
# AHB pins, which move to the new east edge in base's order.
[frozen]
start = "build/flow/fls_top/results/asap7/fls_top/base/6_final.odb"
keep = ["logic", "pin_order", "pins"]
except = ["ahb_*"]
reason = "the late change moves the AHB pins to the new east edge in base's order (requirements, Late change); eco/narrow/top_floorplan.tcl keeps base's layer and pitch and raises the field beside the register block over port 3"

# The revision's own target: base's die-area goal less the east 10% of the width
[[goal]]
figure = "die_area_um2"
max = 72000.0

[[mode]]
name = "func"
sdc = ["constraints/fls_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fls_top.sdc"]

# Hardened partitions: views from their own runs, one corner a session. The
# port is base's, frozen: the same LEF, Liberty and GDS files.
[[macro]]
name = "fls_port"
lef = "$views/fls_port/fls_port.lef"
gds = "build/flow/fls_port/results/asap7/fls_port/base/6_final.gds"
lib = { slow = "$views/fls_port/fls_port_slow.lib", typical = "$views/fls_port/fls_port_typical.lib", fast = "$views/fls_port/fls_port_fast.lib" }

[[macro]]
name = "fls_switch"
lef = "$narrow_views/fls_switch/fls_switch.lef"
gds = "build/flow/fls_switch/results/asap7/fls_switch/narrow/6_final.gds"
lib = { slow = "$narrow_views/fls_switch/fls_switch_slow.lib", typical = "$narrow_views/fls_switch/fls_switch_typical.lib", fast = "$narrow_views/fls_switch/fls_switch_fast.lib" }

# SRAMs inside the port partition, for simulation of the partition's RTL
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/sram/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/sram/fakeregfile_64x64.lib" }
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

[[rebuilt]]
committed = "signoff/fls_top_narrow.sources.toml"
built = "build/sources/fls_top_narrow.sources.toml"

# AHB read data above bit 15 and the response are constant: every register is
# at most 16 bits wide and every access is OKAY (interface, registers). The
# overlay (bits 287:263) of the local port's flits is zero inside the block
# (specification, Flit formats).
[[allow]]
what = "constant_output"
names = ["ahb_hresp", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]", "lcl_out_flit[263]", "lcl_out_flit[264]", "lcl_out_flit[265]", "lcl_out_flit[266]", "lcl_out_flit[267]", "lcl_out_flit[268]", "lcl_out_flit[269]", "lcl_out_flit[270]", "lcl_out_flit[271]", "lcl_out_flit[272]", "lcl_out_flit[273]", "lcl_out_flit[274]", "lcl_out_flit[275]", "lcl_out_flit[276]", "lcl_out_flit[277]", "lcl_out_flit[278]", "lcl_out_flit[279]", "lcl_out_flit[280]", "lcl_out_flit[281]", "lcl_out_flit[282]", "lcl_out_flit[283]", "lcl_out_flit[284]", "lcl_out_flit[285]", "lcl_out_flit[286]", "lcl_out_flit[287]"]
reason = "AHB bits that the interface fixes (registers at most 16 bits, every response OKAY) and the local flits' overlay, zero inside the block (specification, Flit formats)"

# AHB inputs that the interface leaves undecoded (haddr[1:0], hsize, htrans[0])
# or that no register reads (hwdata above bit 15), and the local flits' overlay
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "lcl_in_flit[263]", "lcl_in_flit[264]", "lcl_in_flit[265]", "lcl_in_flit[266]", "lcl_in_flit[267]", "lcl_in_flit[268]", "lcl_in_flit[269]", "lcl_in_flit[270]", "lcl_in_flit[271]", "lcl_in_flit[272]", "lcl_in_flit[273]", "lcl_in_flit[274]", "lcl_in_flit[275]", "lcl_in_flit[276]", "lcl_in_flit[277]", "lcl_in_flit[278]", "lcl_in_flit[279]", "lcl_in_flit[280]", "lcl_in_flit[281]", "lcl_in_flit[282]", "lcl_in_flit[283]", "lcl_in_flit[284]", "lcl_in_flit[285]", "lcl_in_flit[286]", "lcl_in_flit[287]"]
reason = "AHB inputs that the interface does not decode (every access a word, htrans[1] alone marks a transfer), write data above the widest register's 16 bits, and the local flits' overlay, which the switch does not read"
