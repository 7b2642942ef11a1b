# CLOCK SINKS AFTER THE BUILDER
# A sink that the builder left without a net joins the leaf net of the
# nearest sink of the same kind (clock gate or register) that came from the
# same net; the balance below then pads it like any other sink.
set block [ord::get_db_block]

# Instance pin of a recorded name
proc sink_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Whether two pins' cells are of one kind: clock gate or not
proc same_kind {a b} {
  return [expr {[string match ICG* [[[$a getInst] getMaster] getName]] == [string match ICG* [[[$b getInst] getMaster] getName]]}]
}

# Nearest connected pin of the same kind that came from the same net, or NULL
proc nearest_sibling {lost net_name} {
  lassign [$lost getAvgXY] - x y
  set best NULL
  set best_distance -1
  dict for {name from} $::narrow_clock_sinks {
    set iterm [sink_iterm $name]
    if {$from ne $net_name || [$iterm getNet] eq "NULL" || ![same_kind $iterm $lost]} {
      continue
    }
    lassign [$iterm getAvgXY] - sibling_x sibling_y
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

set lost 0
dict for {name net_name} $::narrow_clock_sinks {
  set iterm [sink_iterm $name]
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  incr lost
  set sibling [nearest_sibling $iterm $net_name]
  if {$sibling eq "NULL"} {
    utl::error FLW 991 "clock sink $name lost its net $net_name in the builder, and no sink of its kind from that net is left to join"
  }
  $iterm connect [$sibling getNet]
  utl::warn FLW 992 "clock sink $name lost its net $net_name in the builder; joined [[$sibling getNet] getName] beside [[$sibling getInst] getName]"
}
utl::info FLW 993 "clock sinks left without a net by the builder: $lost"

# Every register and clock gate of the top keeps a clock pin on a net
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 994 "clock pin [$inst getName]/[[$iterm getMTerm] getName] has no net after the tree"
      }
    }
  }
}

source $::env(LEVEL_DIR)/cts_repair.tcl
