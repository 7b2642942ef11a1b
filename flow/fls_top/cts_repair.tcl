# CLOCK MUX
foreach inst $::clock_mux_cells {
  $inst setPlacementStatus PLACED
}

# CONSTRAINTS WITH THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the SDC
# finds once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLS_SDC_FILE)

# The flow keeps scan_en free, as after the scan swap, so that shift paths get
# hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_tree cts_built
report_slack cts_built

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
report_tree cts
report_slack cts
