# SETUP BY DRIVER SIZE ON THE NARROW TOP'S ROUTED DATABASE, at a margin that
# covers flat timing
# Narrow ECO run 6c passed sign-off's setup at SS (+6.7 ps, narrow top
# sign-off run 2), but make -f eco/narrow/Makefile flat read -0.5 ps on two
# clock gate enables of u_local (entries 5 and 6) from lcl_in_flit[257]:
# flat timing takes the port budgets from a register near the flat mean
# arrival (a switch register at 513.5 ps), later than the top's reference,
# and base's threshold-voltage stage keeps a 20 ps margin for that. On the
# narrow top that stage found no swap that gains ("no swap gains", 4
# endpoints under its margin, 31.8 ps short in all), and the path is slow
# through its input buffer: input206 (BUFx3, 21.6 fF, 85.7 ps of slew at SS)
# into an AND4x2 of 90.2 ps. No stage sizes a driver for setup on the routed
# top: the setup ECO removes hold buffers and the swaps keep each footprint.
#
# Here, one change at a time while endpoints are under ECO_SIZE_MARGIN ps at
# SS, each buffer or inverter on their worst paths (no register or clock
# cell) is tried at the stronger sizes of its family and threshold voltage
# (route_eco::stronger); the trial that takes most off the endpoints'
# shortfall is kept if the worst setup at SS does not fall, no slew is added,
# and hold at FF stays at or over ECO_SIZE_HOLD_FLOOR ps (or its start, if
# lower). Hold buffers are tried too, since that floor guards the hold they
# were put in for: in narrow ECO run 7 the stage left them out and found no
# change, and make -f eco/narrow/Makefile flat read -0.5 ps at
# u_local/g_entry[7].u_gate/u_cell behind hold9142 (BUFx2, 83.7 ps at SS into
# 16.1 fF, with 64.8 ps of hold at FF on its own path; BUFx4f there gains
# 21.5 ps in this stage's view). Timing is sign-off's view (the stage's own
# extraction, port budgets from the SS reference); a size change keeps every
# net, so its wires stay timed. The resized cells are then legalized, and
# the nets of every new, resized or moved cell are routed again on guides of
# their own span (flow/common/detour.tcl's span_guides); the step fails on any
# marker. The routed result is extracted and timed again, and the next
# round sizes on that timing, up to ECO_SIZE_ROUNDS rounds: in narrow ECO
# run 7 the stage's one round read +19.7 ps before its route, 0.47 ps short
# of the margin on 2 endpoints and so under its 0.5 ps step; sign-off read
# +12.9 ps on the routed result and flat timing -0.5 ps, and the same round
# run again at 7bcfd8a, timed after its route, read +13.2 ps on 6 endpoints
# under the margin, 20.85 ps short in all. Run of its own through the
# flow's `run` target on 5_2_route.odb, which it writes again;
# reports/5_size.rpt lists each change and each round's figures.
set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
set ::route_eco_procs_only 1
source $::env(FLOW_COMMON)/route_eco.tcl
unset ::route_eco_procs_only
set ::top_detour_procs_only 1
source $::env(FLOW_COMMON)/detour.tcl
unset ::top_detour_procs_only

namespace eval size {
  variable margin $::env(ECO_SIZE_MARGIN)
  variable changes {}
}

# Endpoints under the margin at SS, worst first
proc size::short_endpoints {} {
  variable margin
  set pins {}
  foreach path [find_timing_paths -path_delay max -scenes slow \
      -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend pins [$path pin]
  }
  return $pins
}

# How far these endpoints fall short of the margin at SS in all, ps
proc size::shortfall {pins} {
  variable margin
  set sum 0.0
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay max -to $pin -scenes slow \
      -group_path_count 1 -endpoint_path_count 1] 0]
    set slack [expr {1e12 * [$path slack]}]
    if {$slack < $margin} {
      set sum [expr {$sum + $margin - $slack}]
    }
  }
  return $sum
}

# Buffers and inverters on the endpoints' worst paths at SS, each once
proc size::path_cells {pins} {
  set found {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay max -to $pin -scenes slow \
      -group_path_count 1 -endpoint_path_count 1] 0]
    foreach point [get_property $path points] {
      set p [get_property $point pin]
      if {[$p is_top_level_port] || [get_property $p direction] ne "output"} {
        continue
      }
      set inst [$p instance]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {![regexp {^(BUF|INV)x} $cell]} {
        continue
      }
      set clocked 0
      foreach other [get_pins -of_objects $inst] {
        if {[sta::is_clock $other]} {
          set clocked 1
        }
      }
      if {!$clocked && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

proc size::hold_ff {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

proc size::setup_ss {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

# The size change that gains most: {name from to gain}, or {}
# Each trial's figures go to size::tried, for the report when none is kept
proc size::best {pins hold_floor} {
  variable tried {}
  set before [shortfall $pins]
  set setup_floor [setup_ss]
  set slews [sta::max_slew_violation_count]
  # The floor, or the hold before the trials if that is lower: after a
  # round's route the worst hold at FF may sit a hair under the start's
  # (narrow run 7d's second round: each trial read -3.80 ps against the
  # floor of -3.80 ps, hold9142 BUFx2 to BUFx3 gained 20.35 ps, and none
  # was kept)
  set hold_floor [expr {min($hold_floor, [hold_ff]) - 0.01}]
  lappend tried [format "size: trials against setup %.2f ps at SS, hold floor %.2f ps at FF, %d slews" \
    $setup_floor $hold_floor $slews]
  set best {}
  set best_gain 0.5
  foreach name [path_cells $pins] {
    set inst [get_cells $name]
    set from [get_property $inst ref_name]
    foreach to [lrange [route_eco::stronger $from] 0 3] {
      replace_cell $inst $to
      set gain [expr {$before - [shortfall $pins]}]
      set hold [hold_ff]
      set setup [setup_ss]
      set slew_count [sta::max_slew_violation_count]
      lappend tried [format "size:   %s %s -> %s: gain %.2f ps, setup %.2f ps, hold %.2f ps, %d slews" \
        $name $from $to $gain $setup $hold $slew_count]
      if {$gain > $best_gain && $hold >= $hold_floor && $setup >= $setup_floor - 0.01 && \
          $slew_count <= $slews} {
        set best [list $name $from $to $gain]
        set best_gain $gain
      }
    }
    replace_cell $inst $from
  }
  return $best
}

proc size::run {} {
  variable changes
  set ::env(FLS_REFERENCE_CORNER) slow
  set ::env(ECO_INPUT_HOLD_MARGIN) 0
  route_eco::read_corners
  route_eco::constrain
  set_dont_use $::env(DONT_USE_CELLS)
  set lines [route_eco::figures before]
  set hold_floor [expr {min($::env(ECO_SIZE_HOLD_FLOOR), [hold_ff])}]
  # Each round sizes on the routed, extracted timing that the round before
  # left; a round that changes nothing, or leaves no endpoint under the
  # margin once routed, is the last
  for {set round 1} {$round <= $::env(ECO_SIZE_ROUNDS)} {incr round} {
    set before [route_eco::snapshot]
    set sized 0
    for {set step 0} {$step < 20} {incr step} {
      set pins [short_endpoints]
      if {[llength $pins] == 0} {
        break
      }
      set found [best $pins $hold_floor]
      if {$found eq {}} {
        lappend lines [format "size: round %d, no change gains; %d endpoints under %s ps, %.2f ps short in all" \
          $round [llength $pins] $size::margin [shortfall $pins]]
        foreach pin $pins {
          lappend lines [format "size:   under the margin: %s" [get_full_name $pin]]
        }
        set lines [concat $lines $size::tried]
        break
      }
      lassign $found name from to gain
      replace_cell [get_cells $name] $to
      lappend changes $name
      incr sized
      lappend lines [format "size: round %d, %s %s -> %s, %d endpoints under the margin, %.2f ps gained" \
        $round $name $from $to [llength $pins] $gain]
    }
    lappend lines "FIGURE size_round${round}_changes $sized"
    if {$sized == 0} {
      break
    }
    set lines [concat $lines [route_eco::figures round${round}_sized]]
    set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? \
      $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
    set_placement_padding -global -left $pad -right $pad
    detailed_placement
    check_placement -verbose
    set touched [route_eco::touched_nets $before]
    lappend lines "FIGURE size_round${round}_touched_nets [llength $touched]"
    unroute $touched
    foreach name $touched {
      lappend lines [span_guides $name $::env(ECO_DETOUR_GUIDE_UM)]
    }
    set drc $::env(REPORTS_DIR)/5_size_drc.rpt
    route_again $drc $touched
    set left [marker_count $drc]
    lappend lines "FIGURE size_round${round}_markers $left"
    if {$left > 0} {
      write_lines $lines
      utl::error FLW 972 "size: $left markers left ($drc)"
    }
    require_wired "size"
    route_eco::run_analysis
    route_eco::read_corners
    set lines [concat $lines [route_eco::figures round${round}_routed]]
    set pins [short_endpoints]
    lappend lines [format "FIGURE size_round%d_routed_short_endpoints %d short_ps %.2f" \
      $round [llength $pins] [shortfall $pins]]
    if {[llength $pins] == 0} {
      break
    }
  }
  lappend lines "FIGURE size_changes [llength $changes]"
  write_lines $lines
  if {[llength $changes] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  }
}

proc size::write_lines {lines} {
  set file [open $::env(REPORTS_DIR)/5_size.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

load_design 5_2_route.odb 5_1_grt.sdc
route_eco::run_analysis
size::run
