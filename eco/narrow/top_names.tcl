# NAMES OF THE NARROW TOP, before its routed ECOs
# The narrow top is read from base's placed database written as DEF
# (eco/narrow/write_def.tcl), and DEF escapes a '/' inside a flat name as
# '\/'. Read back, such names (base's clock tree buffers and nets named after
# u_local's and the repeaters' gated clocks, and the narrow tree's buffers
# named after those nets) keep the backslash, which the flow's SPEF writer
# drops in its pin references: the timer then found neither form, and narrow
# ECO run 5's ECO sessions timed those nets without wires (flow/common/spef.tcl
# says what that cost). Sign-off reads the layout with '\/' as '/'; this does
# the same to the database's instance and net names, and changes nothing else.
# Run of its own through the flow's `run` target on 5_2_route.odb, which it
# writes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set count 0
foreach kind {Insts Nets} {
  foreach object [$block get$kind] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} {
      continue
    }
    set new [string map [list "\\/" "/"] $name]
    if {![$object rename $new]} {
      utl::error FLW 996 "names: $name cannot take the name $new"
    }
    incr count
  }
}
utl::info FLW 997 "names: $count instance and net names with '\\/' now with '/'"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
