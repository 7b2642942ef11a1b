source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED HOLD AND SLEW ECO
# The narrow switch repairs hold to 0 ps on estimated parasitics, and ECO run
# 1 then missed hold at FF by 6.6 ps on 331 endpoints and max slew on 32
# crossbar pins once routed and extracted. This stage repairs both on the
# routed block with its extracted wires, routes the changed nets again and
# fills. It reads 5_2_route.odb and writes 5_3_fillcell.odb, in place of the
# flow's fill step.

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set route_eco_script [file normalize [info script]]

# Extraction in a session of its own, on a database file: extraction
# rewrites the wires of the block that it runs on (eco_vt.tcl)
proc extract_apart {odb spef} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $::env(LOG_DIR)/5_3_route_eco_extract_[file rootname [file tail $spef]].log
  set ::env(ROUTE_ECO_ROLE) extract
  set ::env(ROUTE_ECO_ODB) $odb
  set ::env(ROUTE_ECO_SPEF) $spef
  set failed [catch {exec $openroad -exit -no_init -no_splash -threads [thread_count] \
    $::route_eco_script >& $log} message]
  unset ::env(ROUTE_ECO_ROLE) ::env(ROUTE_ECO_ODB) ::env(ROUTE_ECO_SPEF)
  if {$failed || ![file exists $spef]} {
    utl::error FLW 980 "route eco: extraction of $odb failed ($message); see $log"
  }
}

# Timing as sign-off reads it: extracted wires at every corner, the SDC with
# the tree built, scan_en left free so that the shift mode's scan paths are
# timed too. The port budgets count from the register nearest the mean
# arrival, which the SDC picks as it is read, so the wires are read first;
# the timer keeps the reduced nets that the pick built, so they are read
# again after it (eco_vt.tcl).
proc read_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc constrain_extracted {spef} {
  read_extracted $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLS_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  read_extracted $spef
}

# Worst slack of a corner and check in ps, and the endpoints under zero
proc corner_figures {corner check} {
  set scene [sta::find_scene $corner]
  set worst [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
  set ends [find_timing_paths -path_delay $check -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  return [list $worst [llength $ends]]
}

# One line of figures, to the log and the stage's report
proc route_eco_figures {label} {
  set line "$label:"
  foreach corner $::env(CORNERS) {
    lassign [corner_figures $corner max] setup setup_ends
    lassign [corner_figures $corner min] hold hold_ends
    append line [format " %s setup %.2f ps (%d), hold %.2f ps (%d);" $corner $setup $setup_ends $hold $hold_ends]
  }
  append line [format " %d slew misses" [sta::max_slew_violation_count]]
  puts "route_eco: $line"
  puts $::route_eco_report $line
}

# EXTRACTING SESSION
if {[info exists ::env(ROUTE_ECO_ROLE)] && $::env(ROUTE_ECO_ROLE) eq "extract"} {
  read_db $::env(ROUTE_ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ROUTE_ECO_SPEF)
  exit
}

# START
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set route_eco_report [open $::env(REPORTS_DIR)/5_3_route_eco.rpt w]
extract_apart $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_route_eco_before.spef
constrain_extracted $::env(RESULTS_DIR)/5_3_route_eco_before.spef
route_eco_figures "routed, extracted"

# Cells as they stand, to find what the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set net_pins {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# REPAIR
# Slew first, since a stronger driver speeds the paths that hold then
# measures. New and split nets have no parasitics until routed (EST-0027), so
# hold is repaired with a margin and timed again on the routed result.
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
route_eco_figures "repaired, before placement and routing"

# PLACEMENT
# Only new and resized cells move: every other cell is locked while the new
# ones are legalized.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {[[$inst getMaster] getName] eq $master} {
      if {$status in {PLACED}} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  dict set changed $name 1
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose
set added 0
set resized 0
foreach name [dict keys $changed] {
  incr [expr {[dict exists $before $name] ? "resized" : "added"}]
}
puts $route_eco_report "cells added $added, resized $resized"
puts "route_eco: cells added $added, resized $resized"

# ROUTING
# Every net whose pins changed, or that reaches a new or resized cell, loses
# its wires and is routed again from the incremental global route's guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $changed $inst_name]} {
      set touched 1
    }
  }
  if {!$touched && [dict exists $net_pins [$net getName]] && [dict get $net_pins [$net getName]] eq [lsort $pins]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts $route_eco_report "nets routed again $rerouted"
puts "route_eco: nets routed again $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# A routed block's detailed route can stop on a pin without access point
# (DRT-1231) on a net that the ECO did not touch. That net's wires go too and
# the router starts again, up to five times; after that every signal wire
# goes, and the router starts from the guides.
# The pin of the router's last DRT-1231, from the stage's log, since the
# error that the router raises carries only its number
proc route_eco_pin_without_access {} {
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_3_route_eco"}]
  set stream [open $::env(LOG_DIR)/$stem.log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  return [expr {[llength $pins] > 0 ? [lindex $pins end] : ""}]
}

proc route_eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set pin [route_eco_pin_without_access]
    if {$message ne "DRT-1231" || $pin eq ""} {
      break
    }
    set net [[$block findITerm $pin] getNet]
    puts "route_eco: detailed route stopped at $pin; net [$net getName] is routed again"
    puts $::route_eco_report "detailed route stopped: $message; net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route_eco: detailed route stopped ($message); every signal net is routed again"
  puts $::route_eco_report "detailed route stopped: $message; every signal net routed again from the guides"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
route_eco_detailed_route $route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 981 "route eco: nets remain unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# CHECK
# The written block extracted again in a session of its own, and timed here
extract_apart $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_3_route_eco_after.spef
constrain_extracted $::env(RESULTS_DIR)/5_3_route_eco_after.spef
route_eco_figures "after the ECO, extracted"
close $route_eco_report
