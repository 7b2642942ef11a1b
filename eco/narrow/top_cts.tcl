source $::env(LEVEL_DIR)/cts.tcl

# CLOCK SINKS BEFORE THE BUILDER
# The builder disconnects every input of each net that it is given and then
# connects only the sinks that it has kept, without a message for the others.
# ECO run 2's tree left the clock pin of u_local/g_entry[4].u_gate/u_cell with
# no net, and 263 registers with no clock. Every input on the builder's nets
# is recorded here with its net, and top_cts_repair.tcl checks them.
set ::narrow_clock_sinks {}
foreach name [concat $tap_nets $gated_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set ::narrow_clock_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
    }
  }
}
utl::info FLW 990 "clock sinks on the builder's nets: [dict size $::narrow_clock_sinks]"
