# TOP SETUP AND SLEW ECO ON THE ROUTED DATABASE
# Runs on its own through the flow's `run` target on 5_2_route_hook.odb, the
# copy of 5_2_route.odb as the route's hook (route_repair.tcl, route_eco.tcl,
# eco_vt.tcl) left it, and writes 5_2_route.odb again; fill, the route's copy and the finish are then redone
# (make -C flow fls_top-setup-eco; fls_top-final runs it).
#
# Why a stage of its own (top run 13, top sign-off run 5):
# - Setup at SS missed by 20.2 ps on 42 endpoints, the AHB address into
#   u_regs's one-hot selects. The route's hold repair times the local and AHB
#   inputs' hold with ECO_INPUT_HOLD_MARGIN (12 ps) over its own margin (10
#   ps), since its session takes the port budgets from the register nearest
#   the SS mean and sign-off's FF session from the one nearest the FF mean.
#   Its buffers on those inputs took setup from about 0 to -121.6 ps, and the
#   flavour swaps (eco_vt.tcl) brought it back only to -8.85 ps. Here a hold
#   buffer on a failing setup path is removed wherever hold at FF, as
#   sign-off's FF session times it, stays at or over SETUP_ECO_HOLD_FLOOR ps.
# - Five slews at SS (u_rep_in0's INVx1 _365_ and _400_, and three nets of
#   u_switch's out0 pins) came after the route's slew repair, which runs
#   before its hold repair; eco_vt.tcl only swaps flavours. The route's slew
#   repair (route_eco::mend_slews: stronger drivers, a top buffer beside a
#   partition pin) runs here again on the block as the hook left it.
#
# Decisions:
# - Timing as sign-off's SS session takes it: the extraction read for each
#   corner, the functional SDC with the tree built, the port budgets from the
#   register nearest the SS mean (FLS_REFERENCE_CORNER = slow), and no extra
#   input hold margin. Hold at FF of a path that starts at a port is then
#   offset by the difference, at FF, between the two reference registers'
#   clock arrivals (sign-off's FF session takes the register nearest the FF
#   mean), which the report gives.
# - Endpoints under SETUP_ECO_MARGIN ps at SS (SETUP_ECO_GATE_MARGIN at a
#   clock gate's enable) are taken worst first; on each one's worst path,
#   each hold buffer (a buffer named hold* by the repair) is removed, its
#   loads joined to its input's net, and kept out only if the endpoint's
#   setup gains, worst setup does not fall, and every endpoint that the
#   buffer fed keeps SETUP_ECO_HOLD_FLOOR ps of hold at FF. Where a shared
#   buffer's removal leaves some of its endpoints under the floor, those get
#   up to three HOLD_ECO_BUFFER stages on their own branch (the input pin of
#   the last gate of their hold path), each branch kept at or over its setup
#   before or its margin; top run 14b kept shared buffers on the AHB and
#   local inputs that fed both setup-critical and hold-critical endpoints.
# - The flow's barred cells are set; resized cells are legalized, the nets of
#   every new, resized or moved cell and of every removed buffer are routed
#   again, and the stage fails on a marker.
# Writes reports/5_setup_eco.rpt: figures before and after, each trial and
# the nets routed again.
#
# A second pass (SETUP_ECO_ODB, SETUP_ECO_STEM): the stage's figures after
# its changes time the nets that it routes again on their global route, and
# sign-off times their detailed route. Top sign-off run 10 on top run 15b
# read -2.4 ps at SS at u_regs/route_sel_q[14] and [22] (ahb_haddr[2]), each
# behind two hold buffers of its own (hold11790 and hold10952; hold11776
# and hold11055) with +37.8 and +31.0 ps of hold at FF on sign-off's
# extraction; this stage's first pass had not taken them. The same script
# then runs again on the routed result of the first pass and its
# threshold-voltage swaps (flow/Makefile, 5_setup_eco2), with its own report
# names, and reads sign-off's view of the route. A later pass leaves the
# database as it is when nothing fails at SS (FIGURE setup_eco_needed 0),
# and defers an endpoint whose worst path crosses a net that the pass has
# already changed, whose wire it no longer times (FIGURE
# setup_eco_deferred): the second pass on top run 15b skipped
# route_sel_q[22] so, and sign-off run 11 read -2.1 ps there. flow/Makefile
# runs the later passes until one removes no buffer and defers nothing.

set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
set ::route_eco_procs_only 1
source $::env(FLOW_COMMON)/route_eco.tcl
unset ::route_eco_procs_only

namespace eval setup_eco {
  variable margin $::env(SETUP_ECO_MARGIN)
  # Clock gate enables: the stage's own timing read them 24 ps or more
  # better than sign-off (top run 14b: over 15 ps here, -8.9 ps there)
  variable gate_margin [expr {[info exists ::env(SETUP_ECO_GATE_MARGIN)] ? \
    $::env(SETUP_ECO_GATE_MARGIN) : $::env(SETUP_ECO_MARGIN)}]
  variable branch_buffers 0
  variable branch_kept 0
  variable hold_floor $::env(SETUP_ECO_HOLD_FLOOR)
  # The pass's name: 5_setup_eco, or 5_setup_eco2 for the second pass
  variable stem [expr {[info exists ::env(SETUP_ECO_STEM)] ? $::env(SETUP_ECO_STEM) : "5_setup_eco"}]
  variable report $::env(REPORTS_DIR)/$stem.rpt
  # Clock arrival at FF of sign-off's FF reference less the session's, ps
  variable port_offset 0.0
  variable removed 0
  variable nets {}
  # Nets that this pass changed, whose extracted parasitics it has lost
  variable changed {}
  variable deferred 0
}

# A net whose parasitics this pass has lost: the session then times it as
# if it had no wire
proc setup_eco::mark {net_name} {
  variable changed
  dict set changed $net_name 1
}

# Whether an endpoint's worst setup path at SS crosses a net that this pass
# changed. Its slack is then read without those nets' wires, too good by
# their delay: the second pass on top run 15b's route read route_sel_q[22]
# (ahb_haddr[2]) over its margin once a trial on route_sel_q[14] had taken
# hold10930 off the shared address net and put it back, and skipped it;
# sign-off run 11 then read -2.1 ps there.
proc setup_eco::crosses_changed {end} {
  variable changed
  set path [lindex [find_timing_paths -path_delay max -to [endpoint $end] -scenes slow \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return 0
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
      return 1
    }
  }
  return 0
}

# An endpoint by name: a cell's pin, or a top port (the output ports'
# paths join the list once the margin counts, ahead of top run 15)
proc setup_eco::endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Worst slack of a pin's paths at a scene, ps (1e9 without a path)
proc setup_eco::slack {pin kind scene} {
  set paths [find_timing_paths -path_delay $kind -to [endpoint $pin] -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

# Hold at FF of an endpoint as sign-off's FF session would read it, ps
proc setup_eco::hold_ff {pin} {
  variable port_offset
  set path [lindex [find_timing_paths -path_delay min -to [endpoint $pin] -scenes fast \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  set slack [expr {1e12 * [$path slack]}]
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    set slack [expr {$slack + $port_offset}]
  }
  return $slack
}

# The reference registers of the two sessions and the offset between them
proc setup_eco::reference_offset {} {
  variable port_offset
  set clock [get_name [lindex [all_clocks] 0]]
  set pins {}
  foreach corner {slow fast} {
    lassign [fls_reference_at $clock $corner] -> name -> pin
    dict set pins $corner $pin
  }
  set times {}
  foreach corner {slow fast} {
    set pin [dict get $pins $corner]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict set times $corner [expr {1e12 * [dict get $rising $clock fast]}]
  }
  set port_offset [expr {[dict get $times fast] - [dict get $times slow]}]
  return [format "reference registers: %s (SS mean) at %.1f ps at FF, %s (FF mean) at %.1f ps at FF; port paths' hold at FF offset by %.1f ps" \
    [get_full_name [dict get $pins slow]] [dict get $times slow] \
    [get_full_name [dict get $pins fast]] [dict get $times fast] $port_offset]
}

# Hold buffers on an endpoint's worst setup path at SS, in path order
proc setup_eco::hold_buffers {end} {
  set path [lindex [find_timing_paths -path_delay max -to [endpoint $end] -scenes slow \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    # By the leaf name: the repair names a buffer inside a module
    # u_regs/hold11244 (top run 14a left 11 endpoints at -7.2 ps whose paths
    # had such buffers, matched here only at the top level)
    if {[regexp {^hold} [lindex [split $name /] end]] && [regexp {^(BUF|HB)} $cell] && $name ni $found} {
      lappend found $name
    }
  }
  return $found
}

# Endpoints that a buffer's output reaches
proc setup_eco::fed_endpoints {name} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes fast \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $ends]
}

# Removes a buffer: its loads join its input's net. Returns {input net, loads,
# master, location} for put_back.
proc setup_eco::drop {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 988 "setup eco: no instance $name to remove"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  mark [$in_net getName]
  mark [$out_net getName]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  set saved [list [$in_net getName] [$out_net getName] $loads [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $saved
}

# Puts a dropped buffer back as it was
proc setup_eco::put_back {name saved} {
  lassign $saved in_name out_name loads master location orient
  set block [ord::get_db_block]
  set in_net [$block findNet $in_name]
  set out_net [odb::dbNet_create $block $out_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  foreach load $loads {
    lassign $load load_inst mterm
    set iterm [[$block findInst $load_inst] findITerm $mterm]
    $iterm disconnect
    $iterm connect $out_net
  }
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL"} {
      $iterm connect [$block findNet $supply]
    }
  }
}

# The setup margin of an endpoint: the gate margin at a clock gate's enable
proc setup_eco::end_margin {end} {
  variable margin
  variable gate_margin
  set pin [get_pins -quiet $end]
  if {$pin ne "" && [string match ICG* [get_property [$pin instance] ref_name]]} {
    return $gate_margin
  }
  return $margin
}

# The pin to delay for an endpoint's hold at FF: the input of the last gate
# on its worst hold path, or the endpoint if a buffer or a port drives it
# (as flow/fls_top/hold_eco.tcl picks it)
proc setup_eco::branch_pin {end} {
  set path [lindex [find_timing_paths -path_delay min -to [endpoint $end] -scenes fast \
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

# One hold buffer (HOLD_ECO_BUFFER) ahead of a load pin, at its cell
proc setup_eco::add_branch_buffer {pin} {
  variable branch_buffers
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  mark [[$iterm getNet] getName]
  set name setup_eco_branch_[incr branch_buffers]
  insert_buffer -buffer_cell $::env(HOLD_ECO_BUFFER) -net $net -load_pins [get_pins $pin] -buffer_name $name \
    -net_name ${name}_out -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # The buffer as inserted is the load pin's new driver (with one load pin
  # the command may not keep the names given: top run 14c's first start
  # stopped on a buffer not found by its name)
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  utl::error FLW 987 "setup eco: no driver on $pin after inserting a buffer"
}

# After a shared hold buffer is removed: each endpoint that it fed and that
# now misses the hold floor gets up to three buffers on its own branch.
# Returns the buffers added.
proc setup_eco::branch_hold {fed} {
  variable hold_floor
  set added {}
  foreach other $fed {
    set hold [hold_ff $other]
    set pin [branch_pin $other]
    if {[get_pins -quiet $pin] eq ""} {
      # a top port: no branch of its own to delay
      continue
    }
    for {set stage 0} {$stage < 3 && $hold < $hold_floor} {incr stage} {
      set name [add_branch_buffer $pin]
      set new_hold [hold_ff $other]
      if {$new_hold <= $hold} {
        drop $name
        break
      }
      lappend added $name
      set hold $new_hold
    }
  }
  return $added
}

# One endpoint: its path's hold buffers removed while the rules allow
proc setup_eco::mend {end} {
  variable hold_floor
  variable removed
  variable nets
  set lines {}
  foreach name [hold_buffers $end] {
    # A buffer on a top port's own net stays unless it feeds only buffers:
    # sign-off wants a buffer at every top port that switches, and the hold
    # buffer may be that one
    set inst [[ord::get_db_block] findInst $name]
    set in_net [[$inst findITerm A] getNet]
    # A buffer that drives a top port stays: removing it would leave the
    # port on a destroyed net
    if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
      lappend lines "setup: $end: $name kept (it drives a top port)"
      continue
    }
    if {[llength [$in_net getBTerms]]} {
      set logic 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set logic 1
        }
      }
      if {$logic} {
        lappend lines "setup: $end: $name kept (the only buffer at the port net [$in_net getName])"
        continue
      }
    }
    set setup [slack $end max slow]
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set fed [fed_endpoints $name]
    set fed_setup {}
    foreach other $fed {
      dict set fed_setup $other [slack $other max slow]
    }
    set saved [drop $name]
    set hold 1e9
    foreach other $fed {
      set hold [expr {min($hold, [hold_ff $other])}]
    }
    # A shared buffer whose removal leaves some of its endpoints under the
    # floor: their hold goes onto their own branches, each branch kept at or
    # over its setup before or its margin, whichever is less
    set added {}
    set branches_ok 1
    if {$hold < $hold_floor && [slack $end max slow] > $setup + 0.5} {
      set added [branch_hold $fed]
      set hold 1e9
      foreach other $fed {
        set hold [expr {min($hold, [hold_ff $other])}]
        if {$other ne $end && [slack $other max slow] < min([dict get $fed_setup $other], [end_margin $other])} {
          set branches_ok 0
        }
      }
    }
    set new_setup [slack $end max slow]
    set new_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    if {$new_setup > $setup + 0.5 && $new_worst >= $worst - 0.05 && $hold >= $hold_floor && $branches_ok} {
      incr removed
      variable branch_kept
      incr branch_kept [llength $added]
      lappend nets [lindex $saved 0]
      lappend lines [format "setup: %s: %s removed, %d branch buffers, setup at SS %.1f -> %.1f ps, hold at FF of its %d endpoints %.1f ps" \
        $end $name [llength $added] $setup $new_setup [llength $fed] $hold]
    } else {
      foreach buffer [lreverse $added] {
        drop $buffer
      }
      put_back $name $saved
      lappend lines [format "setup: %s: %s kept (setup at SS %.1f -> %.1f ps, worst %.1f -> %.1f ps, hold at FF %.1f ps, %d branch buffers tried)" \
        $end $name $setup $new_setup $worst $new_worst $hold [llength $added]]
    }
  }
  if {![llength $lines]} {
    lappend lines [format "setup: %s: %.1f ps at SS, no hold buffer on its worst path" $end [slack $end max slow]]
  }
  return $lines
}

proc setup_eco::run {} {
  variable margin
  variable report
  variable nets
  variable removed
  set ::env(FLS_REFERENCE_CORNER) slow
  set ::env(ECO_INPUT_HOLD_MARGIN) 0
  route_eco::read_corners
  route_eco::constrain
  set_dont_use $::env(DONT_USE_CELLS)
  set lines [route_eco::figures before]
  # A later pass with nothing failing leaves the database as it is
  if {[info exists ::env(SETUP_ECO_STEM)] && [sta::worst_slack_scene [sta::find_scene slow] max] >= 0 && \
      [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    lappend lines "FIGURE setup_eco_needed 0"
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    return
  }
  lappend lines [reference_offset]
  set before [route_eco::snapshot]
  global_route -start_incremental
  set lines [concat $lines [route_eco::mend_slews]]
  variable gate_margin
  set ends {}
  # -slack_max is in the session's time unit (ps, the Liberty's): top runs
  # 14a to 14c gave it seconds (35e-12 ps), so only failing endpoints were
  # taken, and an enable at +6.9 ps before the stage (u_local's
  # g_entry[3].u_gate/u_cell_clone3/ENA) went untouched and read -8.9 ps at
  # sign-off after the stage's reroute (sign-off run 8)
  foreach path [find_timing_paths -path_delay max -scenes slow \
      -slack_max [sta::time_sta_ui [expr {max($margin, $gate_margin) * 1e-12}]] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {1e12 * [$path slack] < [end_margin $end]} {
      lappend ends $end
    }
  }
  lappend lines "endpoints under $margin ps at SS ($gate_margin ps at clock gate enables): [llength $ends]"
  variable deferred
  foreach end $ends {
    # Later passes only: the first keeps top run 15b's choices
    if {[info exists ::env(SETUP_ECO_STEM)] && [crosses_changed $end]} {
      lappend lines "setup: $end: deferred to the next pass (its worst path crosses a net that this pass changed)"
      incr deferred
      continue
    }
    if {[slack $end max slow] >= [end_margin $end]} {
      continue
    }
    set lines [concat $lines [mend $end]]
  }
  set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? \
    $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  check_placement -verbose
  set touched [lsort -unique [concat [route_eco::touched_nets $before] $nets]]
  unroute $touched
  # The new and moved cells' nets may overflow the incremental global route
  # here and there (narrow ECO run 5: GRT-0116 after the hold repair); the
  # detailed route of those nets below is the judge, and the stage fails on
  # any marker it leaves
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_[string range $setup_eco::stem 2 end].rpt
  set touched [with_unwired $touched]
  set lines [concat $lines [route_eco::figures after]]
  variable branch_kept
  lappend lines "FIGURE setup_eco_removed_buffers $removed" "FIGURE setup_eco_branch_buffers $branch_kept" \
    "FIGURE setup_eco_deferred $deferred" \
    "FIGURE setup_eco_touched_nets [llength $touched]"
  if {[llength $touched] > 0} {
    set drc $::env(REPORTS_DIR)/${setup_eco::stem}_drc.rpt
    route_again $drc $touched
    set left [marker_count $drc]
    lappend lines "FIGURE setup_eco_markers $left"
    if {$left > 0} {
      set file [open $report w]
      puts $file [join $lines \n]
      close $file
      utl::error FLW 986 "setup eco: $left markers left ($drc)"
    }
  }
  set file [open $report w]
  puts $file [join $lines \n]
  puts $file "nets routed again: [join $touched { }]"
  close $file
  puts [join $lines \n]
  require_wired "setup eco"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

# The route hook's database as the hook left it (5_2_route_hook.odb, a copy
# that the Makefile takes), so that the stage can run again on its own
# input; the second pass names its own copy (SETUP_ECO_ODB)
load_design [expr {[info exists ::env(SETUP_ECO_ODB)] ? $::env(SETUP_ECO_ODB) : "5_2_route_hook.odb"}] 5_1_grt.sdc
route_eco::run_analysis
setup_eco::run
