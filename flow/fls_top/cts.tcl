source $::env(LEVEL_DIR)/clock_figures.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the trunks route on M4
# and M5, and M5 has 19 ohm/um. The builder sizes the tree for the wires that
# it will get.
set_wire_rc -clock -layer M5

# CLOCK MUX
# The builder moves the cells that drive a clock net to the middle of their
# sinks, which took the clock mux 100 um from fab_clk and cost 50 ps at SS
# ahead of the tree. It stays beside the pin; cts_repair.tcl releases it.
set ::clock_mux_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clkrst/u_clkmux/* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::clock_mux_cells $inst
  }
}

# PARTITION CLOCK PINS
# The pins stay on the clock net, unlike the SRAM pins inside the partitions.
# The builder puts block pins on a tree of their own ahead of the register
# tree, then adds delay buffers until each pin's arrival plus the max
# clock_tree_path of its view meets the arrival at the top's registers. A view
# written from a partition without a built tree, or with an ideal clock, has
# no such path, and its pin would then be clocked with the top's registers, a
# whole partition tree late.
foreach inst [partitions] {
  set master [[$inst getMaster] getName]
  lassign [view_insertion $master slow] low high
  if {$low <= 0.0} {
    utl::error FLW 932 "$master view has a clock tree path of $low to $high ps at SS, so its tree was not built or not propagated"
  }
  utl::info FLW 933 [format "%s clock tree path at SS %.1f to %.1f ps" [$inst getName] $low $high]
}
