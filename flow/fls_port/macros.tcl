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

# Place a column of macros at x, bottom to top with even gaps, pins to the east.
# The y grid of 0.048 um puts the macro pins on M4 tracks.
proc port_column {master_name x y0 height} {
  set names [port_macros $master_name]
  lassign [master_size $master_name] macro_width macro_height
  set count [llength $names]
  set gap [expr {($height - $count * $macro_height) / ($count + 1)}]
  set index 0
  foreach name $names {
    set y [expr {$y0 + $gap + $index * ($macro_height + $gap)}]
    set y [expr {0.048 * round($y / 0.048)}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    incr index
  }
}

# COLUMNS
# The receive buffer column stands macro on macro, one M4 pitch apart, so its
# only gaps are at the ends. The replay buffer column spreads out to leave
# gaps for the channel's wires.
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
port_column $::port_inner_master $inner_x $core_y $height

# CHANNEL
# Soft blockage, so global placement leaves the escape channel to the router
# and repair can still put buffers there.
set channel [odb::dbBlockage_create $block \
  [expr {round(($core_x + $outer_width + $::port_halo) * $dbu)}] [$core yMin] \
  [expr {round(($inner_x - $::port_halo) * $dbu)}] [$core yMax]]
$channel setSoft
