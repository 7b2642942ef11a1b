# TREE BALANCE
# The builder balances each tap's tree on its own, and the trunk reaches the
# taps and the partition pins at different times. Every top register and every
# partition (its pin's arrival plus its registers' mean arrival, written with
# its views by flow/common/abstract.tcl) is brought to the latest of them at
# SS. Delay buffers go as high in the tree as they can: ahead of each clock cell by the least that all the registers
# below it lack, less what its parents already got. Buffers are only added,
# over a few rounds, since each round moves the arrivals that the next reads.
set ::pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::pad_count 0
set pad_tolerance 6.0
# A BUFx2 RVT stage takes 20 to 45 ps at SS with its load. Counting 35 ps a
# stage, and rounding down, each round falls short rather than past. A
# register alone is padded only when it lacks most of a stage, since one
# stage on a single flop overshoots by more than a leaf's own spread.
set stage_delay 35.0
# A chain ahead of one clock cell (a buffer, a tap or a clock gate) drives a
# single pin: its BUFx2 stages took 21 to 31 ps at SS at global route (top
# run 12a). Counted at 35 ps, a clock gate got one stage short, and its
# registers' remainder went below it: u_local's gates were clocked about 140
# ps before their registers where the gate and its two tree levels take about
# 105, and the enables from lcl_in_flit missed the gates' setup.
set ::single_stage_delay 27.0
set sink_tolerance 25.0

# Name of an instance pin
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival at SS of every sink: top register clock pins and partition pins,
# the latter with the partition's registers' mean arrival
proc sink_arrivals {} {
  set clock [get_name [lindex [all_clocks] 0]]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set arrivals [iterm_name $iterm] [expr {1e12 * [dict get $corners slow]}]
    }
  }
  foreach inst [partitions] {
    lassign [view_registers [[$inst getMaster] getName] slow] low mean high
    dict set arrivals [$inst getName]/clk [expr {[pin_arrival $inst slow] + $mean}]
  }
  return $arrivals
}

# Least deficit of the sinks below a net, kept in ::least
proc least_below {net deficits} {
  set least 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [iterm_name $iterm]
    if {[dict exists $deficits $name]} {
      set least [expr {min($least, [dict get $deficits $name])}]
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set least [expr {min($least, [least_below [$output getNet] $deficits])}]
    }
  }
  dict set ::least [$net getName] $least
  return $least
}

# Pads to add below a net whose sinks already get the given delay:
# {net iterms stages} for each chain
proc plan_pads {net given deficits tolerance stage_delay sink_tolerance} {
  set plans {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [iterm_name $iterm]
    if {[dict exists $deficits $name]} {
      set need [expr {[dict get $deficits $name] - $given}]
      set stages [expr {int($need / $stage_delay + 0.3)}]
      if {$need > $sink_tolerance && $stages > 0} {
        dict lappend groups $stages $iterm
      }
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [dict get $::least [[$output getNet] getName]]
    if {$below >= 1e9} {
      continue
    }
    set need [expr {$below - $given}]
    set stages [expr {int($need / $::single_stage_delay + 0.2)}]
    set extra 0.0
    if {$need > $tolerance && $stages > 0} {
      lappend plans [list [$net getName] [list $iterm] $stages]
      set extra [expr {$stages * $::single_stage_delay}]
    }
    lappend plans {*}[plan_pads [$output getNet] [expr {$given + $extra}] $deficits $tolerance $stage_delay $sink_tolerance]
  }
  dict for {stages iterms} $groups {
    lappend plans [list [$net getName] $iterms $stages]
  }
  return $plans
}

# Point for a pad chain: the loads' centre, or a partition's pin
proc pad_point {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {[$box yMax] + 500}]
    } else {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Last stage of a chain by its loads: a BUFx2 driving a leaf's twenty flops
# took 60 to 80 ps and broke the clock pins' slew
proc last_stage_master {loads} {
  if {$loads <= 4} {
    return $::pad_master
  }
  if {$loads <= 10} {
    return [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  }
  return [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
}

# A chain of delay buffers between a net and some of its loads; each
# buffer's output net is named <buffer>_out (see clock_buffer in cts.tcl)
proc pad_loads {net_name iterms stages} {
  set block [ord::get_db_block]
  set upstream [$block findNet $net_name]
  lassign [pad_point $iterms] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clk_pad_$::pad_count
    incr ::pad_count
    set master $::pad_master
    if {$stage == $stages - 1} {
      set master [last_stage_master [llength $iterms]]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${name}_out]
    $upstream setSigType CLOCK
    [$inst findITerm Y] connect $upstream
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $upstream
  }
}

# The target is the latest sink of the first round, so that a sink that a
# round took past it does not move it for the others: the root's floor is
# never below zero.
set root [[[lindex $::clock_mux_cells 0] getFirstOutput] getNet]
set target ""
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set values [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  if {$target eq ""} {
    set target $latest
  }
  set deficits {}
  dict for {name arrival} $arrivals {
    dict set deficits $name [expr {$target - $arrival}]
  }
  set ::least {}
  set floor [expr {max(0.0, [least_below $root $deficits])}]
  set plans [plan_pads $root $floor $deficits $pad_tolerance $stage_delay $sink_tolerance]
  set added 0
  foreach plan $plans {
    pad_loads {*}$plan
    incr added [lindex $plan 2]
  }
  utl::info FLW 960 [format "clock balance round %d: %d sinks, %.1f to %.1f ps at SS (target %.1f); %d chains, %d buffers" \
    $round [dict size $arrivals] $earliest $latest $target [llength $plans] $added]
  if {[llength $plans] == 0} {
    break
  }
}
puts "FIGURE cts_balance_buffers $::pad_count"
