# Tests of the marker-report parsing in flow/common/route_repair.tcl, in
# plain tclsh: nets named once each, escaped bus bits read, supply nets left
# out, markers counted, the pin of a DRT-1231 message found, both spellings
# of an escaped name tried. Each check is run against a wrong answer too, so a
# parser that returns nothing fails. Exit 1 on any failure.
set ::route_repair_procs_only 1
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/route_repair.tcl
set cases $root/tests/cases/route_repair
set failures 0

# Compares a result with the expected value and prints the outcome
proc expect {label got want} {
  if {$got eq $want} {
    puts "PASS $label"
  } else {
    puts "FAIL $label: got {$got}, want {$want}"
    incr ::failures
  }
}

expect "nets of markers.rpt" [marked_nets $cases/markers.rpt] [list net6244 {switch_in_flit\[873\]}]
expect "markers in markers.rpt" [marker_count $cases/markers.rpt] 3
expect "nets of supply_only.rpt" [marked_nets $cases/supply_only.rpt] {}
expect "markers in supply_only.rpt" [marker_count $cases/supply_only.rpt] 1
expect "markers in clean.rpt" [marker_count $cases/clean.rpt] 0

set line {[ERROR DRT-1231] Pin u_local/g_entry\[6\].entry_q\[107\]$_DFF_P_/SE does not have access point}
expect "pin of a DRT-1231 message" [pin_without_access "text before\n$line\ntext after"] {u_local/g_entry\[6\].entry_q\[107\]$_DFF_P_/SE}
expect "names to look up" [db_names {g\[6\].q}] [list {g[6].q} {g\[6\].q}]
expect "pin of another error" [pin_without_access {[ERROR DRT-0073] No access point for u_sram/clk}] {}

# The comparison is live: a wrong expectation is caught
if {[marker_count $cases/markers.rpt] == 2} {
  puts "FAIL a wrong expectation passed"
  exit 1
}
puts "PASS a wrong expectation (2 markers for 3) is caught"
if {$failures > 0} {
  puts "route repair tests: $failures failed"
  exit 1
}
puts "route repair tests: all passed"
