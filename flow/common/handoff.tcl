# HAND-OFF NETLIST AND CONSTRAINTS of a routed level, for chip integration
# Run through ORFS's run target (the level's libraries loaded), with
# HANDOFF_DIR naming the folder and SIGNOFF_MODE the mode, one mode a session
# since a second SDC read would add to the first. Writes the SDC of the mode as
# OpenSTA reads it, so that the integrator needs neither this project's SDC
# procedures nor its mode variable, and in func the final netlist.
source [file join [file dirname [file normalize [info script]]] spef.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

set mode $::env(SIGNOFF_MODE)

# The mode's SDC, read with the tree built and the extracted parasitics, so
# that budgets counted from the registers' mean clock arrival find it
fls_read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${name}_$mode.sdc

# Netlist of the routed database, once, without fill cells
if {$mode eq "func"} {
  write_verilog -remove_cells {FILLER*} $out/$name.v
}
puts "handoff: $name $mode in $out"
