
set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set failures 0

# TARGETS
# Utilization of cells, taps and macros over the core, from the requirements,
# with room for repair above it.
set targets {
  fls_port   {utilization 0.52 top_layer M5 chains SCAN_PORT north {cfg_* ev_* clk rst_n scan_*}
              south {phy_*} east {sw_*} west {} lanes {sw_out_flit sw_in_flit}}
  fls_switch {utilization 0.46 top_layer M6 chains SCAN_SWITCH
              north {in4_* out4_* cfg_* clk rst_n scan_*}
              west {in0_* out0_* in1_* out1_*} east {in2_* out2_* in3_* out3_*} south {}
              lanes {in0_flit out0_flit in1_flit out1_flit in2_flit out2_flit in3_flit out3_flit}}
  fls_top    {utilization 0.0 top_layer M7 chains SCAN_TOP
              north {lcl_* fab_clk fab_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
              south {phy*} east {ahb_*} west {} lanes {}}
}
set target [dict get $targets $level]

# Chains of the level, from the package
set package [open [file join $root rtl pkg fls_pkg.sv]]
regexp "[dict get $target chains] = (\\d+);" [read $package] -> chain_target
close $package
set utilization_low [expr {max(0.0, [dict get $target utilization] - 0.02)}]
set utilization_high [expr {[dict get $target utilization] > 0 ? [dict get $target utilization] + 0.08 : 1.0}]
set chain_limit 1000
set tap_reach 30.0
set channel_width 15.0

# Report one check
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Micron value of a database length
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
check utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.3f, window %.2f to %.2f" $utilization $utilization_low $utilization_high]

# ROUTING LAYERS
set config [open [file join $root flow $level config.mk]]
set text [read $config]
close $config
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer
check routing_layer [expr {$max_layer eq [dict get $target top_layer]}] \
  "MAX_ROUTING_LAYER $max_layer, target [dict get $target top_layer]"
set top_number [string range [dict get $target top_layer] 1 end]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > $top_number} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] pins above [dict get $target top_layer] [lrange $high_pins 0 4]"

# PIN SIDES
# Edge of a pin: the die side its box touches
proc pin_edge {bterm die} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
  }
  return none
}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  incr signal_pins
  set edge [pin_edge $bterm $die]
  set expected none
  foreach side {north south east west} {
    foreach pattern [dict get $target $side] {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$edge ne $expected} {
    lappend wrong "$name ($edge, not $expected)"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] of $signal_pins pins off their edge [lrange $wrong 0 3]"

# BIT LANES
# Bit b of every side flit bus sits in one band, one lane pitch high at most.
set lane_pitch [expr {[um [$die dy]] / 319.0}]
set worst 0.0
for {set bit 0} {$bit < 288} {incr bit} {
  set heights {}
  foreach bus [dict get $target lanes] {
    set bterm [$block findBTerm "$bus\[$bit\]"]
    if {$bterm ne "NULL"} {
      lappend heights [um [[[lindex [$bterm getBPins] 0] getBBox] yCenter]]
    }
  }
  if {[llength $heights] == 0} {
    continue
  }
  set heights [lsort -real $heights]
  set worst [expr {max($worst, [lindex $heights end] - [lindex $heights 0])}]
}
check bit_lanes [expr {$worst <= $lane_pitch}] \
  [format "widest band %.3f um, lane pitch %.3f um" $worst $lane_pitch]

# MACROS
# Every SRAM faces its pins east (MY), the receive buffer on the core's west
# edge, the replay buffer one escape channel further in.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "fls_port"} {
  set bad {}
  set outer_x {}
  set inner_x {}
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {[$inst getOrient] ne "MY"} {
      lappend bad "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {$name eq "fakeregfile_64x64"} {
      lappend outer_x [list [um [$box xMin]] [um [$box xMax]]]
    } else {
      lappend inner_x [um [$box xMin]]
    }
  }
  check macro_count [expr {[llength $outer_x] == 5 && [llength $inner_x] == 5}] \
    "[llength $outer_x] fakeregfile_64x64, [llength $inner_x] fakeram7_128x64"
  check macro_orientation [expr {[llength $bad] == 0}] "[llength $bad] not MY [lrange $bad 0 2]"
  set flush [lsort -unique [lmap span $outer_x {expr {abs([lindex $span 0] - [um [$core xMin]]) < 0.01}}]]
  check outer_column [expr {$flush eq "1"}] "receive buffer on the core's west edge"
  set gap [expr {[lindex [lsort -real $inner_x] 0] - [lindex [lsort -real -index 1 $outer_x] end 1]}]
  check escape_channel [expr {abs($gap - $channel_width) <= 0.5}] [format "%.2f um" $gap]
  set soft 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box getDX]] >= $channel_width - 2.5 && [um [$box getDY]] >= 0.9 * [um [$core dy]]} {
      incr soft
    }
  }
  check channel_keepout [expr {$soft == 1}] "$soft soft blockage over the channel"
} elseif {$level eq "fls_top"} {
  # Partitions west to east on the south edge, ports 2 and 3 mirrored, channels
  # of at most 12 um, and none in the east tenth of the die
  set row {}
  foreach name {u_port0 u_port1 u_switch u_port2 u_port3} {
    set inst [$block findInst $name]
    lappend row [list $name [$inst getOrient] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] \
      [um [[$inst getBBox] yMin]]]
  }
  set bad {}
  set widest 0.0
  set previous ""
  foreach entry $row {
    lassign $entry name orient x0 x1 y0
    set want [expr {$name in {u_port2 u_port3} ? "MY" : "R0"}]
    if {$orient ne $want} {
      lappend bad "$name $orient"
    }
    if {$previous ne ""} {
      set widest [expr {max($widest, $x0 - $previous)}]
    }
    set previous $x1
  }
  check macro_orientation [expr {[llength $bad] == 0}] "[llength $bad] wrong [lrange $bad 0 2]"
  check channels [expr {$widest <= 12.0 && $widest > 0}] [format "widest channel %.2f um" $widest]
  set reserve [expr {[um [$die xMax]] * 0.9}]
  check east_reserve [expr {$previous <= $reserve}] [format "partitions end at %.2f um, reserve from %.2f um" $previous $reserve]
  set low [lsort -real [lmap entry $row {lindex $entry 4}]]
  check south_row [expr {[lindex $low end] - [um [$die yMin]] < 2.0}] [format "partitions stand %.2f um above the south edge" [lindex $low end]]
  # Each PHY pin stands directly under the port pin of the same name
  set off 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^phy(\d)_(.*)$} [$bterm getName] -> port rest]} {
      continue
    }
    incr count
    set x [um [[[lindex [$bterm getBPins] 0] getBBox] xCenter]]
    set box [[[$block findInst u_port$port] findITerm "phy_$rest"] getBBox]
    if {abs(([um [$box xMin]] + [um [$box xMax]]) / 2.0 - $x) >= 0.05} {
      incr off
    }
  }
  check phy_pins [expr {$off == 0 && $count > 0}] "$off of $count PHY pins not under their port pin"
} else {
  check macro_count [expr {[llength $macros] == 0}] "[llength $macros] macros"
}

# PLACEMENT AND TAPS
# Each placed cell lies within reach of a tap in its own row or a neighbour.
set taps {}
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lassign [$inst getLocation] x y
  if {[string match "TAPCELL*" [$master getName]]} {
    dict lappend taps $y [um $x]
  } else {
    lappend cells [list [um $x] $y]
  }
}
check placed [expr {$unplaced == 0}] "$unplaced unplaced instances"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far 0
foreach cell $cells {
  lassign $cell x y
  set nearest 1e9
  foreach row [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
    if {![dict exists $taps $row]} {
      continue
    }
    foreach tap [dict get $taps $row] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  if {$nearest > $tap_reach} {
    incr far
  }
}
check taps [expr {$far == 0}] "$far of [llength $cells] cells beyond $tap_reach um of a tap"

# SCAN
# Follow each chain from scan_in through SI and QN to scan_out.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "DFFHQN*" $name]} {
    incr plain
  }
  if {[string match "SDFH*" $name]} {
    dict set scan_flops [$inst getName] 0
  }
}
check scan_swap [expr {$plain == 0}] "$plain plain flops left, [dict size $scan_flops] scan flops"

# Nets reached from a net through buffers and inverters, the net itself first
proc buffered_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets] && $index < 64} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    incr index
  }
  return $nets
}

# Scan flop whose SI the net reaches, or "" at the chain's end
proc next_in_chain {net} {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# Whether the net reaches a block pin of that name
proc reaches_pin {net name} {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
  }
  return 0
}

set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  # chains of a partition instance are its own run's to check
  set into_block 0
  foreach reached [buffered_nets [$bterm getNet]] {
    foreach iterm [$reached getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set into_block 1
      }
    }
  }
  if {$into_block} {
    continue
  }
  incr chains
  set length 0
  set net [$bterm getNet]
  set flop [next_in_chain $net]
  while {$flop ne "" && $length <= [dict size $scan_flops]} {
    dict incr scan_flops [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
    set flop [next_in_chain $net]
  }
  set ends [reaches_pin $net "scan_out\[$bit\]"]
  check "chain_$bit" [expr {$length > 0 && $length <= $chain_limit && $ends}] \
    "$length flops, ends on scan_out\[$bit\]: $ends"
}
check chain_count [expr {$chains == $chain_target}] "$chains chains, [dict get $target chains] $chain_target"
set loose 0
dict for {name seen} $scan_flops {
  if {$seen != 1} {
    incr loose
  }
}
check chain_cover [expr {$loose == 0}] "$loose scan flops in no chain or in two"

if {$failures == 0} {
  puts "CHECK PASS $level"
} else {
  puts "CHECK FAIL $level: $failures checks"
  exit 1
}
