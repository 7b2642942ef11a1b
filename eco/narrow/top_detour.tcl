# DETOURS OF THE NARROW TOP'S ROUTE ECO, before its threshold-voltage ECO
# The route ECO (flow/common/route_eco.tcl) of narrow ECO run 5c rerouted
# 5,705 nets around its 497 hold buffers and 244 slew repairs, and left nets
# whose wires carry several times the capacitance that their pins' span
# needs: net4297 (place4138 to u_switch/in3_flit[17], 50 um apart) 86.0 fF,
# against 11.4 fF on the router's own database; ten more
# (switch_out_flit[918] and others) 56 to 80 fF over 74 to 88 um. Read on the
# extracted block, net4297 alone took setup at SS to -273.3 ps (2,014 ps of
# slew at the switch's pin). Run ahead of the route ECO (run 5d), the step
# found none. Base's routed top has none such (top run 15b: 0), and base's
# flow does not run this.
#
# A signal net is a detour if its extracted capacitance exceeds
# ECO_DETOUR_RATIO times 0.2 fF per um of its pins' half perimeter, plus 10
# fF. Its wires go, and the router routes it again within its guides, the
# rest held as routed. The step fails on any marker left. Run of its own
# through the flow's `run` target on 5_2_route.odb, which it writes again;
# reports/5_detour.rpt lists each net.
set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
set ::route_eco_procs_only 1
source $::env(FLOW_COMMON)/route_eco.tcl
unset ::route_eco_procs_only
source $::env(SCRIPTS_DIR)/load.tcl

# {net capacitance_fF hpwl_um} of each detour, from a SPEF of the block
proc detour_nets {spef ratio} {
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
    if {$fF > $ratio * 0.2 * $hpwl + 10.0} {
      lappend found [list [$net getName] $fF $hpwl]
    }
  }
  return [lsort -decreasing -real -index 1 $found]
}

load_design 5_2_route.odb 5_1_grt.sdc
route_eco::run_analysis
set detours [detour_nets $route_eco::spef $::env(ECO_DETOUR_RATIO)]
set report [open $::env(REPORTS_DIR)/5_detour.rpt w]
puts $report "FIGURE detour_nets [llength $detours]"
foreach item $detours {
  puts $report [format "detour: %s %.1f fF over %.1f um" {*}$item]
}
if {[llength $detours] > 0} {
  set nets [lmap item $detours {lindex $item 0}]
  unroute $nets
  set drc $::env(REPORTS_DIR)/5_detour_drc.rpt
  route_again $drc $nets
  set left [marker_count $drc]
  puts $report "FIGURE detour_markers $left"
  if {$left > 0} {
    close $report
    utl::error FLW 979 "detours: $left markers left ($drc)"
  }
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
