# NON-DEFAULT RULES
# Global routing stopped with GRT-0183 (heap underflow in 3D maze routing)
# while repair_design rerouted nets next to the clock root, which carries the
# tree builder's double-spacing rule. The clock nets route on default rules.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "default rule on [$net getName]"
    $net setNonDefaultRule NULL
  }
}
