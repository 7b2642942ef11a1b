set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts measure_clock_libraries.tcl]

# LIMITS
# Requirements: insertion and skew over all registers. Specification
# (Clocking): a partition's own tree and its spread, the top's tree, and
# the skew between a top register and a partition register it talks to.
set limits {insertion 595.0 skew 100.0 partition_tree 250.0 partition_skew 40.0
            top_tree 300.0 pair_skew 25.0}
set partitions {u_port0 fls_port u_port1 fls_port u_port2 fls_port u_port3 fls_port u_switch fls_switch}
set failures {}

# INPUTS
# TOP_NETLIST, PORT_NETLIST and SWITCH_NETLIST, each with its SPEF (TOP_SPEF and
# so on). With the top's netlist all levels are timed flat, else one partition
# is timed alone. PLATFORM_DIR holds the Liberty.

# Value of an environment variable, or empty
proc input {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set platform [expr {[input PLATFORM_DIR] ne "" ? [input PLATFORM_DIR] : "/opt/orfs/flow/platforms/asap7"}]
set levels {}
foreach {level prefix} {fls_top TOP fls_port PORT fls_switch SWITCH} {
  if {[input ${prefix}_NETLIST] ne ""} {
    dict set levels $level [list [input ${prefix}_NETLIST] [input ${prefix}_SPEF]]
  }
}

# Stop with a failure that says why the timing could not run
proc cannot_run {reason} {
  puts "measure_clock: FAIL (cannot run: $reason)"
  exit 1
}

# Record one judged figure
proc judge {name value limit where} {
  set ok [expr {$value <= $limit}]
  puts [format "%-34s %7.1f ps  (at most %.0f)  %s  %s" $name $value $limit [expr {$ok ? "ok" : "FAIL"}] $where]
  if {!$ok} {
    lappend ::failures [format "%s %.1f ps" $name $value]
  }
}

# Late rise arrival at a pin, in ps
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Smallest, mean and largest arrival over pins, with the pins at both ends
proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [list [arrival $pin] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach entry $values {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [lindex $values 0 0] [expr {$sum / [llength $values]}] [lindex $values end 0] \
    [lindex $values 0 1] [lindex $values end 1]]
}

# Clock pins of flops and of memories, under an instance prefix ("" for all)
proc clock_pins {prefix} {
  set flops {}
  set memories {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix/* $name]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      lappend memories $pin
    } else {
      lappend flops $pin
    }
  }
  return [list $flops $memories]
}

# Whether a pin belongs to the top's own logic
proc top_own {name} {
  foreach instance [dict keys $::partitions] {
    if {[string match $instance/* $name]} {
      return 0
    }
  }
  return 1
}

# Earliest arrival at the first cells behind a partition's clock pin
proc clock_pin_arrival {net_name} {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  if {[llength $loads] == 0} {
    cannot_run "no cell on the clock net $net_name"
  }
  return [lindex [spread $loads] 0]
}

# Worst skew between top registers and the registers of one partition
# that a boundary pin joins, over every pin of the partition. Each pin's
# figures are kept in ::pair_rows for the listing below.
proc pair_skew {instance} {
  set worst [list 0.0 "" ""]
  set ::pair_rows {}
  foreach pin [get_pins $instance/*] {
    # the clock pin's fanout is the whole tree
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set outside [get_fanin -to $pin -flat -startpoints_only]
      set inside [get_fanout -from $pin -flat -endpoints_only]
    } elseif {$direction eq "output"} {
      set outside [get_fanout -from $pin -flat -endpoints_only]
      set inside [get_fanin -to $pin -flat -startpoints_only]
    } else {
      continue
    }
    set top_clocks [register_clocks $outside top]
    set own_clocks [register_clocks $inside $instance]
    if {[llength $top_clocks] == 0 || [llength $own_clocks] == 0} {
      continue
    }
    lassign [spread $top_clocks] top_min - top_max top_early top_late
    lassign [spread $own_clocks] own_min own_mean own_max own_early own_late
    # Each top register's window: the arrivals that keep it within the
    # limit of every partition register across each of its pins
    foreach clock $top_clocks {
      set name [get_full_name $clock]
      set low [expr {$own_max - [dict get $::limits pair_skew]}]
      set high [expr {$own_min + [dict get $::limits pair_skew]}]
      if {[dict exists $::windows $name]} {
        lassign [dict get $::windows $name] - old_low old_high
        set low [expr {max($low, $old_low)}]
        set high [expr {min($high, $old_high)}]
      }
      dict set ::windows $name [list [arrival $clock] $low $high]
    }
    lappend ::pair_rows [list [expr {max($top_max - $own_min, $own_max - $top_min)}] \
      [get_full_name $pin] [llength $top_clocks] $top_min $top_max [llength $own_clocks] $own_min $own_mean $own_max]
    if {$top_max - $own_min > [lindex $worst 0]} {
      set worst [list [expr {$top_max - $own_min}] $top_late $own_early]
    }
    if {$own_max - $top_min > [lindex $worst 0]} {
      set worst [list [expr {$own_max - $top_min}] $top_early $own_late]
    }
  }
  return $worst
}

# Clock pins of the flops among path ends, in the top's own logic or in one instance
proc register_clocks {pins scope} {
  set clocks {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$scope eq "top" ? ![top_own $name] : ![string match $scope/* $name]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      if {[dict exists $::flop_names [get_full_name $clock_pin]]} {
        lappend clocks $clock_pin
      }
    }
  }
  return [lsort -unique $clocks]
}

# READ
if {[dict size $levels] == 0} {
  cannot_run "no netlist given"
}
if {[catch {slow_libraries $platform} libraries]} {
  cannot_run $libraries
}
foreach library $libraries {
  read_liberty $library
}
set flat [dict exists $levels fls_top]
if {$flat && [dict size $levels] != 3} {
  cannot_run "the flat run needs the netlists of all three levels"
}
if {!$flat && [dict size $levels] != 1} {
  cannot_run "without the top, give one partition"
}
set design [expr {$flat ? "fls_top" : [lindex [dict keys $levels] 0]}]
dict for {level files} $levels {
  if {![file readable [lindex $files 0]]} {
    cannot_run "no netlist [lindex $files 0]"
  }
  read_verilog [lindex $files 0]
}
link_design $design
set ::clock_tree_built 1
read_sdc [file join $root constraints $design.sdc]

# PARASITICS
# A level's SPEF goes on each of its instances. Without one, timing stops.
dict for {level files} $levels {
  set spef [lindex $files 1]
  if {$spef eq "" || ![file readable $spef]} {
    cannot_run "no SPEF for $level ($spef)"
  }
  if {!$flat || $level eq "fls_top"} {
    read_spef $spef
    puts "parasitics: $level from $spef"
    continue
  }
  dict for {instance master} $partitions {
    if {$master eq $level} {
      read_spef -path $instance $spef
      puts "parasitics: $instance from $spef"
    }
  }
}

# The tree is judged by itself, so on-chip variation is taken out.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "design: $design, SS Liberty, clock [get_full_name [lindex [all_clocks] 0]], OCV derates set to 1.0"

# ALL REGISTERS
lassign [clock_pins ""] flops memories
if {[llength $flops] == 0} {
  cannot_run "no flop is clocked"
}
set flop_names [dict create]
foreach pin $flops {
  dict set flop_names [get_full_name $pin] 1
}
lassign [spread $flops] low mean high early late
puts [format "registers: %d flops, arrival %.1f / %.1f / %.1f ps (min / mean / max)" [llength $flops] $low $mean $high]
if {[llength $memories] > 0} {
  lassign [spread $memories] memory_low - memory_high
  puts [format "SRAM clock pins: %d, arrival %.1f to %.1f ps, not judged" [llength $memories] $memory_low $memory_high]
}

if {!$flat} {
  set root_arrival [clock_pin_arrival clk]
  puts [format "clock pin of %s: first cells at %.1f ps (the SDC's driving cell and wire)" $design $root_arrival]
  judge "$design own tree" [expr {$high - $root_arrival}] [dict get $limits partition_tree] $late
  judge "$design skew" [expr {$high - $low}] [dict get $limits partition_skew] "$early to $late"
} else {
  judge "insertion, all levels" $high [dict get $limits insertion] $late
  judge "skew, all levels" [expr {$high - $low}] [dict get $limits skew] "$early to $late"

  # TOP TREE AND PARTITION TREES
  # The specification's budget (Clocking) sums along the path to a partition
  # register: mux and top tree 300 ps to the partition's clock pin, its own
  # tree 250 ps, 45 ps spare. The top's own registers sit within 25 ps of the
  # partition registers they talk to, so at about the partitions' full
  # insertion, not within the 300 ps; they are judged by the insertion over
  # all levels and by the crossings below, and shown here.
  set top_flops [lmap pin $flops {expr {[top_own [get_full_name $pin]] ? $pin : [continue]}}]
  if {[llength $top_flops] == 0} {
    cannot_run "no flop of the top's own logic is clocked"
  }
  lassign [spread $top_flops] top_low - top_high top_early top_late
  puts [format "top registers: %d flops, arrival %.1f to %.1f ps (%s to %s), judged by insertion and crossings" \
    [llength $top_flops] $top_low $top_high $top_early $top_late]
  set top_tree 0.0
  set top_tree_at ""
  dict for {instance master} $partitions {
    set pin_arrival [clock_pin_arrival $instance/clk]
    puts [format "clock pin of %s: first cells at %.1f ps" $instance $pin_arrival]
    if {$pin_arrival > $top_tree} {
      set top_tree $pin_arrival
      set top_tree_at $instance/clk
    }
    lassign [clock_pins $instance] own_flops
    lassign [spread $own_flops] own_low - own_high own_early own_late
    judge "$instance own tree" [expr {$own_high - $pin_arrival}] [dict get $limits partition_tree] $own_late
    judge "$instance skew" [expr {$own_high - $own_low}] [dict get $limits partition_skew] "$own_early to $own_late"
  }
  judge "top tree (partition clock pins)" $top_tree [dict get $limits top_tree] $top_tree_at

  # TOP TO PARTITION
  set ::windows {}
  dict for {instance master} $partitions {
    lassign [pair_skew $instance] value top_pin own_pin
    judge "$instance to top registers" $value [dict get $limits pair_skew] "$top_pin / $own_pin"
    # How many boundary pins miss, and with CROSSING_LIST=N the N worst:
    # the arrival ranges of the top registers and of the partition's
    # registers behind each pin
    set rows [lsort -real -decreasing -index 0 $::pair_rows]
    set over 0
    foreach row $rows {
      if {[lindex $row 0] > [dict get $limits pair_skew]} {
        incr over
      }
    }
    puts [format "  %d of %d boundary pins with registers on both sides over %.0f ps" $over [llength $rows] \
      [dict get $limits pair_skew]]
    if {[input CROSSING_LIST] ne ""} {
      foreach row [lrange $rows 0 [expr {[input CROSSING_LIST] - 1}]] {
        lassign $row pair pin top_count top_min top_max own_count own_min own_mean own_max
        puts [format "  %6.1f ps  %-32s top %4d at %.1f to %.1f ps, %s %4d at %.1f / %.1f / %.1f ps" \
          $pair $pin $top_count $top_min $top_max $instance $own_count $own_min $own_mean $own_max]
      }
    }
  }
}

# WINDOWS
# With CROSSING_WINDOWS=FILE, each top register's clock pin that talks to
# partition registers, its arrival and its window at SS (ps), one a line:
# the input of the routed clock ECO (flow/fls_top/clock_eco.tcl)
if {$flat && [input CROSSING_WINDOWS] ne ""} {
  set out [open [input CROSSING_WINDOWS] w]
  puts $out "# written by scripts/measure_clock.tcl (CROSSING_WINDOWS) from the flat timing at SS of:"
  dict for {level files} $levels {
    puts $out "#   $level: [join $files {, }]"
  }
  puts $out "# top register clock pin, arrival, window low, window high (ps at SS)"
  foreach name [lsort [dict keys $::windows]] {
    puts $out [format "%s %.2f %.2f %.2f" $name {*}[dict get $::windows $name]]
  }
  close $out
  puts "windows of [dict size $::windows] top registers written to [input CROSSING_WINDOWS]"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "measure_clock: FAIL ([join $failures {; }])"
  exit 1
}
puts "measure_clock: PASS"
