# TOP CLOCK ECO ON THE ROUTED DATABASE
# Delay buffers ahead of the clock pins of top registers that are clocked
# earlier than the partition registers they talk to allow: the
# specification's Clocking budget keeps a top register within 25 ps of every
# partition register across its pins. Run through the flow's `run` target on
# 5_2_route.odb, which it writes again; the routed hold ECO then runs on its
# result.
#
# Why on the routed database: the top's tree balance (cts_balance.tcl) aims
# every sink at one target from the partitions' mean register arrival, with
# placement parasitics. On top run 18b the flat timing of the sign-off
# outputs put the flit repeaters between the end ports and the switch at 441
# to 456 ps and the partition registers across their pins at 477 to 511 ps
# (runs/base_run18.rst), after the trunk to the partition pins had come out
# about 15 ps later than the tree's estimate.
#
# Input: CLOCK_ECO_WINDOWS, the windows that scripts/measure_clock.tcl writes
# (CROSSING_WINDOWS) from a flat timing at SS of this top's netlist and
# extraction with the partitions' own: for each top register's clock pin its
# arrival and the arrivals that keep it within 25 ps of every partition
# register across its pins.
#
# Decisions:
# - Only delay is added, never taken away: a register clocked after its
#   window stays as it is and is listed.
# - A register takes a delay that leaves it CLOCK_ECO_MARGIN ps inside its
#   window; an empty window (partition registers spread over more than 50
#   ps across its pins) is aimed at its middle.
# - Registers on one clock net within a box of CLOCK_ECO_SPAN_UM (half
#   perimeter) share a chain: the delay that most of them accept is chosen
#   first, then the next among the rest.
# - A chain's stages are BUFx2 but its last, which takes one of the masters
#   that suit its loads; the chain kept is the one whose delay, timed in this
#   session at SS, lies within the register's range nearest its middle, or
#   else nearest the range (up to CLOCK_ECO_STAGES stages), and that adds no
#   slew miss. New nets are timed without wires here; the route and
#   extraction that follow add some ps, which the margin and the aim at the
#   middle take up.
# - New cells are legalized, the nets of every new or moved cell routed
#   again, and the stage fails on a marker or a net left without wires.
# Writes reports/5_clock_eco.rpt: each chain, its registers, aim and delay,
# and the registers left outside their windows.

# With ::clock_eco_procs_only set, the procedures alone are read
# (tests/flow/clock_eco_test.tcl)
if {![info exists ::clock_eco_procs_only]} {
  set ::route_repair_procs_only 1
  source $::env(FLOW_COMMON)/route_repair.tcl
  unset ::route_repair_procs_only
  set ::route_eco_procs_only 1
  source $::env(FLOW_COMMON)/route_eco.tcl
  unset ::route_eco_procs_only
}

namespace eval clock_eco {
  variable count 0
}

# {pin {arrival low high}} from the windows file; fails on a line it cannot read
proc clock_eco::read_windows {file} {
  if {![file readable $file]} {
    utl::error FLW 950 "clock eco: no windows file $file"
  }
  set windows {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is double [lindex $line 1]] || \
        ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
      utl::error FLW 951 "clock eco: unread line in $file: $line"
    }
    dict set windows [lindex $line 0] [lrange $line 1 3]
  }
  close $in
  if {[dict size $windows] == 0} {
    utl::error FLW 952 "clock eco: $file lists no register"
  }
  return $windows
}

# Late rise arrival at a pin at SS, ps
proc clock_eco::arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean arrival over pins, ps
proc clock_eco::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Subsets of one net's registers that share a delay: {least most pins} each,
# the subset that one delay serves most first, with the range of delays that
# serves all of its registers. needs: {pin {least most}}
proc clock_eco::share {needs} {
  set groups {}
  while {[dict size $needs] > 0} {
    set best_pins {}
    set best_aim 0.0
    dict for {pin need} $needs {
      set aim [lindex $need 0]
      set pins {}
      dict for {other range} $needs {
        if {$aim >= [lindex $range 0] - 1e-6 && $aim <= [lindex $range 1] + 1e-6} {
          lappend pins $other
        }
      }
      if {[llength $pins] > [llength $best_pins] || \
          ([llength $pins] == [llength $best_pins] && $aim < $best_aim)} {
        set best_pins $pins
        set best_aim $aim
      }
    }
    set least -1e9
    set most 1e9
    foreach pin $best_pins {
      lassign [dict get $needs $pin] pin_least pin_most
      set least [expr {max($least, $pin_least)}]
      set most [expr {min($most, $pin_most)}]
      dict unset needs $pin
    }
    lappend groups [list $least $most $best_pins]
  }
  return $groups
}

# Clusters of pins whose cells lie within a box of the given half perimeter
# (um): {name {x y}} in, lists of names out, in the order of x. One chain
# drives each cluster's loads from their centre: top clock ECO run 1 shared
# a chain between u_clkrst's reset registers of two ports, and its wire took
# them 18 ps past the delay timed here without it.
proc clock_eco::clusters {points span} {
  set sorted [lsort -real -index {1 0} [lmap {name point} $points {list $name $point}]]
  set boxes {}
  foreach entry $sorted {
    lassign $entry name point
    lassign $point x y
    set placed 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes $i] x0 y0 x1 y1 names
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {($nx1 - $nx0) + ($ny1 - $ny0) <= $span} {
        lset boxes $i [list $nx0 $ny0 $nx1 $ny1 [concat $names [list $name]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend boxes [list $x $y $x $y [list $name]]
    }
  }
  return [lmap box $boxes {lindex $box 4}]
}

# Masters that a chain's last stage may take, by its loads: one stage of the
# balance's size (cts_balance.tcl) gave 35.9 to 37.1 ps on eight of u_local's
# registers where they could take 2 to 29 ps (top clock ECO run 1), so
# stronger masters are tried too, whose own delay is shorter
proc clock_eco::last_masters {loads} {
  if {$loads <= 4} {
    return {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
  }
  if {$loads <= 10} {
    return {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  }
  return {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
}

# A chain of stages between a net and some of its loads, placed at the loads'
# centre; returns its instances
proc clock_eco::add_chain {net_name iterms stages last} {
  variable count
  set block [ord::get_db_block]
  set upstream [$block findNet $net_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set insts {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clk_eco_[incr count]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$stage == $stages - 1} {
      set master [[ord::get_db] findMaster $last]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${name}_out]
    $upstream setSigType CLOCK
    [$inst findITerm Y] connect $upstream
    lappend insts $inst
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $upstream
  }
  return $insts
}

# A chain's removal: its loads back on the net it started from
proc clock_eco::drop_chain {net_name iterms insts} {
  set block [ord::get_db_block]
  set upstream [$block findNet $net_name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $upstream
  }
  foreach inst [lreverse $insts] {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

proc clock_eco::run {} {
  set margin $::env(CLOCK_ECO_MARGIN)
  set max_stages $::env(CLOCK_ECO_STAGES)
  set span $::env(CLOCK_ECO_SPAN_UM)
  set report $::env(REPORTS_DIR)/5_clock_eco.rpt
  set ::env(FLS_REFERENCE_CORNER) slow
  route_eco::read_corners
  route_eco::constrain
  set_dont_use $::env(DONT_USE_CELLS)
  set lines [route_eco::figures before]
  set windows [read_windows $::env(CLOCK_ECO_WINDOWS)]
  set before [route_eco::snapshot]
  set block [ord::get_db_block]

  # Each early register's range of delays, by the net that clocks it
  set by_net {}
  set late 0
  set inside 0
  set missing 0
  dict for {pin window} $windows {
    lassign $window flat low high
    if {[get_pins -quiet $pin] eq ""} {
      incr missing
      lappend lines "clock: no pin $pin in the database"
      continue
    }
    if {$low > $high} {
      set least [expr {($low + $high) / 2 - $flat}]
      set most $least
    } else {
      set least [expr {$low + $margin - $flat}]
      set most [expr {$high - $margin - $flat}]
      if {$least > $most} {
        set least [expr {($low + $high) / 2 - $flat}]
        set most $least
      }
    }
    if {$flat > $high} {
      incr late
      lappend lines [format "clock: late, kept: %s at %.1f ps, window %.1f to %.1f ps" $pin $flat $low $high]
      continue
    }
    if {$least <= 0.0} {
      incr inside
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict set by_net [[$iterm getNet] getName] $pin [list $least $most]
  }
  lappend lines "FIGURE clock_eco_windows [dict size $windows] inside $inside late $late missing $missing"
  if {$missing > 0} {
    utl::error FLW 953 "clock eco: $missing pins of the windows file not in the database"
  }

  # Chains, one subset at a time
  global_route -start_incremental
  set chains 0
  set buffers 0
  set aimed 0
  set met 0
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  dict for {net needs} $by_net {
    set points {}
    dict for {pin need} $needs {
      lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
      lappend points $pin [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach cluster [clusters $points $span] {
      foreach group [share [dict filter $needs script {pin need} {expr {$pin in $cluster}}]] {
        lappend groups $net $group
      }
    }
  }
  foreach {net group} $groups {
    lassign $group least most pins
    set iterms [lmap pin $pins {sta::sta_to_db_pin [get_pins $pin]}]
    set start [mean_arrival $pins]
    # the chain whose delay lies in the range, nearest its middle; else
    # the nearest to the range, if nearer than no chain; none that adds a
    # slew miss
    set middle [expr {($least + $most) / 2}]
    set best {}
    set best_error $least
    set delays {}
    set slews [sta::max_slew_violation_count]
    for {set stages 1} {$stages <= $max_stages} {incr stages} {
      set shortest 1e9
      foreach last [last_masters [llength $pins]] {
        set insts [add_chain $net $iterms $stages $last]
        set delay [expr {[mean_arrival $pins] - $start}]
        set slew_added [expr {[sta::max_slew_violation_count] > $slews}]
        drop_chain $net $iterms $insts
        set shortest [expr {min($shortest, $delay)}]
        lappend delays [format "%d %s %.1f" $stages [lindex [split $last _] 0] $delay]
        if {$slew_added} {
          continue
        }
        if {$delay >= $least && $delay <= $most} {
          set error [expr {abs($delay - $middle) - 1e3}]
        } else {
          set error [expr {min(abs($delay - $least), abs($delay - $most))}]
        }
        if {$error < $best_error} {
          set best_error $error
          set best [list $stages $last]
        }
      }
      if {$shortest > $most} {
        break
      }
    }
    if {$best eq {}} {
      lappend lines [format "clock: %s, %d registers, %.1f to %.1f ps: no chain nearer (%s ps)" \
        $net [llength $pins] $least $most [join $delays ", "]]
      continue
    }
    lassign $best best_stages best_last
    add_chain $net $iterms $best_stages $best_last
    set delay [expr {[mean_arrival $pins] - $start}]
    set within 0
    foreach pin $pins {
      lassign [dict get $windows $pin] flat low high
      if {$flat + $delay >= $low && $flat + $delay <= $high} {
        incr within
      }
    }
    incr chains
    incr buffers $best_stages
    incr aimed [llength $pins]
    incr met $within
    lappend lines [format "clock: %s, %d registers (%s ...), %.1f to %.1f ps, %d stages to %s %.1f ps (%s ps), %d within their windows" \
      $net [llength $pins] [lindex $pins 0] $least $most $best_stages $best_last $delay [join $delays ", "] $within]
  }
  lappend lines "FIGURE clock_eco_chains $chains buffers $buffers registers $aimed within $met"

  set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? \
    $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  check_placement -verbose
  set nets [route_eco::touched_nets $before]
  unroute $nets
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_eco.rpt
  set nets [with_unwired $nets]
  lappend lines "FIGURE clock_eco_touched_nets [llength $nets]"
  if {[llength $nets] > 0} {
    set drc $::env(REPORTS_DIR)/5_clock_eco_drc.rpt
    route_again $drc $nets
    set left [marker_count $drc]
    lappend lines "FIGURE clock_eco_markers $left"
    if {$left > 0} {
      set file [open $report w]
      puts $file [join $lines \n]
      close $file
      utl::error FLW 954 "clock eco: $left markers left ($drc)"
    }
  }
  require_wired "clock eco"
  # Timed again in a frame read anew: the port budgets count from the
  # register nearest the mean arrival, and both may have moved (top clock
  # ECO run 1: its frame's register, a repeater, took a chain, and the
  # figures in the old frame read setup -15.1 ps at SS where a frame read
  # anew read +7.8 ps)
  route_eco::run_analysis
  route_eco::read_corners
  route_eco::constrain
  set lines [concat $lines [route_eco::figures after]]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

if {[info exists ::clock_eco_procs_only]} {
  return
}
load_design 5_2_route.odb 5_1_grt.sdc
route_eco::run_analysis
clock_eco::run
