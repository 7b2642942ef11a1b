# The mean-arrival helpers of the SDC, which a written SDC does not source
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Partition instances, whose clock pin is named clk
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Clock tree path of a partition view's clock pin at a corner: {min max} in ps
proc view_insertion {master corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $file] ne "${master}_${corner}.lib"} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first {pin("clk")} $text]
    set found {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([-0-9.]+)"}]
      if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
        utl::error FLW 930 "$file has no ${kind}_clock_tree_path on clk"
      }
      lappend found $value
    }
    return $found
  }
  utl::error FLW 931 "no $corner view of $master in [string toupper $corner]_LIB_FILES"
}

# Register arrivals of a partition at a corner, {min mean max} in ps, from the
# file that flow/common/abstract.tcl writes next to the view
proc view_registers {master corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $file] ne "${master}_${corner}.lib"} {
      continue
    }
    set name [file rootname $file].clock
    if {![file exists $name]} {
      utl::error FLW 935 "$name is missing: write the partition's views again"
    }
    set stream [open $name]
    set text [read $stream]
    close $stream
    if {![regexp {\nregisters \d+ min ([-0-9.]+) mean ([-0-9.]+) max ([-0-9.]+)} $text -> low mean high]} {
      utl::error FLW 936 "$name has no registers line"
    }
    return [list $low $mean $high]
  }
  utl::error FLW 931 "no $corner view of $master in [string toupper $corner]_LIB_FILES"
}

# Arrivals at the top's registers at a corner, ps, midway between early and late
proc register_arrivals {corner} {
  set clock [get_name [lindex [all_clocks] 0]]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend arrivals [expr {1e12 * [dict get $corners $corner]}]
  }
  return [lsort -real $arrivals]
}

# Arrival at a partition's clock pin at a corner, ps, midway between early and late
proc pin_arrival {inst corner} {
  set clock [get_name [lindex [all_clocks] 0]]
  set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]}]
}

# Clock buffers on the tree, and those of them that the builder added for delay
proc clock_buffer_count {} {
  set buffers 0
  set delays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    incr buffers
    if {[string match delaybuf_* [$inst getName]]} {
      incr delays
    }
  }
  return [list $buffers $delays]
}

# Tree figures: each sink group's arrival, then insertion and skew over all levels
proc report_tree {stage} {
  puts [format "FIGURE %s_clock_buffers %d delay %d" $stage {*}[clock_buffer_count]]
  foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts [format "FIGURE %s_arrival_%s_ps top_registers %d min %.1f mean %.1f max %.1f" \
      $stage $corner [llength $arrivals] $low $mean $high]
    foreach inst [partitions] {
      set pin [pin_arrival $inst $corner]
      lassign [view_registers [[$inst getMaster] getName] $corner] inside_low inside_mean inside_high
      puts [format "FIGURE %s_arrival_%s_ps %s pin %.1f registers %.1f to %.1f" \
        $stage $corner [$inst getName] $pin [expr {$pin + $inside_low}] [expr {$pin + $inside_high}]]
      set low [expr {min($low, $pin + $inside_low)}]
      set high [expr {max($high, $pin + $inside_high)}]
    }
    puts [format "FIGURE %s_flat_%s_ps insertion %.1f skew %.1f" $stage $corner $high [expr {$high - $low}]]
  }
}

# Worst hold slack at FF, ps, outside the PHY inputs that the ports hold
proc hold_outside_phy {} {
  set paths [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    if {![string match */phy_rx_* [get_full_name [get_property $path endpoint]]]} {
      return [get_property $path slack]
    }
  }
  return 0.0
}

# Worst setup slack at SS and hold slack at FF
proc report_slack {stage} {
  puts [format "FIGURE %s_setup_wns_slow_ps %.1f" $stage [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
  puts [format "FIGURE %s_hold_wns_fast_ps %.1f" $stage [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
  puts [format "FIGURE %s_hold_wns_fast_outside_phy_ps %.1f" $stage [hold_outside_phy]]
  puts [format "FIGURE %s_setup_tns_slow_ps %.1f" $stage [total_negative_slack -scene slow -max]]
}
