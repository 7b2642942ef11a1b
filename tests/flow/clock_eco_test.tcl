# Test of the routed clock ECO's own procedures (flow/fls_top/clock_eco.tcl):
# the reading of the windows file (tests/cases/clock_eco), which must refuse
# a short line, a field that is not a number and a file without registers,
# the sharing of one clock net's registers between chains, and their
# clusters by place. A wrong
# expectation must be caught.
# Run: tclsh tests/flow/clock_eco_test.tcl
set root [file normalize [file join [file dirname [info script]] .. ..]]
set cases [file join $root tests cases clock_eco]

# The flow's message command, as an error here
namespace eval utl {}
proc utl::error {tool id message} {
  ::error "$tool-$id $message"
}
set ::clock_eco_procs_only 1
source [file join $root flow fls_top clock_eco.tcl]
set failures 0

proc pass {name} {
  puts "PASS $name"
}
proc fail {name why} {
  puts "FAIL $name: $why"
  incr ::failures
}

# A windows file that must be read, with its figures
proc check_read {name file expect} {
  if {[catch {clock_eco::read_windows [file join $::cases $file]} windows]} {
    fail $name "refused: $windows"
    return
  }
  if {$windows ne $expect} {
    fail $name "read $windows, expected $expect"
    return
  }
  pass $name
}

# A windows file that must be refused with the given message number
proc check_refused {name file id} {
  if {![catch {clock_eco::read_windows [file join $::cases $file]} message]} {
    fail $name "read, expected FLW-$id"
    return
  }
  if {![string match "FLW-$id *" $message]} {
    fail $name "refused with '$message', expected FLW-$id"
    return
  }
  pass $name
}

# The chains that share gives: {least most pins} each, in order
proc check_share {name needs expect} {
  set found [clock_eco::share $needs]
  if {$found ne $expect} {
    fail $name "groups $found, expected $expect"
    return
  }
  pass $name
}

check_read "windows read" windows_good.txt [dict create {u_rep_in0/flit_q[53]$_DFF_P_/CLK} {442.10 486.00 502.00} \
  {u_cfg_stage/out_node_id[0]$_DFF_P_/CLK} {467.55 461.56 495.63}]
check_refused "short line refused" windows_unread.txt 951
check_refused "text field refused" windows_text.txt 951
check_refused "no register refused" windows_empty.txt 952
check_refused "missing file refused" windows_none.txt 950

# a and b share the first chain (the earliest delay that serves two), c
# is alone; the first chain's range is the overlap of a's and b's
check_share "two chains" {a {5 30} b {10 40} c {35 60}} {{10 30 {a b}} {35 60 c}}
# one delay serves all three
check_share "one chain" {a {5 30} b {10 40} c {20 25}} {{20 25 {a b c}}}
# an empty range (aim outside a window's own range) stays alone
check_share "alone" {a {12 12} b {30 40}} {{12 12 a} {30 40 b}}

# The clusters of loads within a 20 um box (half perimeter): two registers
# 1 um apart and a third 30 um away
proc check_clusters {name points span expect} {
  set found [clock_eco::clusters $points $span]
  if {$found ne $expect} {
    fail $name "clusters $found, expected $expect"
    return
  }
  pass $name
}
check_clusters "near and far" {a {10.0 5.0} b {11.0 5.0} c {41.0 5.0}} 20 {{a b} c}
check_clusters "one box" {a {10.0 5.0} b {20.0 12.0} c {15.0 8.0}} 20 {{a c b}}
# the reset registers of two ports, 90 um apart, each alone
check_clusters "two ports" {r0 {60.0 150.0} r1 {150.0 150.0}} 20 {r0 r1}

# The test of the test: an expectation that is wrong must fail
set before $failures
check_share "wrong expectation caught" {a {5 30} b {10 40}} {{5 30 a} {10 40 b}}
if {$failures != $before + 1} {
  puts "FAIL the wrong expectation was not caught"
  exit 1
}
set failures $before
puts "PASS wrong expectation caught (counted as expected)"

if {$failures > 0} {
  puts "clock_eco_test: $failures failed"
  exit 1
}
puts "clock_eco_test: PASS"
