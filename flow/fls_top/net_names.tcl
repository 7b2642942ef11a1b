# NET NAMES APART FROM INSTANCE NAMES
# cts.tcl and cts_balance.tcl named each new clock buffer's output net after
# the buffer (clk_tap_*, clk_trunk_*, clk_pad_*). Verilog keeps nets and
# instances in one name space, so the routed top's netlist did not read in
# Yosys ("Cannot add cell \clk_pad_0 because a signal with the same name was
# already created", sign-off of top run 11b), and every check that reads it
# stopped. Both scripts now name the net <buffer>_out. This step gives the
# same names to a database built before that change: every net whose name is
# also an instance's takes the suffix _out. Geometry is not touched.
# Usage (a run of its own through the flow's `run` target, on the database
# named by NET_NAMES_ODB, written again in place):
#   make -C flow fls_top-net-names
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NET_NAMES_ODB) 5_1_grt.sdc

# Nets that share their name with an instance
proc clashing_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

set renamed 0
foreach net [clashing_nets] {
  set name [$net getName]_out
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 991 "net names: $name exists already"
  }
  $net rename $name
  incr renamed
}
set left [llength [clashing_nets]]
utl::info FLW 990 "net names: $renamed nets renamed, $left still share an instance's name"
if {$left > 0} {
  utl::error FLW 992 "net names: $left nets still share an instance's name"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(NET_NAMES_ODB)
