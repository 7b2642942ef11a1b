# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree's trunks are
# routed on M4 and M5, and M5 has 19 ohm/um. The builder sizes the tree for
# the wires that it will get.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which arrives
# apart from the registers and costs hold buffers on every SRAM input. The
# pins leave the clock net here and cts_repair.tcl joins each to the leaf net
# of the registers next to it.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] $net
  }
}
set ::sram_clock_pins {}
foreach net [dict values $clock_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"

# CLOCK GATE CLONES
# Where a level sets CTS_GATE_CLONE_SPAN (flow/fls_switch/config.mk), each
# clock gate whose registers span more than that many um is cloned
# (flow/common/clock_gates.tcl).
if {[info exists ::env(CTS_GATE_CLONE_SPAN)] && $::env(CTS_GATE_CLONE_SPAN) ne ""} {
  source [file join $::env(FLOW_COMMON) clock_gates.tcl]
  clone_clock_gates $::env(CTS_GATE_CLONE_SPAN)
}
