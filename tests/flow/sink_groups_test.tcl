# Test of the port's leaf split (sink_groups in flow/fls_port/cts_repair.tcl)
# on sinks given in um: base run 18's leaf with 12 registers at y 59 to 60 um
# and 9 at y 85 to 86 um, a lone register, and a row of registers 10 um apart
# that spans 50 um. A wrong expectation must be caught.
# Run: tclsh tests/flow/sink_groups_test.tcl
set root [file normalize [file join [file dirname [info script]] .. ..]]
set ::chain_procs_only 1
source $root/flow/fls_port/cts_repair.tcl
set failures 0

# Sinks {x y name} in dbu (1000 a um) from {x y} pairs in um
proc sinks_um {points} {
  set sinks {}
  set index 0
  foreach {x y} $points {
    lappend sinks [list [expr {round($x * 1000)}] [expr {round($y * 1000)}] s[incr index]]
  }
  return $sinks
}

# Group sizes of a case at a 15 um gap, largest first
proc sizes {points} {
  set found {}
  foreach group [sink_groups [sinks_um $points] 15000] {
    lappend found [llength $group]
  }
  return $found
}

# One case: its sizes against the expected ones; returns 1 on a match
proc check {name points expect} {
  set found [sizes $points]
  if {$found ne $expect} {
    puts "FAIL $name: groups $found, expected $expect"
    return 0
  }
  puts "PASS $name: groups $found"
  return 1
}

set two_rows {}
foreach x {28.5 28.6 29.9 29.9 29.8 30.8 30.9 31.8 32.6 33.4 33.9 35.3} {
  lappend two_rows $x 59.7
}
foreach x {34.7 33.3 31.9 32.6 35.4 35.9 36.2 36.2 36.7} {
  lappend two_rows $x 85.6
}
set row {}
foreach x {0 10 20 30 40 50} {
  lappend row $x 0
}
foreach {name points expect} [list \
  two_rows $two_rows {12 9} \
  lone {10 10 12 11 14 10 40 10} {3 1} \
  row $row {6}] {
  if {![check $name $points $expect]} {
    incr failures
  }
}

# The check itself must fail on a wrong expectation
if {[check wrong_expectation $two_rows {21}]} {
  puts "FAIL the check passed a wrong expectation"
  incr failures
} else {
  puts "PASS a wrong expectation (21 sinks in one group) is caught"
}

if {$failures > 0} {
  puts "sink group tests: $failures failed"
  exit 1
}
puts "sink group tests: all passed"
