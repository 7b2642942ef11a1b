# MACRO PIN GUARD (PRE_DETAIL_ROUTE_TCL)
# The SRAM pins are 0.024 um squares on M4 at the macro's edge. In port run 3
# the router reached one of them (replay SRAM 2, wd_in[51]) with a via from an
# M5 wire running along the macro's edge, and the via's M4 enclosure reached
# 0.003 um past the pin into the macro's obstruction: a short that 60 more
# iterations did not clear. Here the layer above each macro signal pin is
# blocked over the pin and 0.1 um around it, so the router reaches every pin
# along the pin's own layer from outside the macro. macro_pin_guard_off.tcl
# (POST_DETAIL_ROUTE_TCL) removes these blockages before the database is written.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set ::macro_pin_guards {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    # The pin's layer from its shapes, its placed box from the instance
    set levels {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    set levels [lsort -unique -integer $levels]
    if {[llength $levels] != 1} {
      utl::error FLW 946 "macro pin guard: [$inst getName]/[[$iterm getMTerm] getName] has shapes on routing levels {$levels}"
    }
    set level [lindex $levels 0]
    if {$level == 0 || $level >= $top_level} {
      continue
    }
    set above [$tech findRoutingLayer [expr {$level + 1}]]
    set rect [$iterm getBBox]
    lappend ::macro_pin_guards [odb::dbObstruction_create $block $above \
      [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
      [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
  }
}
puts "macro pin guard: [llength $::macro_pin_guards] blockages over macro pins"
if {[llength $::macro_pin_guards] == 0} {
  utl::error FLW 945 "macro pin guard: no macro signal pins found"
}
