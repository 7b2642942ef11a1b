# CHAINS BY CLOCK LEAF
# A chain hop between flops on two leaves of the tree sees their skew, and
# hold repair then buffers it (route run 5: 102 hold buffers on QN to SI hops,
# 28 more on nets that feed an SI pin among others). Each chain keeps its flops
# but takes them leaf by leaf, the leaves in the order that the chain first
# reached them and the flops of a leaf in their old order, so that most hops
# stay on one leaf net. The port's database is frozen with its chains, and its
# copies at the top only move or mirror, so no later placement changes a leaf.

# Flop whose SI an output net reaches, through plain buffers
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Drop the buffers that drove a net left with no load
proc chain_prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  chain_prune $input
}

# The chain's own end on the way from a net to a scan output port, through
# plain buffers: the port itself, or the input of the buffer whose output
# reaches the port alone. A buffer nearer the flop may also drive functional
# loads (route run 11: place4153 drove u_rx_check's CRC logic and the scan
# output's port buffer), so moving its input would move them too; sign-off
# found that as one register and one SRAM input that differed from the RTL.
proc chain_tail {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      set found [chain_tail $out $port]
      if {$found eq ""} {
        continue
      }
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 1} {
        return $iterm
      }
      return $found
    }
  }
  return ""
}

# Each chain of the block taken leaf by leaf; returns the hops between
# leaves before and after
proc restitch_chains {} {
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    lassign [restitch_chain $bterm $bit] before after
    incr hops_before $before
    incr hops_after $after
  }
  return [list $hops_before $hops_after]
}

# One chain, from its scan input port; returns its hops before and after
proc restitch_chain {bterm bit} {
  # Chain as stitched
  set flops {}
  set flop [chain_next [$bterm getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    if {[llength $flops] > 2000} {
      utl::error FLW 951 "chains: chain $bit does not end"
    }
    set flop [chain_next [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 952 "chains: chain $bit has no flop"
  }
  set tail [chain_tail [[[lindex $flops end] findITerm QN] getNet] "scan_out\[$bit\]"]
  if {$tail eq ""} {
    utl::error FLW 950 "chains: chain $bit does not reach scan_out\[$bit\]"
  }

  # Leaf order
  set leaves [dict create]
  set previous ""
  set before 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr before
    }
    set previous $leaf
    dict lappend leaves $leaf $flop
  }
  set order [concat {*}[dict values $leaves]]

  # Stitch again
  set previous [$bterm getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      chain_prune $old
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set old [$tail getNet]
  if {$old ne $previous} {
    $tail disconnect
    $tail connect $previous
    chain_prune $old
  }
  return [list $before [expr {[dict size $leaves] - 1}]]
}

# FAR SINK GROUPS OF A LEAF
# The builder's clustering can leave registers on a leaf whose other sinks
# stand far off: with 20 um clusters, u_rx_buf/out_data_q[107], in the
# channel between replay SRAM slices 0 and 1, stayed on a leaf whose 29 other
# registers stand 21 to 28 um north (clock pin slew at TT 60.3 ps against
# sign-off's 60 ps), and base run 18's clkbuf_leaf_2_clk drove 12 registers
# at y 59 to 60 um and 9 at y 85 to 86 um (84.9 ps at TT on 11 pins). The
# sinks of a leaf are grouped by chains of neighbours within gap_um
# (Manhattan). The largest group stays on the leaf; each other group moves to
# a clock buffer of its own at its centre, of the leaf buffer's cell and fed
# from the leaf buffer's input, so that it keeps the leaf's level. Returns the
# number of sinks moved.

# Groups of sinks {x y iterm} linked by neighbours within gap (dbu), largest first
proc sink_groups {sinks gap} {
  set count [llength $sinks]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $sinks $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $sinks $j] xj yj
      if {abs($xi - $xj) + abs($yi - $yj) > $gap} {
        continue
      }
      set from [lindex $group $j]
      set to [lindex $group $i]
      if {$from == $to} {
        continue
      }
      for {set k 0} {$k < $count} {incr k} {
        if {[lindex $group $k] == $from} {
          lset group $k $to
        }
      }
    }
  }
  set members {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend members [lindex $group $i] [lindex $sinks $i]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $members]]
}

# Register and SRAM-free sinks {x y iterm} of a leaf net
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return $sinks
}

proc split_far_sinks {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set moved 0
  set made 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} {
      continue
    }
    foreach group [lrange [sink_groups $sinks $gap] 1 end] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name "[$driver getName]_far$made"
      incr made
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block clknet_$name]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $out
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $out
        incr moved
      }
      utl::info FLW 954 [format "clock: %d sinks of %s moved to %s at (%.1f, %.1f) um" \
        [llength $group] [$net getName] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  return $moved
}

# tests/flow/chain_restitch_test.tcl reads the procedures alone
if {[info exists ::chain_procs_only]} {
  return
}
# 15 um: a sink that far from every other sink of its group stands outside any
# group of the 20 um that config.mk gives the builder's leaf clusters. (At
# 10 um six sinks moved, and the global route that followed stopped with
# GRT-0183, heap underflow in the 3D maze route, on a net of the design
# repair: a router error, runs/fls_port_clock_tree.rst.)
puts "FIGURE cts_far_sinks_moved [split_far_sinks 15]"
lassign [restitch_chains] hops_before hops_after
utl::info FLW 953 "chains: hops between leaves $hops_before -> $hops_after"

source $::env(FLOW_COMMON)/cts_repair.tcl
