# LEAF BALANCE
# The builder balances each tap's tree on its own, and the trunk reaches the
# taps and the partition pins at different times. Each leaf (the top registers
# on one clock net) and each partition (its pin's arrival plus the middle of its
# view's clock tree path) is brought to the latest of them at SS by a chain of
# delay buffers ahead of its loads. Buffers are only added, over a few rounds,
# since each round moves the arrivals that the next one reads.
set ::pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pad_tolerance 6.0
set ::pad_count 0

# Top register clock pins by net: {net {pin arrival_ps ...}}
proc leaf_arrivals {} {
  set clock [get_name [lindex [all_clocks] 0]]
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $iterm [expr {1e12 * [dict get $corners slow]}]
  }
  return $leaves
}

# Arrival at the registers of each balancing unit: {name {net iterms arrival_ps}}
proc balance_units {} {
  set units {}
  dict for {net pairs} [leaf_arrivals] {
    set iterms {}
    set sum 0.0
    foreach {iterm arrival} $pairs {
      lappend iterms $iterm
      set sum [expr {$sum + $arrival}]
    }
    dict set units $net [list $net $iterms [expr {$sum / [llength $iterms]}]]
  }
  foreach inst [partitions] {
    lassign [view_insertion [[$inst getMaster] getName] slow] low high
    set iterm [$inst findITerm clk]
    set arrival [expr {[pin_arrival $inst slow] + ($low + $high) / 2.0}]
    dict set units [$inst getName] [list [[$iterm getNet] getName] [list $iterm] $arrival]
  }
  return $units
}

# A chain of delay buffers between a net and some of its loads
proc pad_loads {net_name iterms stages} {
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
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clk_pad_$::pad_count
    incr ::pad_count
    set inst [odb::dbInst_create $block $::pad_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block $name]
    $upstream setSigType CLOCK
    [$inst findITerm Y] connect $upstream
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $upstream
  }
}

# The target is the latest unit of the first round, so that a unit that a
# round took past it does not move it for the others.
set stage_delay 22.0
set target ""
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set units [balance_units]
  set latest 0.0
  set earliest 1e9
  dict for {name unit} $units {
    set latest [expr {max($latest, [lindex $unit 2])}]
    set earliest [expr {min($earliest, [lindex $unit 2])}]
  }
  if {$target eq ""} {
    set target $latest
  }
  set padded 0
  set added 0
  dict for {name unit} $units {
    lassign $unit net iterms arrival
    set stages [expr {int(($target - $arrival) / $stage_delay + 0.4)}]
    if {$target - $arrival > $pad_tolerance && $stages > 0} {
      pad_loads $net $iterms $stages
      incr padded
      incr added $stages
    }
  }
  utl::info FLW 960 [format "clock balance round %d: %d units, %.1f to %.1f ps at SS (target %.1f); %d padded with %d buffers" \
    $round [dict size $units] $earliest $latest $target $padded $added]
  if {$padded == 0} {
    break
  }
}
puts "FIGURE cts_balance_buffers $::pad_count"
