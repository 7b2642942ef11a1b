# ROUTED SLEW AND HOLD ECO
# Repairs slew, load and hold on a routed block as sign-off times it:
# parasitics extracted, each corner read on its own, the functional SDC with
# the tree built, and at the top the partitions' final views.
# - The top is placed, its tree balanced and globally routed ahead of the
#   partitions' detailed routes, on their views written at global route. The
#   routed partitions' views clock their registers up to 30 ps earlier at SS
#   (fls_port's min clock tree path 146.1 -> 125.4 ps, fls_switch's 230.9 ->
#   209.4 ps), which left the top's repeater flops behind the switch at -30.0
#   ps of hold at FF (top run 11 at global route, u_rep_out3/flit_q[100]).
# - fls_port route run 11 left one PHY output's port buffer 88 um from its pin
#   (output1141 at y 87.75 um for phy_tx_flit[209]), 342.9 ps of slew at SS
#   against 320 ps: the wire's RC, which no swap of flavour mends (eco_vt.tcl).
#
# The stage runs in the port's and the top's POST_DETAIL_ROUTE hook
# (post_route.tcl), or on its own on 5_2_route.odb through the flow's `run`
# target (make -C flow fls_top-eco),
# which then writes 5_2_route.odb again. Extraction rewrites the wires of the
# block it runs on (flow/common/eco_vt.tcl), so a second openroad
# (ECO_ROLE=analyse) extracts a scratch copy and writes results/5_eco.spef,
# and the stage's block is never extracted. On that SPEF the stage repairs
# hold to ECO_HOLD_MARGIN ps, puts the new buffers on sites, unroutes every
# net of a new, resized or moved cell and routes those again (global route
# incremental, then the detailed router, whose DRT-1231 trap is handled as in
# route_repair.tcl). Slews and loads are repaired first (repair_design), then
# hold. The stage fails if a marker remains.
# Writes reports/5_eco.rpt: the timing figures on the extracted block before
# the repair, the count of nets routed again and their names. Sign-off times
# the result.

set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
source $::env(SCRIPTS_DIR)/load.tcl

namespace eval route_eco {
  variable margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
  variable spef $::env(RESULTS_DIR)/5_eco.spef
  variable report $::env(REPORTS_DIR)/5_eco.rpt
  variable script [file normalize [info script]]
}

# Extracted parasitics of the loaded block, written as SPEF
proc route_eco::analyse {} {
  variable spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "route eco: wrote $spef"
}

# The SPEF read for each corner on its own (one read for both left FF hold
# 6 ps off sign-off's in the port)
proc route_eco::read_corners {} {
  variable spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Sign-off's constraints: the functional SDC with the tree built; the SPEF
# is read again after it, since its arrival query reduced the nets
proc route_eco::constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLS_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_corners
}

# Worst setup at SS and hold at FF and SS in ps, and their endpoint counts
proc route_eco::figures {label} {
  set lines {}
  foreach {scene kind} {slow max fast min slow min} {
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $kind]}]
    set paths [find_timing_paths -path_delay $kind -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    lappend lines [format "FIGURE eco_%s_%s_%s_wns_ps %.1f endpoints %d" $label $scene \
      [expr {$kind eq "max" ? "setup" : "hold"}] $worst [llength $paths]]
  }
  lappend lines [format "FIGURE eco_%s_max_slew_violations %d" $label [sta::max_slew_violation_count]]
  lappend lines [format "FIGURE eco_%s_max_cap_violations %d" $label [sta::max_capacitance_violation_count]]
  return $lines
}

# Each instance's master and place, by name
proc route_eco::snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Signal and clock nets of every cell that is new, resized or moved since the snapshot
proc route_eco::touched_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Hold repair on the extracted block, then the touched nets routed again
proc route_eco::repair {alone} {
  variable margin
  variable report
  read_corners
  constrain
  set lines [figures before]
  set before [snapshot]
  global_route -start_incremental
  repair_design -verbose
  repair_timing -hold -hold_margin $margin -verbose
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  set nets [touched_nets $before]
  unroute $nets
  global_route -end_incremental
  lappend lines "FIGURE eco_touched_nets [llength $nets]"
  if {[llength $nets] > 0} {
    set drc $::env(REPORTS_DIR)/5_eco_drc.rpt
    route_again $drc $nets
    set left [marker_count $drc]
    lappend lines "FIGURE eco_markers $left"
    if {$left > 0} {
      write_report $lines $nets
      utl::error FLW 981 "route eco: $left markers left ($drc)"
    }
  }
  write_report $lines $nets
  if {$alone} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  }
}

# The stage's report: figures, then the nets routed again
proc route_eco::write_report {lines nets} {
  variable report
  set file [open $report w]
  puts $file [join $lines \n]
  puts $file "nets routed again: [join $nets { }]"
  close $file
  puts [join $lines \n]
}

# The analysing session on a scratch copy of the stage's block
proc route_eco::run_analysis {} {
  variable spef
  set scratch 5_eco_scratch.odb
  write_db $::env(RESULTS_DIR)/$scratch
  file delete $spef
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $::env(LOG_DIR)/5_eco_analyse.log
  set ::env(ECO_ROLE) analyse
  set ::env(ECO_ODB) $scratch
  set failed [catch {exec $openroad -exit -no_init -no_splash -threads [thread_count] \
    $route_eco::script >& $log} message]
  unset ::env(ECO_ROLE) ::env(ECO_ODB)
  file delete $::env(RESULTS_DIR)/$scratch
  if {$failed || ![file exists $spef]} {
    utl::error FLW 982 "route eco: the analysing session failed ($message); see $log"
  }
}

if {[info exists ::env(ECO_ROLE)] && $::env(ECO_ROLE) eq "analyse"} {
  load_design $::env(ECO_ODB) 5_1_grt.sdc
  route_eco::analyse
} else {
  set alone [expr {[ord::get_db_block] eq "NULL"}]
  if {$alone} {
    load_design 5_2_route.odb 5_1_grt.sdc
  }
  route_eco::run_analysis
  route_eco::repair $alone
}
