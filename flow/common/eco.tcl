# ROUTED ECO: a stage between detailed routing and fill
# Reads the routed database (5_2_route.odb), extracts its parasitics as the
# final report does, and repairs slew, capacitance and setup at SS on them,
# with margins, since placement-stage estimates left misses that only
# extracted parasitics show (port run 4: five CRC fan-out pins at 0.355 ns
# against Liberty's 0.32 ns and -22 ps of setup; switch run 1: -6 ps of setup
# on seven endpoints). Changed and new cells are legalised with the others
# held, the nets on their pins lose their wires, and the routers route those
# nets again on the routed database. Writes 5_2_route.odb in place (a stage
# that finds nothing to mend leaves it as it was) and
# reports/5_eco.rpt; fails if the result is not routed or keeps markers.
#
# STATUS: not part of the flow's final target. Its one run, on the port after
# run 4, stopped in detailed_route with a segmentation fault after 75
# "checkConnectivity break" errors, before writing anything.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints as at the clock tree: the SDC again with the tree built, in the
# functional mode, scan enable free so that shift paths keep hold repair
set ::clock_tree_built 1
read_sdc $::env(FLS_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/5_eco.rpt w]
set block [ord::get_db_block]

# Worst setup slack at SS and hold slack at FF, ps, and slew misses
proc figures {label} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set line [format "%s: setup at SS %.1f ps, hold at FF %.1f ps, %d slew and %d capacitance misses" \
    $label $setup $hold $slews $caps]
  puts $::report $line
  puts "eco: $line"
  return [list $setup $hold $slews $caps]
}

# Extracted parasitics, as the final report has them: extraction fills the
# database, and the timer reads them from the SPEF that it writes
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco.spef
  write_spef $spef
  read_spef $spef
}
extract
lassign [figures "routed, extracted"] setup hold slews caps
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
  puts $report "nothing to mend; database unchanged"
  close $report
  puts "eco: nothing to mend"
  exit
}

# Cells as they stand, to find what repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Changed nets are estimated from placement while repair works, on top of the
# extracted parasitics of the rest.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# LEGALISE the new and changed cells, holding the others
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on the pins of new, resized or moved cells lose their wires
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne \
    [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Nets that repair removed have no cells left to name them
puts $report [format "changed cells %d, nets routed again %d" [llength $changed] [dict size $rerouted]]
global_route -end_incremental

# ROUTE
set eco_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $eco_drc -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  close $report
  utl::error FLW 950 "eco: design has unrouted nets"
}
set markers 0
if {[file exists $eco_drc]} {
  set stream [open $eco_drc]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
puts $report "router markers after the pass: $markers"

# Figures on parasitics extracted again
extract
figures "after the ECO, extracted"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$markers > 0} {
  utl::error FLW 951 "eco: $markers router markers remain; see $eco_drc"
}
puts "eco: done"
