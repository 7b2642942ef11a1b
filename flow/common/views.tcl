# One corner a session: with two loaded, the fast model gets the slow
# clock-to-output and hides hold misses at the top. CORNERS names the corner.
source [file join [file dirname [file normalize [info script]]] spef.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# FLS_VIEWS drops set_driving_cell, which write_timing_model would otherwise
# count into every arc. The SPEF is read again after the SDC because a load
# set after the parasitics is timed wrongly until they are read once more.
if {!([info exists ::env(FLS_VIEWS)] && $::env(FLS_VIEWS))} {
  error "views need FLS_VIEWS=1 in the environment"
}
fls_read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLS_SDC_FILE)
fls_read_spef $spef

# TIMING MODEL
# The model carries the tree's own latency; the source latency is the top's.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts [format "FIGURE views_mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival [lindex [all_clocks] 0]]]

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
