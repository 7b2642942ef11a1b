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

# BALANCE
# The SDC is read again afterwards, since the port budgets count from the
# registers' mean arrival, which the balance moves.
source $::env(LEVEL_DIR)/cts_balance.tcl
read_sdc $::env(FLS_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_tree cts_balanced
report_slack cts_balanced

# PHY PINS
# Each PHY pin has one port buffer in the band under its port. Repair may size
# it but adds nothing on the pin's own net.
set_dont_touch [get_nets {phy*_rx_* phy*_tx_*}]

# REPAIR
# Flops are a third of the top's cells, and its shift paths need about one
# hold buffer a flop, as in the partitions. The default cap of 20% of the
# instances stopped repair with RSZ-0060 at 3,858 buffers.
# Should the cap be reached, repair stops where it is and the flow goes on, so
# that the remaining misses reach routing and sign-off, which judge them; the
# log says so in a FIGURE line.
if {[catch {repair_timing_helper -max_buffer_percent 40} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 934 "repair stopped at the buffer cap: $message"
  puts "FIGURE cts_repair_stopped_at_buffer_cap 1"
}
if {[catch {detailed_placement} message]} {
  write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
  error $message
}
check_placement -verbose
estimate_parasitics -placement

# FIGURES
report_tree cts
report_slack cts
