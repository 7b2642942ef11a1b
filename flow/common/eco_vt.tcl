# ROUTED THRESHOLD-VOLTAGE ECO
# A stage's POST_DETAIL_ROUTE_TCL, or a run of its own on 5_2_route.odb
# through the flow's `run` target (RUN_SCRIPT), which then writes it again.
#
# Sign-off on extracted parasitics misses setup at SS (fls_port -22.0 ps at
# u_rx_check.s2_crc_ok_q; fls_switch -6.3 ps on 7 endpoints) and max slew on
# five CRC pins of fls_port. eco.tcl mended them by resizing and buffering,
# which needs the router again, and the router crashed. ASAP7's L, R and SL
# flavours of one cell differ only in their implant layers: same size, site,
# pins and obstructions. A swap of flavour therefore leaves every wire valid,
# and only the GDS is new. The specification allows 28% SLVT; SLVT comes in
# only through repair.
#
# Decisions:
# - Timing as sign-off has it: parasitics extracted as the final report does,
#   read for each corner, then the SDC read again (functional mode, tree
#   built), so that port budgets count from the mean arrival on extracted
#   wires. The flow's 5_1_grt.sdc counts them from global route's estimate:
#   fls_switch read -9.8 ps with it against sign-off's -6.3 ps.
# - Setup: the cell on the paths under ECO_SETUP_MARGIN whose swap to SL gains
#   most is swapped, one at a time, until every endpoint has the margin or no
#   swap gains: few swaps, each one measured.
# - A swap is refused if it takes hold at FF below 0 (or below its start, if
#   that was negative), adds a slew miss or costs worst setup.
# - Slew: a pin over Liberty's limit less ECO_SLEW_MARGIN gets its net's
#   driver swapped only if that clears it. A miss made by the wire's own RC
#   is reported, not mended: no flavour of the driver reaches it.
# - Flops, clock gates and the clock tree keep their flavour (flow: flops and
#   clock buffers take the first Vt). Barred cells (DONT_USE_CELLS) are never
#   chosen. With ECO_VT_CLOCK_GATES = 1 (the top), a clock gate whose enable
#   is under the margin may take its SL twin, whose setup time at SS is about
#   20 ps less (ICGx1: 57.2 against 33.6 ps at the first index); the flow bars
#   ICG cells from its repairs, and this swap keeps the gate the RTL placed.
#   The gate then clocks its registers a little earlier, which still_safe
#   judges like any other swap (top run 11b: u_local's eight entry gates
#   missed setup by up to 39.8 ps at global route, their enables coming from
#   the lcl_in_flit pins' 410 ps budget).
# - Two sessions: extraction rewrites every wire of the database it runs on
#   into its own order (fls_port's routed DEF fell from 19.0 to 10.5 MB), so
#   the stage's block is never extracted. It is written to a scratch
#   database, a second openroad (ECO_VT_ROLE=analyse) extracts, times and
#   chooses the swaps there, and the stage's block takes the masters alone.
# Writes reports/5_eco_vt.rpt and logs/5_eco_vt_analyse.log (ECO_VT_STEM names another stem). A run that finds
# nothing to mend changes no cell; a run of its own writes 5_2_route.odb only
# if a cell changed.
source [file join [file dirname [file normalize [info script]]] spef.tcl]

namespace eval eco_vt {
  variable margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
  variable slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
  variable max_swaps [expr {[info exists ::env(ECO_VT_MAX_SWAPS)] ? $::env(ECO_VT_MAX_SWAPS) : 100}]
  variable clock_gates [expr {[info exists ::env(ECO_VT_CLOCK_GATES)] && $::env(ECO_VT_CLOCK_GATES) eq "1"}]
  # Name stem of the stage's report, log, SPEF and swap list: 5_eco_vt, or
  # ECO_VT_STEM for a second pass (the top's 5_setup_vt after its setup ECO)
  variable stem [expr {[info exists ::env(ECO_VT_STEM)] ? $::env(ECO_VT_STEM) : "5_eco_vt"}]
  variable swaps {}
  variable registers {}
  variable report
  variable hold_floor 0
  variable script [file normalize [info script]]
}

# The routed block: a hook finds it loaded by the stage; a run of its own
# loads the database named, from RESULTS_DIR, as the stages do. Returns 1 if
# it loaded it.
proc eco_vt::load {odb} {
  if {[info procs ::load_design] eq ""} {
    uplevel #0 [list source $::env(SCRIPTS_DIR)/load.tcl]
  }
  set alone [expr {[[ord::get_db] getChip] eq "NULL"}]
  if {$alone} {
    ::load_design $odb 5_1_grt.sdc
  }
  return $alone
}

# As the port's POST_DETAIL_ROUTE hook this script takes the place of
# macro_pin_guard_off.tcl, whose blockages must still go before the write
proc eco_vt::guard_off {} {
  if {[info exists ::macro_pin_guards]} {
    uplevel #0 [list source $::env(FLOW_COMMON)/macro_pin_guard_off.tcl]
    unset ::macro_pin_guards
  }
}

# Extracted parasitics, written as SPEF and read for each corner: one read
# for both corners left FF hold 6 ps off sign-off's
proc eco_vt::extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$eco_vt::stem.spef
  write_spef $spef
  read_corners $spef
  return $spef
}

# One SPEF for every corner of the session
proc eco_vt::read_corners {spef} {
  foreach corner $::env(CORNERS) {
    fls_read_spef -corner $corner $spef
  }
}

# Sign-off's constraints: the SDC in the functional mode with the tree built,
# read once the wires are extracted, since its port budgets count from the
# registers' mean clock arrival on them. The timer keeps the reduced nets
# that the SDC's arrival query built, so the SPEF is read again after it.
proc eco_vt::constrain {spef} {
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "func"} {
    utl::error FLW 960 "eco_vt: SIGNOFF_MODE is $::env(SIGNOFF_MODE); the ECO times the functional mode"
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLS_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_corners $spef
}

# Cells counted as in scripts/measure_slvt.tcl: no macro, tap, end cap or fill
proc eco_vt::counted {master} {
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    return 0
  }
  return [expr {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]}]
}

# Counted cells and SL cells of the block
proc eco_vt::slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[counted $master]} {
      incr cells
      incr slvt [string match *_ASAP7_75t_SL [$master getName]]
    }
  }
  return [list $cells $slvt]
}

# A line to the report and the log
proc eco_vt::note {line} {
  variable report
  puts $report $line
  puts "eco_vt: $line"
}

# Worst setup at SS and hold at FF (ps), slew misses at Liberty's limits, SL cells
proc eco_vt::figures {label} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set hold_ss [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
  set slews [sta::max_slew_violation_count]
  lassign [slvt_count] cells slvt
  note [format "%s: setup at SS %.2f ps, hold at FF %.2f ps (at SS %.2f ps), %d slew misses, %d of %d cells SL (%.2f%%)" \
    $label $setup $hold $hold_ss $slews $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return [list $setup $hold $slews $slvt]
}

# Box of a master's shape on its layer or via, in database units
proc eco_vt::shape {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer ne "NULL" ? [$layer getName] : "via [[$box getTechVia] getName]"}]
  return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pin shapes and routing or cut obstructions of a master, sorted
proc eco_vt::routing_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] {*}[shape $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS {*}[shape $box]]
    }
  }
  return [lsort $shapes]
}

# Why swapping master a for b would touch the routing, or "" if it would not:
# size, site, pins and routing obstructions must be the same
proc eco_vt::footprint_difference {a b} {
  foreach get {getWidth getHeight} {
    if {[$a $get] != [$b $get]} {
      return "$get [$a $get] against [$b $get]"
    }
  }
  if {[[$a getSite] getName] ne [[$b getSite] getName]} {
    return "site [[$a getSite] getName] against [[$b getSite] getName]"
  }
  if {[routing_shapes $a] ne [routing_shapes $b]} {
    return "pin or obstruction shapes differ"
  }
  return ""
}

# SL twin of an L or R master, or "" when it has none, the flow bars it, or
# it would not fit the routing
proc eco_vt::twin {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return ""
  }
  set twin ${stem}SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set db [ord::get_db]
  if {[$db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  set why [footprint_difference [$db findMaster $name] [$db findMaster $twin]]
  if {$why ne ""} {
    note "refused $name -> $twin: $why"
    return ""
  }
  return $twin
}

# The twin of an instance that may change flavour, or "": combinational
# standard cells off the clock network only
proc eco_vt::swappable {inst} {
  variable registers
  set db_inst [sta::sta_to_db_inst $inst]
  if {[dict exists $registers [get_full_name $inst]] || [$db_inst isDoNotTouch]
      || [get_property $inst is_clock_gate]} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      return ""
    }
  }
  return [twin [[$db_inst getMaster] getName]]
}

# The SL twin of a clock gate at a short enable, or "" (ECO_VT_CLOCK_GATES)
proc eco_vt::gate_twin {inst} {
  variable clock_gates
  if {!$clock_gates || ![get_property $inst is_clock_gate]
      || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    return ""
  }
  set name [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {![regexp {^(ICG.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return ""
  }
  set db [ord::get_db]
  set twin ${stem}SL
  if {[$db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  set why [footprint_difference [$db findMaster $name] [$db findMaster $twin]]
  if {$why ne ""} {
    note "refused $name -> $twin: $why"
    return ""
  }
  return $twin
}

# Swap an instance to a master; replace_cell changes the timer and the database
proc eco_vt::swap {inst master} {
  replace_cell $inst $master
}

# Endpoints whose setup slack is under the margin, worst first
proc eco_vt::short_endpoints {} {
  variable margin
  set ends [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set pins {}
  foreach end $ends {
    lappend pins [$end pin]
  }
  return $pins
}

# How far these endpoints fall short of the margin in all, ps
proc eco_vt::shortfall {pins} {
  variable margin
  set sum 0.0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $margin} {
      set sum [expr {$sum + $margin - $slack}]
    }
  }
  return $sum
}

# Swappable instances on the worst path to each endpoint, each once
proc eco_vt::path_cells {pins} {
  set found {}
  foreach pin $pins {
    set end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    foreach path_pin [[$end path] pins] {
      if {[get_property $path_pin direction] ne "output" || [$path_pin is_top_level_port]} {
        continue
      }
      set inst [$path_pin instance]
      set name [get_full_name $inst]
      if {![dict exists $found $name]} {
        dict set found $name [swappable $inst]
      }
    }
    if {![$pin is_top_level_port]} {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {![dict exists $found $name] || [dict get $found $name] eq ""} {
        dict set found $name [gate_twin $inst]
      }
    }
  }
  return [dict filter $found value ?*]
}

# Whether the block still keeps hold, slews and worst setup after a trial swap
proc eco_vt::still_safe {setup_floor slews} {
  variable hold_floor
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  return [expr {$hold >= $hold_floor && [sta::max_slew_violation_count] <= $slews && $setup >= $setup_floor - 0.01}]
}

# The swap that gains most over these endpoints: {name master gain}, or {}
proc eco_vt::best_swap {pins} {
  set before [shortfall $pins]
  set setup_floor [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set slews [sta::max_slew_violation_count]
  set best {}
  set best_gain 0.05
  dict for {name twin} [path_cells $pins] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    swap $inst $twin
    set gain [expr {$before - [shortfall $pins]}]
    if {$gain > $best_gain && [still_safe $setup_floor $slews]} {
      set best [list $name $twin $gain]
      set best_gain $gain
    }
    swap $inst $master
  }
  return $best
}

# Record a swap that stays: instance, old and new master, reason
proc eco_vt::keep {name from to why} {
  variable swaps
  lappend swaps [list $name $from $to]
  note "swap $name $from -> $to ($why)"
}

# SETUP: one best swap at a time until every endpoint has the margin
proc eco_vt::mend_setup {} {
  variable max_swaps
  variable swaps
  while {[llength $swaps] < $max_swaps} {
    set pins [short_endpoints]
    if {[llength $pins] == 0} {
      return
    }
    set best [best_swap $pins]
    if {$best eq {}} {
      note [format "setup: no swap gains; %d endpoints under the margin, %.2f ps short in all" \
        [llength $pins] [shortfall $pins]]
      return
    }
    lassign $best name twin gain
    set inst [get_cells $name]
    set from [get_property $inst ref_name]
    swap $inst $twin
    keep $name $from $twin [format "setup, %d endpoints under the margin, %.2f ps gained" [llength $pins] $gain]
  }
  note "setup: stopped at ECO_VT_MAX_SWAPS = $max_swaps"
}

# Pins whose slew is over Liberty's limit less the margin: {pin limit} pairs, ps
proc eco_vt::slew_pins {} {
  variable slew_margin
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 100000 -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew]
        && $slew > (1 - $slew_margin / 100.0) * $limit} {
      lappend pins [list $pin $limit]
    }
  }
  return $pins
}

# Worst excess of these pins' slews over their limits less the margin, ps
proc eco_vt::slew_excess {pins} {
  variable slew_margin
  set worst -1e9
  foreach entry $pins {
    lassign $entry pin limit
    set excess [expr {[get_property [get_pins $pin] slew_max] - (1 - $slew_margin / 100.0) * $limit}]
    set worst [expr {max($worst, $excess)}]
  }
  return $worst
}

# Slew pins grouped by the instance that drives their net
proc eco_vt::slew_drivers {} {
  set drivers {}
  foreach entry [slew_pins] {
    set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1 && ![$driver is_top_level_port]
        && ![[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]} {
      dict lappend drivers [get_full_name [$driver instance]] $entry
    } else {
      # A top port or a partition's pin (top run 11b: the partition's many
      # outputs had stopped the step here) has no cell to swap
      note "slew: [lindex $entry 0] is driven by a port or a partition: no cell to swap"
    }
  }
  return $drivers
}

# SLEW: a driver swaps only if its pins then keep the margin
proc eco_vt::mend_slew {} {
  set setup_floor [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  dict for {name pins} [slew_drivers] {
    set inst [get_cells $name]
    set from [get_property $inst ref_name]
    set twin [swappable $inst]
    set before [slew_excess $pins]
    set out [get_property [get_pins -of_objects $inst -filter "direction==output"] slew_max]
    set slews [sta::max_slew_violation_count]
    if {$twin eq ""} {
      note [format "slew: %s (%s), %d pins, %.1f ps over the margin: no twin to swap to" \
        $name $from [llength $pins] $before]
      continue
    }
    swap $inst $twin
    set after [slew_excess $pins]
    if {$after <= 0 && [still_safe $setup_floor $slews]} {
      keep $name $from $twin [format "slew, %d pins, %.1f ps over the margin before" [llength $pins] $before]
      continue
    }
    swap $inst $from
    note [format "slew: %s (%s), %d pins, %.1f ps over the margin, %.1f ps with %s; driver output %.1f ps: the wire's RC, not mended" \
      $name $from [llength $pins] $before $after $twin $out]
  }
}

# The swaps chosen, one Tcl list {instance from to} a line
proc eco_vt::write_swaps {path} {
  variable swaps
  set stream [open $path w]
  foreach swap $swaps {
    puts $stream $swap
  }
  close $stream
}

# ANALYSIS (second session): extract, time, choose; the database is not written
proc eco_vt::analyse {} {
  variable report
  variable registers
  variable hold_floor
  variable swaps
  load $::env(ECO_VT_ODB)
  set report [open $::env(REPORTS_DIR)/$eco_vt::stem.rpt w]
  constrain [extract]
  foreach reg [all_registers -cells] {
    dict set registers [get_full_name $reg] 1
  }
  lassign [figures "routed, extracted"] setup hold slews
  set hold_floor [expr {min(0.0, $hold)}]
  mend_slew
  mend_setup
  figures [format "after %d swaps" [llength $swaps]]
  close $report
  write_swaps $::env(ECO_VT_SWAPS)
}

# The analysing session on a scratch copy of the block; returns its swaps
proc eco_vt::run_analysis {} {
  set scratch ${eco_vt::stem}_scratch.odb
  set list $::env(RESULTS_DIR)/$eco_vt::stem.swaps
  write_db $::env(RESULTS_DIR)/$scratch
  file delete $list
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $::env(LOG_DIR)/${eco_vt::stem}_analyse.log
  set ::env(ECO_VT_ROLE) analyse
  set ::env(ECO_VT_ODB) $scratch
  set ::env(ECO_VT_SWAPS) $list
  set failed [catch {exec $openroad -exit -no_init -no_splash -threads [thread_count] \
    $eco_vt::script >& $log} message]
  unset ::env(ECO_VT_ROLE) ::env(ECO_VT_ODB) ::env(ECO_VT_SWAPS)
  file delete $::env(RESULTS_DIR)/$scratch
  if {$failed || ![file exists $list]} {
    utl::error FLW 961 "eco_vt: the analysing session failed ($message); see $log"
  }
  set stream [open $list]
  set swaps [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  return $swaps
}

# One chosen swap on the stage's block, checked again: the master must still
# be the one analysed and the new one its twin
proc eco_vt::apply {swap} {
  lassign $swap name from to
  set inst [get_cells $name]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne $from
      || ([twin $from] ne $to && [gate_twin $inst] ne $to)} {
    utl::error FLW 962 "eco_vt: swap {$swap} does not fit the block"
  }
  swap $inst $to
  note "swap $name $from -> $to"
}

# Run of its own: the stage's database again, only if a cell changed. As a
# hook, detail_route.tcl writes it.
proc eco_vt::write {alone swaps} {
  if {$alone && [llength $swaps] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  }
}

# EDIT (the stage's session): analyse a copy, then swap masters on the block
proc eco_vt::edit {} {
  variable report
  set alone [load 5_2_route.odb]
  guard_off
  set swaps [run_analysis]
  set report [open $::env(REPORTS_DIR)/$eco_vt::stem.rpt a]
  foreach swap $swaps {
    apply $swap
  }
  note "applied [llength $swaps] swaps to the stage's block; its wires were not extracted"
  close $report
  write $alone $swaps
}

# A test may source the procedures alone
if {![info exists ::eco_vt_procedures_only]} {
  if {[info exists ::env(ECO_VT_ROLE)] && $::env(ECO_VT_ROLE) eq "analyse"} {
    eco_vt::analyse
  } else {
    eco_vt::edit
  }
}
