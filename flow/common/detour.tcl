# DETOURS OF A ROUTED TOP'S ECOS, after its route ECO and its setup ECO
# The routed ECOs (flow/common/route_eco.tcl, flow/fls_top/setup_eco.tcl)
# route the nets of their new and changed cells on an incremental global
# route, which gives some nets wires of several times the capacitance that
# their pins' span needs. Narrow ECO run 5c: net4297 (place4138 to
# u_switch/in3_flit[17], 50 um apart) 86.0 fF, against 11.4 fF on the
# router's own database; read on the extracted block it took setup at SS to
# -273.3 ps (2,014 ps of slew at the switch's pin). Base run 18's top: the
# route ECO's partition pin buffers beside u_switch's out3_flit pins
# (switch_out_flit[943], [946], [947], 85 um from the buffer to u_rep_out3)
# were routed up to y 157.9 um and back, 210 to 506 ps of slew over the
# limit at SS, which no driver size clears.
#
# The detours are the route ECO's incremental global route's: it counts the
# routed wires as used, finds the south band's GCells full, and sends the
# net round them. net4297's guide (narrow ECO run 5d) has 127 boxes: its
# pins lie within x 232.4 to 272.7 um and y 5.3 to 15.5 um, its guide climbs
# to y 155.6 um, runs east to x 324.3 um and comes down on M3 to the die's
# south edge. Run 5d's step routed the detours again within those guides and
# found the same wires. So each detour now gets guides of its own span in
# place of the global router's: on every routing layer, its pins' bounding
# box widened by ECO_DETOUR_GUIDE_UM on each side (within the die), and at
# each M1 pin a guide to M2 (as the global router gives a cell's pin); the
# detailed router then finds its way within the span, where the router's
# own database had net4297 at 11.4 fF.
#
# Narrow ECO run 6a's step (span guides, the capacitance test alone) routed
# those 13 nets within their span with no marker, and setup at SS came to
# +6.0 ps; but 76 slews were left at SS, on nets of the partition pin buffers
# that the route ECO puts beside u_switch (route_eco::buffer_block_pin): the
# incremental global route took them from the switch's east edge up to the
# north strip, east over port 2 on M2 and down again to u_rep_out3, some
# 330 um of M2 and M3 for 85 um between the pins (switch_out_flit[946]:
# 60.7 fF, under the capacitance test, and 10.4 kOhm; 609 ps of slew over
# the limit). Their guides leave the pins' box by up to 128 um: 37 nets by
# more than 60 um, where no net of base's routed top (run 15b) leaves it by
# more than 51.8 um.
#
# A signal net is a detour if its extracted capacitance exceeds
# ECO_DETOUR_RATIO times 0.2 fF per um of its pins' half perimeter, plus 10
# fF, or if its guides reach more than ECO_DETOUR_LEAVE_UM out of its pins'
# bounding box. The step runs after the route ECO and again after the setup
# ECO, whose pin buffers are routed by the same incremental global route
# (ECO_DETOUR_STEM names the later reports: 5_detour2, and base's 5_detour3
# after the setup ECO's later passes). Its wires and guides go, it takes the
# span guides, and the router routes it again, the rest held as routed. The step fails on any marker
# left. Run of its own through the flow's `run` target on 5_2_route.odb,
# which it writes again; reports/5_detour.rpt lists each net and its guide.
set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
set ::route_eco_procs_only 1
source $::env(FLOW_COMMON)/route_eco.tcl
unset ::route_eco_procs_only
source $::env(SCRIPTS_DIR)/load.tcl

# {net capacitance_fF hpwl_um} of each detour, from a SPEF of the block
proc detour_nets {spef ratio leave_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $spef]
  set names {}
  set caps {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      dict set names $id $name
    } elseif {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> id cap]} {
      dict set caps $id $cap
    }
  }
  close $file
  if {[dict size $caps] == 0} {
    utl::error FLW 976 "detours: no net in $spef"
  }
  set found {}
  dict for {id cap} $caps {
    if {![dict exists $names $id]} {
      utl::error FLW 977 "detours: $spef has no name for *$id"
    }
    # The SPEF escapes '/' and '.' in flat names, which the database keeps
    # plain (its '\[' and '\]' stay)
    set name [dict get $names $id]
    set net NULL
    foreach candidate [list $name [string map [list "\\/" "/" "\\." "."] $name] \
        [string map [list "\\/" "/"] $name] [string map [list "\\." "."] $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      utl::error FLW 978 "detours: no net $name in the block"
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {double([$box dx] + [$box dy]) / $dbu}]
    set fF [expr {1000.0 * $cap}]
    set leave [guide_leave $net $dbu]
    if {$fF > $ratio * 0.2 * $hpwl + 10.0 || $leave > $leave_um} {
      lappend found [list [$net getName] $fF $hpwl $leave]
    }
  }
  return [lsort -decreasing -real -index 1 $found]
}

# How far, in um, a net's guides reach out of its pins' bounding box
proc guide_leave {net dbu} {
  set box [$net getTermBBox]
  set out 0
  foreach guide [$net getGuides] {
    set g [$guide getBox]
    set out [expr {max($out, [$box xMin] - [$g xMin], [$g xMax] - [$box xMax], \
      [$box yMin] - [$g yMin], [$g yMax] - [$box yMax])}]
  }
  return [expr {double($out) / $dbu}]
}

# The global router's guides of a net replaced by guides of its pins'
# span: the pins' bounding box widened by $widen um on each side, clipped to
# the die and taken out to whole GCells, on each routing layer from
# MIN_ROUTING_LAYER to MAX_ROUTING_LAYER; and for each cell pin on M1, its
# GCells on M1 with a via to M2, marked as joined to the pin. Returns a line.
proc span_guides {name widen} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set net [find_net $name]
  if {$net eq "NULL"} {
    utl::error FLW 975 "detours: no net $name in the block"
  }
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    utl::error FLW 974 "detours: the block has no GCell grid"
  }
  set die [$block getDieArea]
  set pad [expr {round($widen * $dbu)}]
  set box [$net getTermBBox]
  set span [list [expr {max([$die xMin], [$box xMin] - $pad)}] [expr {max([$die yMin], [$box yMin] - $pad)}] \
    [expr {min([$die xMax], [$box xMax] + $pad)}] [expr {min([$die yMax], [$box yMax] + $pad)}]]
  set span [gcell_box $xs $ys $die {*}$span]
  $net clearGuides
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set count 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$span] 0
      incr count
    }
  }
  set m1 [$tech findRoutingLayer 1]
  set m2 [$tech findRoutingLayer 2]
  set pins 0
  foreach iterm [$net getITerms] {
    set on_m1 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m1} {
          set on_m1 1
        }
      }
    }
    if {!$on_m1} {
      continue
    }
    set pbox [$iterm getBBox]
    set guide [odb::dbGuide_create $net $m1 $m2 \
      [odb::new_Rect {*}[gcell_box $xs $ys $die [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]] 0]
    $guide setIsConnectedToTerm 1
    incr pins
  }
  return [format "guide: %s, %d layers over (%.2f, %.2f) to (%.2f, %.2f) um, %d M1 pins" $name $count \
    {*}[lmap v $span {expr {double($v) / $dbu}}] $pins]
}

# A box taken out to the GCell lines around it (the last GCell ends at the die)
proc gcell_box {xs ys die x0 y0 x1 y1} {
  return [list [grid_floor $xs $x0] [grid_floor $ys $y0] \
    [grid_ceil $xs $x1 [$die xMax]] [grid_ceil $ys $y1 [$die yMax]]]
}
proc grid_floor {lines value} {
  set found [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set found $line
    }
  }
  return $found
}
proc grid_ceil {lines value edge} {
  foreach line $lines {
    if {$line >= $value} {
      return $line
    }
  }
  return $edge
}

if {[info exists ::top_detour_procs_only]} {
  # sourced for its procedures (eco/narrow/top_split.tcl, top_size.tcl)
  return
}
load_design 5_2_route.odb 5_1_grt.sdc
route_eco::run_analysis
set stem [expr {[info exists ::env(ECO_DETOUR_STEM)] ? $::env(ECO_DETOUR_STEM) : "5_detour"}]
set detours [detour_nets $route_eco::spef $::env(ECO_DETOUR_RATIO) $::env(ECO_DETOUR_LEAVE_UM)]
set report [open $::env(REPORTS_DIR)/$stem.rpt w]
puts $report "FIGURE detour_nets [llength $detours]"
foreach item $detours {
  puts $report [format "detour: %s %.1f fF over %.1f um, guides %.1f um out of its pins' box" {*}$item]
}
if {[llength $detours] > 0} {
  set nets [lmap item $detours {lindex $item 0}]
  unroute $nets
  foreach name $nets {
    puts $report [span_guides $name $::env(ECO_DETOUR_GUIDE_UM)]
  }
  set drc $::env(REPORTS_DIR)/${stem}_drc.rpt
  route_again $drc $nets
  set left [marker_count $drc]
  puts $report "FIGURE detour_markers $left"
  if {$left > 0} {
    close $report
    utl::error FLW 979 "detours: $left markers left ($drc)"
  }
}
close $report
require_wired "detours"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
