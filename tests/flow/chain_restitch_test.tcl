# Test of the port's chain restitch (flow/fls_port/cts_repair.tcl) on the
# small block of tests/cases/chain_restitch/chain.v: a chain of three flops
# on two clock leaves whose last flop reaches the scan output through a
# buffer that also drives a functional load. Route run 11 of the port moved
# such a buffer to another flop, which sign-off's equiv and rtl found. The
# test checks the restitched chain, and that its checks catch a restitch that
# takes the first buffer as the chain's tail (the fault of route run 11).
# Run: openroad -exit -no_splash -threads 1 tests/flow/chain_restitch_test.tcl
set root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms asap7]
set ::chain_procs_only 1
source $root/flow/fls_port/cts_repair.tcl
set failures 0

# A fresh copy of the case's block
proc load_case {} {
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbBlock_destroy [ord::get_db_block]
  }
  read_verilog $::root/tests/cases/chain_restitch/chain.v
  link_design chain_case
}

# Name of the net on an instance's pin
proc pin_net {inst pin} {
  set net [[[ord::get_db_block] findInst $inst] findITerm $pin]
  return [[$net getNet] getName]
}

# Differences from the expected block after a restitch, one line each
proc check_case {hops} {
  set found {}
  set expect [list \
    {fc SI} {fa QN} {fb SI} {fc QN} {out_buf A} {fb QN} \
    {place_buf A} {fc QN} {func_inv A} {place_buf Y} {fb D} {fa QN}]
  foreach {pin from} $expect {
    if {[pin_net {*}$pin] ne [pin_net {*}$from]} {
      lappend found "[join $pin /] on [pin_net {*}$pin], expected the net of [join $from /]"
    }
  }
  if {$hops ne {2 1}} {
    lappend found "hops between leaves $hops, expected 2 1"
  }
  return $found
}

# One case: expectation, label
proc run_case {label should_fail} {
  load_case
  set found [check_case [restitch_chains]]
  set failed [expr {[llength $found] > 0}]
  if {$failed == $should_fail} {
    puts "PASS $label"
  } else {
    puts "FAIL $label: [expr {$failed ? [join $found {; }] : {no difference found}}]"
    incr ::failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

run_case "chain taken leaf by leaf, functional loads kept on their flop" 0

# The restitch of route run 11: the tail is the first buffer after the last flop
rename chain_tail chain_tail_kept
proc chain_tail {net port} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[chain_tail_kept [[$inst findITerm Y] getNet] $port] ne ""} {
        return $iterm
      }
    }
  }
  return [chain_tail_kept $net $port]
}
run_case "a tail at the first buffer, which moves a functional load, is caught" 1

if {$failures > 0} {
  puts "chain restitch tests: $failures failed"
  exit 1
}
puts "chain restitch tests: all passed"
