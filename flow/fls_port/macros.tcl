source $::env(LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]

# Macros of one master, in slice order
proc port_macros {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place a column of macros at x, bottom to top, pins to the east, with the
# free height shared out over the gaps by weight (one more gap than macros).
# The y grid of 0.048 um puts the macro pins on M4 tracks.
proc port_column {master_name x y0 height weights} {
  set names [port_macros $master_name]
  lassign [master_size $master_name] macro_width macro_height
  set count [llength $names]
  if {[llength $weights] != $count + 1} {
    utl::error FLW 930 "macros: [llength $weights] gap weights for $count macros"
  }
  set unit [expr {($height - $count * $macro_height) / [tcl::mathop::+ {*}$weights]}]
  set y $y0
  set index 0
  foreach name $names {
    set y [expr {$y + [lindex $weights $index] * $unit}]
    place_macro -macro_name $name -location [list $x [expr {0.048 * round($y / 0.048)}]] -orientation MY
    set y [expr {$y + $macro_height}]
    incr index
  }
}

# COLUMNS
# The receive buffer column stands macro on macro, one M4 pitch apart, so its
# only gaps are at the ends. The replay buffer column spreads out to leave
# gaps for the channel's wires, wider at the bottom: the receive logic sits by
# the PHY pins, and at 65.664 um the three lowest gaps overflowed while the
# upper three had none (route run 6, global route).
set outer_width [lindex [master_size $::port_outer_master] 0]
set inner_x [expr {$core_x + 0.432 * round(($outer_width + $::port_channel) / 0.432)}]
set outer_count [llength [port_macros $::port_outer_master]]
set outer_height [lindex [master_size $::port_outer_master] 1]
set outer_step [expr {0.048 * ceil($outer_height / 0.048)}]
set outer_y [expr {0.048 * round(($core_y + ($height - $outer_count * $outer_step) / 2) / 0.048)}]
set index 0
foreach name [port_macros $::port_outer_master] {
  place_macro -macro_name $name -orientation MY \
    -location [list $core_x [expr {$outer_y + $index * $outer_step}]]
  incr index
}
port_column $::port_inner_master $inner_x $core_y $height {6 6 5 4 4 3}

# CHANNEL
# Soft blockage, so global placement leaves the escape channel to the router
# and repair can still put buffers there.
set channel [odb::dbBlockage_create $block \
  [expr {round(($core_x + $outer_width + $::port_halo) * $dbu)}] [$core yMin] \
  [expr {round(($inner_x - $::port_halo) * $dbu)}] [$core yMax]]
$channel setSoft
