source $::env(FLOW_COMMON)/pins.tcl
source $::env(LEVEL_DIR)/geometry.tcl

# PIN FIELD
# Soft blockage over the rows above the PHY pin field (the south edge east of
# the SRAM columns), so that the pins' wires can turn onto M2 and M4 and
# stagger their vias without cell pins in the way. Detailed route of routing
# run 1 left all 422 markers of its fifth iteration within 5 um of this edge,
# between neighbouring PHY pins. A hard blockage fails the detailed placer's
# check on the taps and end caps that stand in it, so this one is soft: global
# placement leaves it empty and repair may still use it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth 4.32
set field [odb::dbBlockage_create $block \
  [expr {round([port_logic_x0] * $dbu)}] [$core yMin] \
  [$core xMax] [expr {[$core yMin] + round($depth * $dbu)}]]
$field setSoft
puts "pin field: soft blockage [format %.2f $depth] um deep from x [format %.2f [port_logic_x0]] um"
