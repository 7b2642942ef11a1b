# PARTITION VIEWS
# One corner a session (CORNERS names it), as with two loaded the fast model
# gets the slow clock-to-output. The SDC is read
# with FLS_VIEWS set, so it has no driving cell on the clock port, which would
# otherwise be counted into every arc.
source [file join [file dirname [file normalize [info script]]] spef.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)
set ::env(FLS_VIEWS) 1
# The tree is built, so the SDC propagates the clock and every arc counts from
# the clock pin through the partition's own tree. Read with an ideal clock,
# the first pass's views gave the switch's out3_flit 94 ps from clk at SS
# against 391 ps through the tree, so the top timed each partition as if its
# registers stood at its clock pin.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# A routed database brings its extracted parasitics; a placed one is estimated.
set spef [file rootname $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
  puts "views: parasitics from $spef"
  fls_read_spef $spef
} elseif {[string match 6_* $::env(ABSTRACT_ODB)]} {
  error "views: $spef is missing for the routed database"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model includes the source latency, so it is zero here.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
# The top's own VIEWS_DIR names the partitions' views that it reads, so its
# hand-off names its folder in ABSTRACT_DIR.
if {[info exists ::env(ABSTRACT_DIR)]} {
  set out_dir $::env(ABSTRACT_DIR)
} else {
  set out_dir $::env(VIEWS_DIR)
}
file mkdir $out_dir
write_timing_model -scene $corner $out_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
