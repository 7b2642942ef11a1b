# CHAIN ORDER BY CLOCK NET
# Replaces scan_order of flow/common/scan.tcl for the switch. The holding
# entries and output stages sit behind 15 clock gates and are bit-sliced over
# the whole height among the ungated registers, so a chain ordered by place
# alone crossed from one gate's tree to another at most hops (route run 1:
# 3,561 of 5,429 hops, 3,560 hold buffers). Flops are grouped by the clock
# net on their CLK pin, each group is walked alone, and the groups are joined
# west to east, so a chain changes tree only where one group ends. The order
# depends on the netlist and on coarse place alone, and a new placement keeps
# a group's flops on that group's tree.

set ::scan_stripe_width 10.0

# Flops of one group walked in vertical stripes, down one stripe and up the next
proc scan_walk {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer [lmap entry $flops {lindex $entry 1}]]
  set west [lindex $xs 0]
  set span [expr {double([lindex $xs end] - $west) / $dbu}]
  set stripes [expr {max(1, int(round($span / $::scan_stripe_width)))}]
  set width [expr {max(1.0, ([lindex $xs end] - $west + 1.0) / $stripes)}]
  set walk {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach entry $flops {
      if {min($stripes - 1, int(([lindex $entry 1] - $west) / $width)) == $stripe} {
        lappend members $entry
      }
    }
    if {$stripe % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -increasing -index 2 $members]
    }
    set walk [concat $walk $members]
  }
  return $walk
}

proc scan_order {flops chains} {
  set groups [dict create]
  foreach entry $flops {
    set net [scan_pin_net [lindex $entry 0] CLK]
    set key [expr {$net eq "" ? "" : [$net getName]}]
    dict lappend groups $key $entry
  }

  # Groups west to east by their mean x
  set keyed {}
  dict for {key members} $groups {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend keyed [list $key [expr {$sum / [llength $members]}]]
  }
  set walk {}
  foreach item [lsort -real -index 1 $keyed] {
    set walk [concat $walk [scan_walk [dict get $groups [lindex $item 0]]]]
  }
  utl::info FLW 914 "scan: [dict size $groups] clock nets, flops walked by clock net"

  # Equal cuts of the joined walk
  set count [llength $walk]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    lappend ordered [lrange $walk $first $last]
  }
  return $ordered
}
