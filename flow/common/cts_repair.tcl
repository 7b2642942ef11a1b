# Register clock pin nearest to a point, with its distance in database units
proc nearest_register_clock {x y} {
  set best ""
  set best_distance -1
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Output net of the tree's first buffer, above a leaf net
proc tree_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {[$above getFirstOutput] eq "NULL"} {
      return $net
    }
    set net $above
  }
}

# New clock buffer at a point, from one net to a new one
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF and the outer column's pins lie up to 50 um
# from the logic. On a leaf net they arrived 125 ps late with 250 ps of slew,
# and a buffer hung on a middle level of the tree slowed that level's
# registers by 45 ps. Each SRAM therefore gets its own branch from the root
# net: a tap buffer beside the root buffer, so the root net only gains a short
# stub, and a BUFx24 beside the SRAM's clock pins. The two buffers take about
# as long as the three levels below the root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $sram_pins {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  lassign [nearest_register_clock $x $y] register distance
  set root [tree_root_net [$register getNet]]
  lassign [[$root getFirstOutput] getAvgXY] found root_x root_y

  set tap [clock_buffer sram_tap_$index BUFx12_ASAP7_75t_L $root_x $root_y $root]
  set x_side [expr {$x < [lindex [$register getAvgXY] 1] ? 1 : -1}]
  set net [clock_buffer sram_$index BUFx24_ASAP7_75t_L [expr {$x + $x_side * $dbu}] $y $tap]
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  puts [format "%s {%s} on %s from %s" $inst_name $pin_names [$net getName] [$root getName]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the SDC
# finds once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLS_SDC_FILE)

# The flow keeps scan_en free, as after the scan swap, so that shift paths get
# hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
# Arrival at the registers alone, SRAMs left out as the sign-off figures do
set clock [lindex [all_clocks] 0]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "FIGURE cts_setup_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts [format "FIGURE cts_hold_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] [get_name $clock]] {
    lappend arrivals [expr {1e12 * [dict get $corners $corner]}]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "FIGURE cts_arrival_%s_ps min %.1f mean %.1f max %.1f" $corner [lindex $arrivals 0] \
    [mean_clock_arrival $clock $corner] [lindex $arrivals end]]
}
report_clock_skew -setup
