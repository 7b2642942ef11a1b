# Test of the routed ECOs' guard against nets left without wires
# (flow/common/route_repair.tcl: unwired_nets, require_wired) on the small
# block of tests/cases/chain_restitch/chain.v, read unrouted: every net of two
# or more terminals must be listed and the guard must fail; once each has a
# wire, none is listed and the guard passes. Base run 18's top wrote six such
# nets after the setup ECO's second pass, which sign-off read as open.
# Run: openroad -exit -no_splash -threads 1 tests/flow/unwired_test.tcl
set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(FLOW_HOME)]} {
  puts "FAIL FLOW_HOME is not set, so the platform's LEF cannot be read"
  exit 1
}
set flow_home $::env(FLOW_HOME)
set platform [file join $flow_home platforms asap7]
set ::route_repair_procs_only 1
source $root/flow/common/route_repair.tcl
set failures 0

proc check {label ok} {
  if {$ok} {
    puts "PASS $label"
  } else {
    puts "FAIL $label"
    incr ::failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $root/tests/cases/chain_restitch/chain.v
link_design chain_case
set block [ord::get_db_block]

# Nets of two or more terminals in the case (bus bits keep their escapes)
set expected {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend expected [$net getName]
  }
}
check "the case has nets of two or more terminals ([llength $expected])" [expr {[llength $expected] >= 8}]
check "an unrouted block: every such net is listed" [expr {[lsort [unwired_nets]] eq [lsort $expected]}]
check "an unrouted block: the guard fails" [catch {require_wired "test"}]

# A wire on every net but one
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M2]
set left [lindex $expected 0]
foreach name [lrange $expected 1 end] {
  set wire [odb::dbWire_create [$block findNet $name]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint 0 0
  $encoder addPoint 1000 0
  $encoder end
}
check "one net left without wires: only it is listed" [expr {[unwired_nets] eq [list $left]}]
check "one net left without wires: the guard fails" [catch {require_wired "test"}]
check "with_unwired adds it to the nets named, once" \
  [expr {[with_unwired [list $left other]] eq [lsort -unique [list $left other]]}]

set wire [odb::dbWire_create [$block findNet $left]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 0 0
$encoder addPoint 1000 0
$encoder end
check "every net wired: none is listed" [expr {[llength [unwired_nets]] == 0}]
check "every net wired: the guard passes" [expr {![catch {require_wired "test"}]}]

if {$failures > 0} {
  puts "unwired net tests: $failures failed"
  exit 1
}
puts "unwired net tests: all passed"
