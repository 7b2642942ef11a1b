# ROUTED SLEW AND HOLD ECO
# Repairs slew and hold on a routed block as sign-off times it:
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
# route_repair.tcl). Slews are repaired first, by stronger drivers timed on
# the extracted wires, then hold. If the touched nets leave markers and
# ECO_REROUTE_ALL is 1, every routed net loses its wires and the block is
# routed again, global route first. The stage fails if a marker remains.
# Writes reports/5_eco.rpt: the timing figures on the extracted block before
# the repair, the count of nets routed again and their names. Sign-off times
# the result.
source [file join [file dirname [file normalize [info script]]] spef.tcl]

set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
source $::env(SCRIPTS_DIR)/load.tcl

namespace eval route_eco {
  variable margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
  variable spef $::env(RESULTS_DIR)/5_eco.spef
  variable report $::env(REPORTS_DIR)/5_eco.rpt
  variable script [file normalize [info script]]
  variable block_buffers 0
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
    fls_read_spef -corner $corner $spef
  }
}

# Sign-off's constraints: the functional SDC with the tree built; the SPEF
# is read again after it, since its arrival query reduced the nets
proc route_eco::constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLS_SDC_FILE)
  set_propagated_clock [all_clocks]
  input_hold_margin
  read_corners
}

# Hold on the data inputs with ECO_INPUT_HOLD_MARGIN ps more than the SDC's:
# their budgets count from one register near the mean clock arrival, which
# sign-off picks with one corner loaded and this session with two. With the
# ECO's hold margin of 10 ps at the top, sign-off run 3 still read -6.0 ps at
# SS (lcl_in_flit[1]) and -7.9 ps at FF (ahb_haddr[2]) on input paths alone;
# register-to-register paths all passed. ECO_INPUT_HOLD_PORTS names the
# inputs (patterns).
proc route_eco::input_hold_margin {} {
  if {![info exists ::env(ECO_INPUT_HOLD_MARGIN)] || $::env(ECO_INPUT_HOLD_MARGIN) == 0} {
    return
  }
  set clock [get_name [lindex [all_clocks] 0]]
  set ports [get_ports $::env(ECO_INPUT_HOLD_PORTS)]
  if {[info commands fls_reference_at] ne "" && [info exists ::env(FLS_REFERENCE_CORNER)]} {
    set reference [fls_reference_at $clock $::env(FLS_REFERENCE_CORNER)]
  } else {
    set reference [at_mean_arrival $clock]
  }
  set_input_delay {*}$reference -min [expr {-$::env(ECO_INPUT_HOLD_MARGIN)}] $ports
  puts "route eco: [llength $ports] data inputs timed for hold $::env(ECO_INPUT_HOLD_MARGIN) ps early"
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

# Pins over their max slew on the extracted wires: {pin limit slew}, ps
proc route_eco::slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 100000 -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)} $line -> pin limit slew]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}

# Stronger masters of a buffer's or an inverter's family and flavour, weakest first
proc route_eco::stronger {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind size fast vt]} {
    return {}
  }
  set ladder [dict get {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}} $kind]
  set start [lsearch $ladder $size$fast]
  set found {}
  foreach step [lrange $ladder [expr {$start + 1}] end] {
    set name ${kind}x${step}_ASAP7_75t_$vt
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [[ord::get_db] findMaster $name] ne "NULL" && [get_lib_cells -quiet */$name] ne ""} {
      lappend found $name
    }
  }
  return $found
}

# Worst slew over its limit among these pins, ps (negative when all keep it)
proc route_eco::slew_excess {pins} {
  set worst -1e9
  foreach entry $pins {
    lassign $entry pin limit
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max] - $limit)}]
  }
  return $worst
}

# A partition's output pin that misses slew at its loads is no cell to
# resize: a top buffer goes beside the pin, just outside the partition, and
# drives the net's loads. Top sign-off run 3 on top run 11b read 32 slews of
# up to 379 ps against 320 ps at the repeater flops of ports 0 and 3, on the
# 90 um nets from u_switch's out0_flit and out3_flit pins. Returns a line.
proc route_eco::buffer_block_pin {name pins} {
  variable block_buffers
  set master $::env(ECO_BLOCK_PIN_BUFFER)
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set inst_box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {round(1.5 * $dbu)}]
  set edges [list \
    [list [expr {$x - [$inst_box xMin]}] [expr {[$inst_box xMin] - $step}] $y] \
    [list [expr {[$inst_box xMax] - $x}] [expr {[$inst_box xMax] + $step}] $y] \
    [list [expr {$y - [$inst_box yMin]}] $x [expr {[$inst_box yMin] - $step}]] \
    [list [expr {[$inst_box yMax] - $y}] $x [expr {[$inst_box yMax] + $step}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap bx by
  set before [slew_excess $pins]
  set net [get_nets -of_objects [get_pins $name]]
  set buffer eco_pin_buffer_[incr block_buffers]
  insert_buffer -buffer_cell $master -net [get_full_name $net] -buffer_name $buffer \
    -net_name ${buffer}_out -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
  return [format "slew: %s, %d pins, %.1f ps over: %s %s at (%.2f, %.2f) um" $name [llength $pins] \
    $before $buffer $master [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
}

# SLEW on the extracted wires. repair_design times only estimated parasitics
# (EST-0027 with a SPEF: it saw none of route run 11b's misses), so a
# buffer or inverter whose net misses its limit takes the weakest stronger
# size of its family that clears it. Returns the report's lines.
proc route_eco::mend_slews {} {
  set lines {}
  set drivers {}
  set block_drivers {}
  foreach entry [slew_pins] {
    set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
      lappend lines "slew: [lindex $entry 0] has no cell driver to resize"
      continue
    }
    if {[[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} {
      dict lappend block_drivers [get_full_name $driver] $entry
      continue
    }
    dict lappend drivers [get_full_name [$driver instance]] $entry
  }
  dict for {name pins} $block_drivers {
    lappend lines [buffer_block_pin $name $pins]
  }
  dict for {name pins} $drivers {
    set inst [get_cells $name]
    set from [get_property $inst ref_name]
    set before [slew_excess $pins]
    set chosen ""
    foreach master [stronger $from] {
      replace_cell $inst $master
      if {[slew_excess $pins] < 0} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $inst $from
      lappend lines [format "slew: %s (%s), %d pins, %.1f ps over: no stronger size clears it" \
        $name $from [llength $pins] $before]
      continue
    }
    lappend lines [format "slew: %s %s -> %s, %d pins, %.1f ps over before, %.1f ps after" \
      $name $from $chosen [llength $pins] $before [slew_excess $pins]]
  }
  puts [join $lines \n]
  return $lines
}

# Whether markers left by the touched nets' route send every net back to the
# global and detailed routers (ECO_REROUTE_ALL=1), with the route stage's
# GLOBAL_ROUTE_ARGS. Base run 17's top: 2,687 touched nets left 235 markers,
# and routing the 143 marked nets again left the same 235, while the same
# block's first route ended clean. Base run 18's first top (on the port
# before f29d836): 249 partition pin buffers and 255 hold buffers, whose
# nets the incremental global route laid over full gcells, left 1,072
# markers (744 shorts, most between switch flit nets), unchanged over the
# router's last iterations.
proc route_eco::reroute_all_enabled {} {
  return [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1}]
}

# Every signal and clock net that has wires
proc route_eco::routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Slew and hold repair on the extracted block, then the touched nets routed again
proc route_eco::repair {alone} {
  variable margin
  variable report
  read_corners
  constrain
  # The flow's barred cells: the route stage sets none itself, and top run
  # 12's first hold repair put an HB4xp67 on ahb_hwdata[0]'s 17 loads (255 ps
  # at SS, setup -138.1 ps)
  if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
    utl::error FLW 982 "route eco: DONT_USE_CELLS is not set"
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set lines [figures before]
  set before [snapshot]
  global_route -start_incremental
  set lines [concat $lines [mend_slews]]
  repair_timing -hold -hold_margin $margin -verbose
  # The route stage keeps only its own variables; the flow's default is 0
  set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? \
    $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  check_placement -verbose
  set nets [touched_nets $before]
  unroute $nets
  # The new and moved cells' nets may overflow the incremental global route
  # here and there (narrow ECO run 5: GRT-0116 after the hold repair); the
  # detailed route of those nets below is the judge, and the stage fails on
  # any marker it leaves
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set nets [with_unwired $nets]
  lappend lines "FIGURE eco_touched_nets [llength $nets]"
  if {[llength $nets] > 0} {
    set drc $::env(REPORTS_DIR)/5_eco_drc.rpt
    route_again $drc $nets
    set left [marker_count $drc]
    if {$left > 0 && [reroute_all_enabled]} {
      lappend lines "FIGURE eco_markers_incremental $left"
      set all [routed_nets]
      lappend lines "FIGURE eco_rerouted_nets [llength $all]"
      puts "route eco: $left markers after the touched nets; every net is routed again"
      unroute $all
      global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_all.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
      route_again $drc $all
      set left [marker_count $drc]
    }
    lappend lines "FIGURE eco_markers $left"
    if {$left > 0} {
      write_report $lines $nets
      utl::error FLW 981 "route eco: $left markers left ($drc)"
    }
  }
  write_report $lines $nets
  require_wired "route eco"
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
} elseif {[info exists ::route_eco_procs_only]} {
  # sourced for its procedures (flow/fls_top/hold_eco.tcl)
} else {
  set alone [expr {[ord::get_db_block] eq "NULL"}]
  if {$alone} {
    load_design 5_2_route.odb 5_1_grt.sdc
  }
  route_eco::run_analysis
  route_eco::repair $alone
}
