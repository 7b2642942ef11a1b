# TOP HOLD ECO ON THE ROUTED DATABASE
# The last hold misses of the routed top, mended one endpoint at a time as
# sign-off times them; run on its own through the flow's `run` target on
# 5_2_route.odb after the route's ECOs (make -C flow fls_top-hold-eco), which
# it writes again; fill, the route's copy and the finish are then redone.
#
# Why a stage of its own: the route's hold repair (route_eco.tcl, repair_timing
# -hold) stopped at RSZ-0064 on the AHB inputs into u_regs in top run 12
# (-23.7 ps with its margins): each such input net fans out to 17 flops'
# logic, and a buffer on the shared net costs the decode paths their setup.
# Here the buffer goes on the one input pin of the endpoint's last gate that
# the hold path passes, so only that branch is delayed.
#
# Decisions:
# - Timing as sign-off's FF session takes it: the extraction read for each
#   corner, the functional SDC, and the port budgets from the register nearest
#   the FF mean (FLS_REFERENCE_CORNER = fast), since hold is judged at FF.
# - An endpoint under HOLD_ECO_MARGIN ps at FF gets up to three BUFx2 stages
#   (HOLD_ECO_BUFFER) on that pin, each kept only while the endpoint's setup
#   at SS stays at or over HOLD_ECO_SETUP_MARGIN ps and its hold gains; if
#   none is kept there, on the endpoint's own pin.
# - The flow's barred cells are set; new cells are legalized, the nets of
#   every new or moved cell are routed again, and the stage fails on a marker.
# Writes reports/<HOLD_ECO_STEM>.rpt (5_hold_eco.rpt unless the stem is given;
# the run after the clock ECO is 5_hold_eco2): each endpoint, its pin, the buffers and the
# slacks before and after.

set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
set ::route_eco_procs_only 1
source $::env(FLOW_COMMON)/route_eco.tcl
unset ::route_eco_procs_only

namespace eval hold_eco {
  variable margin $::env(HOLD_ECO_MARGIN)
  variable setup_margin $::env(HOLD_ECO_SETUP_MARGIN)
  variable buffer $::env(HOLD_ECO_BUFFER)
  variable stem [expr {[info exists ::env(HOLD_ECO_STEM)] ? $::env(HOLD_ECO_STEM) : "5_hold_eco"}]
  variable report $::env(REPORTS_DIR)/$stem.rpt
  variable count 0
  variable kept 0
  variable scenes [expr {[info exists ::env(HOLD_ECO_CORNERS)] ? $::env(HOLD_ECO_CORNERS) : "fast"}]
}

# Worst hold of a pin over the corners that the stage mends (HOLD_ECO_CORNERS:
# fast, or fast and slow after the clock ECO, whose delayed registers left
# hold misses at SS alone: narrow clock ECO run 2, 22 endpoints at SS), ps
proc hold_eco::hold {pin} {
  set worst 1e9
  foreach scene $hold_eco::scenes {
    set worst [expr {min($worst, [slack $pin min $scene])}]
  }
  return $worst
}

# Worst slack of a pin's paths at a corner, ps
proc hold_eco::slack {pin kind scene} {
  set paths [find_timing_paths -path_delay $kind -to [get_pins $pin] -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

# The pin to delay on an endpoint's worst hold path: the input of the last
# gate before the endpoint, or the endpoint itself if a buffer or port drives it
proc hold_eco::target_pin {end} {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $end] -scenes fast \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  if {[llength $pins] >= 3} {
    set candidate [lindex $pins end-2]
    if {![$candidate is_top_level_port] && [get_property $candidate direction] eq "input"} {
      set cell [get_property [$candidate instance] ref_name]
      if {![string match BUF* $cell] && ![string match HB* $cell]} {
        return [get_full_name $candidate]
      }
    }
  }
  return $end
}

# One buffer ahead of a load pin, placed at the pin's cell; returns its name
# as the database has it: insert_buffer appends a number to the name that it
# is given and puts it in the load's module (base run 18b: hold_eco_1 became
# u_regs/hold_eco_112344, and the removal of a buffer that did not help
# found no cell by the name given)
proc hold_eco::add_buffer {pin} {
  variable buffer
  variable count
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set name hold_eco_[incr count]
  insert_buffer -buffer_cell $buffer -net $net -load_pins [get_pins $pin] -buffer_name $name \
    -net_name ${name}_out -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  # in the load's module, if it has one (u_regs/hold_eco_1...)
  if {$driver eq "" || ![string match ${name}* [lindex [split $driver /] end]]} {
    utl::error FLW 959 "hold eco: no new buffer drives $pin (found '$driver')"
  }
  return $driver
}

# A buffer's removal: its output's loads back on its input's net
proc hold_eco::drop_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc hold_eco::run {} {
  variable margin
  variable setup_margin
  variable report
  set ::env(FLS_REFERENCE_CORNER) fast
  route_eco::read_corners
  route_eco::constrain
  set_dont_use $::env(DONT_USE_CELLS)
  set lines [route_eco::figures before]
  set before [route_eco::snapshot]
  set ends {}
  # -slack_max is in the session's time unit (ps, the Liberty's), not seconds
  foreach scene $hold_eco::scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      if {$end ni $ends} {
        lappend ends $end
      }
    }
  }
  lappend lines "endpoints under $margin ps at [join $hold_eco::scenes { or }]: [llength $ends]"
  global_route -start_incremental
  foreach end $ends {
    set hold [hold $end]
    if {$hold >= $margin} {
      continue
    }
    set setup [slack $end max slow]
    # The last gate's input first, then the endpoint itself. A buffer at an
    # input pin on a long extracted net is timed without that net's wire to
    # the pin, which the extraction gave to the pin and not to the buffer:
    # base run 18b's u_regs/_5027_/A1 (12.5 ps of wire at FF) read hold
    # worse with the buffer, which was taken out, and the endpoint kept
    # -15.6 ps with 172.1 ps of setup at SS. The endpoint's own net from
    # that gate is short, and the gate drives this endpoint alone.
    set pins [list [target_pin $end]]
    if {[lindex $pins 0] ne $end} {
      lappend pins $end
    }
    set added {}
    foreach pin $pins {
      # Each pin's gain counts from the slack read again before it: a buffer
      # taken out leaves its input's net timed without its extracted wire to
      # the pin (base run 18b: route_q[1][1] read -33.3 ps after the
      # buffer at _5027_/A1 was taken out, against -15.6 ps before it, so a
      # buffer at the endpoint, which read -21.9 ps, was taken out too)
      set hold [hold $end]
      set setup [slack $end max slow]
      for {set stage 0} {$stage < 3 && $hold < $margin} {incr stage} {
        set name [add_buffer $pin]
        set new_hold [hold $end]
        set new_setup [slack $end max slow]
        if {$new_setup < $setup_margin || $new_hold <= $hold} {
          drop_buffer $name
          break
        }
        lappend added $name
        set hold $new_hold
        set setup $new_setup
      }
      if {[llength $added] > 0 || $hold >= $margin} {
        break
      }
    }
    incr hold_eco::kept [llength $added]
    lappend lines [format "hold: %s at %s: %d buffers, hold at %s %.1f ps, setup at SS %.1f ps" \
      $end $pin [llength $added] [expr {$hold_eco::scenes eq "fast" ? "FF" : "FF and SS"}] $hold $setup]
  }
  set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? \
    $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  check_placement -verbose
  set nets [route_eco::touched_nets $before]
  unroute $nets
  # The new and moved cells' nets may overflow the incremental global route
  # here and there (narrow ECO run 5: GRT-0116 after the hold repair); the
  # detailed route of those nets below is the judge, and the stage fails on
  # any marker it leaves
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt
  set nets [with_unwired $nets]
  lappend lines "FIGURE hold_eco_buffers $hold_eco::kept" "FIGURE hold_eco_buffers_tried $hold_eco::count" \
    "FIGURE hold_eco_touched_nets [llength $nets]"
  if {[llength $nets] > 0} {
    set drc $::env(REPORTS_DIR)/${hold_eco::stem}_drc.rpt
    route_again $drc $nets
    set left [marker_count $drc]
    lappend lines "FIGURE hold_eco_markers $left"
    if {$left > 0} {
      set file [open $report w]
      puts $file [join $lines \n]
      close $file
      utl::error FLW 985 "hold eco: $left markers left ($drc)"
    }
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  require_wired "hold eco"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

load_design 5_2_route.odb 5_1_grt.sdc
route_eco::run_analysis
hold_eco::run
