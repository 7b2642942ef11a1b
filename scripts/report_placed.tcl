source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
set cells 0
set slvt 0
set area 0.0
set gates 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match ICG* $name]} { incr gates }
  if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE flops %d" $flops]
puts [format "FIGURE clock_gates %d" $gates]
puts [format "FIGURE slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "FIGURE core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]

# TIMING
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "FIGURE setup_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts [format "FIGURE hold_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  puts [format "FIGURE setup_tns_%s_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
}
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format end
puts "WORST REGISTER TO REGISTER"
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 8 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 2 -fields {fanout cap slew} -digits 1
puts "WORST PATHS"
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -format end
