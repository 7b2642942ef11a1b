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

# tests/flow/chain_restitch_test.tcl reads the procedures alone
if {[info exists ::chain_procs_only]} {
  return
}
lassign [restitch_chains] hops_before hops_after
utl::info FLW 953 "chains: hops between leaves $hops_before -> $hops_after"

source $::env(FLOW_COMMON)/cts_repair.tcl
