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

# LONE LEAF SINKS
# The builder's clustering can leave a register on a leaf whose other sinks
# stand far off: with 20 um clusters, u_rx_buf/out_data_q[107], in the
# channel between replay SRAM slices 0 and 1, stayed on a leaf whose 29 other
# registers stand 21 to 28 um north, and its clock pin's slew at TT read
# 60.3 ps against sign-off's 60 ps. Each register sink whose nearest other
# sink on its leaf is farther than gap_um (Manhattan) moves to a clock buffer
# of its own beside it, of the leaf buffer's cell and fed from the leaf
# buffer's input, so that it keeps the leaf's level. Returns the number of
# sinks moved.
proc split_lone_sinks {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set moved 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set lone {}
    foreach sink $sinks {
      lassign $sink x y iterm
      set nearest -1
      foreach other $sinks {
        if {[lindex $other 2] eq $iterm} {
          continue
        }
        set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $gap} {
        lappend lone [list $x $y $iterm $nearest]
      }
    }
    foreach sink $lone {
      lassign $sink x y iterm nearest
      set name "[$driver getName]_lone$moved"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block clknet_$name]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $out
      $iterm disconnect
      $iterm connect $out
      utl::info FLW 954 [format "clock: %s moved from %s (nearest sink on it %.1f um off) to %s" \
        [[$iterm getInst] getName] [$net getName] [expr {double($nearest) / $dbu}] $name]
      incr moved
    }
  }
  return $moved
}

# tests/flow/chain_restitch_test.tcl reads the procedures alone
if {[info exists ::chain_procs_only]} {
  return
}
# 15 um: a sink that far from every other sink of its leaf stands outside any
# group of the 20 um that config.mk gives the builder's leaf clusters. (At
# 10 um six sinks moved, and the global route that followed stopped with
# GRT-0183, heap underflow in the 3D maze route, on a net of the design
# repair: a router error, runs/fls_port_clock_tree.rst.)
puts "FIGURE cts_lone_sinks_moved [split_lone_sinks 15]"
lassign [restitch_chains] hops_before hops_after
utl::info FLW 953 "chains: hops between leaves $hops_before -> $hops_after"

source $::env(FLOW_COMMON)/cts_repair.tcl
