source $::env(DATA)

# SOLVE
# The timer does not know masters made after the database is read, so the
# loads and feed points are written to LOADED_ODB in a first session (STAGE
# load) and solved here in a second one.
if {$::env(STAGE) eq "solve"} {
  read_db $::env(LOADED_ODB)
  source $::env(LOAD_WATTS)
  set block [ord::get_db_block]
  foreach other [$block getNets] {
    switch [$other getSigType] {
      POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
      GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
  }
  # Names in the database escape brackets; the power files do not.
  set watts [dict merge $watts $load_watts]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    }
  }
  analyze_power_grid -net $net -voltage_file $::env(VOLTAGE_FILE)
  exit
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply [$block findNet $net]
if {$supply eq "NULL"} {
  error "measure_ir_top: no net $net"
}

# TOP CELLS LEFT OUT
# On a floorplan the top's cells are not placed and fail the solver's
# connectivity check, so for a solve of the partitions alone they are taken
# off the net.
if {$partitions_only} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $supply} {
          $iterm disconnect
        }
      }
    }
  }
}

# PARTITION LOADS
# A load is a small cell whose only pin, a square on the partition's supply
# pin, draws the current of the partition's cells beside that point. The
# partition instance itself then draws nothing.
set library [odb::dbLib_create [ord::get_db] ir_loads $tech "/"]
set use [expr {[$supply getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
set load_masters {}
set load_watts {}
set count 0
foreach {master_name points} $loads {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    dict set load_watts [string map {\\ {}} [$inst getName]] 0.0
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach {layer x y side point_watts} $points {
      switch $orient {
        R0 { set top_x [expr {[$box xMin] + round($x * $dbu)}]; set top_y [expr {[$box yMin] + round($y * $dbu)}] }
        MY { set top_x [expr {[$box xMax] - round($x * $dbu)}]; set top_y [expr {[$box yMin] + round($y * $dbu)}] }
        MX { set top_x [expr {[$box xMin] + round($x * $dbu)}]; set top_y [expr {[$box yMax] - round($y * $dbu)}] }
        R180 { set top_x [expr {[$box xMax] - round($x * $dbu)}]; set top_y [expr {[$box yMax] - round($y * $dbu)}] }
        default { error "measure_ir_top: [$inst getName] is placed $orient" }
      }
      set side_dbu [expr {round($side * $dbu)}]
      set key "$layer/$side_dbu"
      if {![dict exists $load_masters $key]} {
        set master [odb::dbMaster_create $library "IR_LOAD_[dict size $load_masters]"]
        $master setWidth $side_dbu
        $master setHeight $side_dbu
        $master setType BLOCK
        set mterm [odb::dbMTerm_create $master P INOUT $use]
        set mpin [odb::dbMPin_create $mterm]
        odb::dbBox_create $mpin [$tech findLayer $layer] 0 0 $side_dbu $side_dbu
        $master setFrozen
        dict set load_masters $key $master
      }
      set load [odb::dbInst_create $block [dict get $load_masters $key] "ir_load_[incr count]_[$inst getName]"]
      $load setLocation [expr {$top_x - $side_dbu / 2}] [expr {$top_y - $side_dbu / 2}]
      $load setPlacementStatus PLACED
      [$load findITerm P] connect $supply
      dict set load_watts [string map {\\ {}} [$load getName]] $point_watts
    }
  }
}
puts "measure_ir_top: $count loads on $net"

# FEED POINTS
# The net's pins become plain wires, and a square of strap width at each feed
# point becomes the only pin, so the solver holds the net only there.
set wire [odb::dbSWire_create $supply ROUTED]
foreach bterm [$supply getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$supply getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $supply ir_feed]
}
set feed [odb::dbBPin_create $bterm]
set strap_boxes {}
foreach swire [$supply getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      dict lappend strap_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach {layer x y} $sources {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set under {}
  foreach box [expr {[dict exists $strap_boxes $layer] ? [dict get $strap_boxes $layer] : {}}] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      set under $box
      break
    }
  }
  if {$under eq ""} {
    error "measure_ir_top: feed point $layer $x $y lies on no wire of $net"
  }
  lassign $under x0 y0 x1 y1
  set side [expr {min($x1 - $x0, $y1 - $y0)}]
  set left [expr {min(max($x - $side / 2, $x0), $x1 - $side)}]
  set low [expr {min(max($y - $side / 2, $y0), $y1 - $side)}]
  odb::dbBox_create $feed [$tech findLayer $layer] $left $low [expr {$left + $side}] [expr {$low + $side}]
}
$feed setPlacementStatus FIRM

write_db $::env(LOADED_ODB)
set stream [open $::env(LOAD_WATTS) w]
puts $stream [list set load_watts $load_watts]
close $stream
