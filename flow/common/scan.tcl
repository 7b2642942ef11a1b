# SCAN
# Plain flops become SDFH scan flops after the floorplan, and chains are
# stitched by location after the first placement. SDFH has only QN, so every chain inverts at each flop. Flops with an
# asynchronous reset have no scan twin and stay out of the chains.

set ::scan_max_length 1000
set ::scan_buffer {BUFx2_ASAP7_75t_L A Y}

# Scan master for a plain flop master, or "" for any other cell
proc scan_master_for {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

# Net on a pin of an instance, or "" if none
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Connect a pin of an instance to a net
proc scan_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# SWAP
# Replace each plain flop by its scan flop under the same name, with SE on
# scan_en, in the placement region and at the place that the flop had
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan [scan_master_for [[$inst getMaster] getName]]
    if {$scan eq ""} {
      continue
    }
    set name [$inst getName]
    set clock [scan_pin_net $inst CLK]
    set data [scan_pin_net $inst D]
    set output [scan_pin_net $inst QN]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan] $name]
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus $status
    }
    scan_connect $flop CLK $clock
    scan_connect $flop D $data
    if {$output ne ""} {
      scan_connect $flop QN $output
    }
    scan_connect $flop SE $enable
    incr swapped
  }
  utl::info FLW 910 "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# STITCH
# Scan inputs that drive nothing yet, by bit number
proc scan_free_inputs {} {
  set block [ord::get_db_block]
  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free $bit
    }
  }
  return [lsort -integer $free]
}

# Scan flops with their locations
proc scan_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

# Order flops into chains: vertical stripes west to east, each walked down
# its west half and back up its east half, so both ends sit at the north edge
proc scan_order {flops chains} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $stripe $middle end]]
    lappend ordered [concat $west $east]
  }
  return $ordered
}

# Move a scan output off its tie cell onto a net of its own
proc scan_free_output {bterm} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  set net [odb::dbNet_create $block "[$bterm getName]_chain"]
  $bterm connect $net
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    $net rename [$bterm getName]
  }
  return $net
}

# Stitch one chain from scan_in[bit] to scan_out[bit]
proc scan_stitch_chain {bit chain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach entry $chain {
    set flop [lindex $entry 0]
    scan_connect $flop SI $previous
    set previous [scan_pin_net $flop QN]
    if {$previous eq ""} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      scan_connect $flop QN $previous
    }
  }
  set output [scan_free_output [$block findBTerm "scan_out\[$bit\]"]]
  lassign $::scan_buffer cell input pin
  set buffer [odb::dbInst_create $block [$db findMaster $cell] "scan_out_buffer_$bit"]
  lassign [[lindex $chain end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  scan_connect $buffer $input $previous
  scan_connect $buffer $pin $output
}

# Stitch every free scan input to its output through the flops by location
proc scan_stitch {} {
  set bits [scan_free_inputs]
  set chains [llength $bits]
  if {$chains == 0} {
    utl::error FLW 911 "scan: no free scan_in bit to stitch"
  }
  set flops [scan_flops]
  set ordered [scan_order $flops $chains]
  for {set index 0} {$index < $chains} {incr index} {
    set chain [lindex $ordered $index]
    set bit [lindex $bits $index]
    scan_stitch_chain $bit $chain
    utl::info FLW 912 "scan: chain $bit has [llength $chain] flops"
    if {[llength $chain] > $::scan_max_length} {
      utl::warn FLW 913 "scan: chain $bit is longer than $::scan_max_length flops"
    }
  }
}
