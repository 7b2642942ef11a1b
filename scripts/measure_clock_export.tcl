# INPUTS
# ODB (a level after clock tree synthesis) and OUT (a folder under build/measure);
# writes OUT/LEVEL.v and, estimated from placement, OUT/LEVEL.spef.
set odb $::env(ODB)
set out $::env(OUT)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

if {![file readable $odb]} {
  puts "measure_clock_export: FAIL (no database $odb)"
  exit 1
}
file mkdir $out
source [file join [file dirname [info script]] measure_clock_libraries.tcl]
foreach library [slow_libraries $platform] {
  read_liberty $library
}
read_db $odb
set level [[ord::get_db_block] getName]

# PARASITICS
# The platform's layer values, and the clock wires on M5 as the flow's tree has them
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file [file join $out $level.spef]

# NETLIST
write_verilog [file join $out $level.v]
puts "measure_clock_export: $level from [file normalize $odb] to $out/$level.v and $level.spef (placement estimate)"
