source $::env(LEVEL_DIR)/clock_figures.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the trunks route on M4
# and M5, and M5 has 19 ohm/um. The builder sizes the tree for the wires that
# it will get.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION VIEWS
# A view written from a partition without a built tree, or with an ideal
# clock, has no clock tree path, and the trunk would then clock that partition
# a whole tree late.
foreach inst [partitions] {
  set master [[$inst getMaster] getName]
  lassign [view_insertion $master slow] low high
  if {$low <= 0.0} {
    utl::error FLW 932 "$master view has a clock tree path of $low to $high ps at SS, so its tree was not built or not propagated"
  }
  utl::info FLW 933 [format "%s clock tree path at SS %.1f to %.1f ps" [$inst getName] $low $high]
}

# CLOCK ROOT
# The scan clock mux drives every partition clock pin and every top register.
# It stays beside fab_clk, where the placer put it.
set root [[[$block findInst u_switch] findITerm clk] getNet]
set root_driver [[$root getFirstOutput] getInst]
$root_driver setPlacementStatus LOCKED
set ::clock_mux_cells [list $root_driver]
lassign [$root_driver getLocation] root_x root_y

# Centre of a list of instances, in database units
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The threshold voltage of the trunk and the taps: that of the first buffer
# in CTS_BUF_LIST, which the builder's trees under the taps take too
set ::clock_vt [lindex [split [lindex $::env(CTS_BUF_LIST) 0] _] end]

# New clock buffer at a point, driving a new net; returns the buffer. The net
# is named <buffer>_out: Verilog keeps nets and instances in one name space,
# and a net named as its buffer stopped Yosys on the routed top (run 11b).
# The master is a BUFx12 of the tree's threshold voltage unless given.
proc clock_buffer {name x y {master ""}} {
  if {$master eq ""} {
    set master BUFx12_ASAP7_75t_$::clock_vt
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# CLOCK GATE CLONES
# Each of the top's clock gates clocks 264 registers spread along its
# adapter: u_local's ten gates span 160 um of the north strip, the
# repeaters' four 133 um of their channels. Under one gate the builder made a
# tree of 140 ps, and the balance then padded it to about 267 ps, so the gate
# took its clock about 300 ps before its registers, and the enable from
# lcl_in_flit, timed from a register near the mean arrival, missed the gate's
# setup by 22.0 ps at SS on 11 gates (top sign-off run 3 on top run 11b).
# Each gate whose registers span more than CTS_GATE_CLONE_SPAN um is cloned
# (flow/common/clock_gates.tcl): the gate then clocks a short tree, and the
# balance's delay goes ahead of it.
source [file join $::env(FLOW_COMMON) clock_gates.tcl]
clone_clock_gates [expr {[info exists ::env(CTS_GATE_CLONE_SPAN)] ? $::env(CTS_GATE_CLONE_SPAN) : 50.0}]

# SINK GROUPS
# The top's registers fall in groups by the data flow: the local adapter and
# route table stage in the north strip, the registers in the east reserve,
# the repeater stages in the channels beyond ports 1 and 2, the request stages
# beside the switch, and the reset distribution. Each group gets a tap on the
# trunk, and the builder makes a tree under each tap.
set group_of {
  u_local local u_cfg_stage local u_regs registers
  u_rep_in0 west u_rep_out0 west u_rep_in3 east u_rep_out3 east
  u_req_stage0 request_west u_req_stage3 request_east u_clkrst reset
}
set sinks {}
set partition_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root_driver} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $iterm
    continue
  }
  set module [lindex [split [$inst getName] /] 0]
  if {![dict exists $group_of $module]} {
    utl::error FLW 950 "clock sink [$inst getName] belongs to no sink group"
  }
  dict lappend sinks [dict get $group_of $module] $iterm
}

# TRUNK
# One row of BUFx16f repeaters in the channel over the partition row, from the
# clock mux west and east: one above each partition clock pin and one at each
# group's centre, merged where two fall within 20 um, and none more than 40 um
# from the next. With 80 to 100 um between BUFx12 repeaters, the east end was
# reached 278 ps after the mux at SS (run 7, first tree).
set row_top 0
foreach inst [partitions] {
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set trunk_y [expr {$row_top + round(2.0 * $dbu)}]
set stops {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend stops [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
}
set tap_nets {}
dict for {group iterms} $sinks {
  set insts {}
  foreach iterm $iterms {
    lappend insts [$iterm getInst]
  }
  lassign [centre $insts] x y
  set tap [clock_buffer clk_tap_$group $x $trunk_y]
  set tap_net [[$tap findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  lappend stops [list $x [$tap findITerm A]]
  utl::info FLW 951 [format "clock tap %s: %d sinks, centre (%.1f, %.1f) um" $group [llength $iterms] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set west {}
set east {}
foreach stop $stops {
  if {[lindex $stop 0] < $root_x} {
    lappend west $stop
  } else {
    lappend east $stop
  }
}
set west [lsort -integer -decreasing -index 0 $west]
set east [lsort -integer -increasing -index 0 $east]
set merge [expr {round(20.0 * $dbu)}]
set span [expr {round(40.0 * $dbu)}]
foreach side {west east} {
  set upstream $root
  set count 0
  set last_x $root_x
  set first 1
  foreach stop [set $side] {
    lassign $stop x load
    if {$first || abs($x - $last_x) > $merge} {
      set steps [expr {max(1, int(ceil(double(abs($x - $last_x)) / $span)))}]
      for {set step 1} {$step <= $steps} {incr step} {
        set repeater_x [expr {$last_x + ($x - $last_x) * $step / $steps}]
        set repeater [clock_buffer clk_trunk_${side}_$count $repeater_x $trunk_y BUFx16f_ASAP7_75t_$::clock_vt]
        [$repeater findITerm A] connect $upstream
        set upstream [[$repeater findITerm Y] getNet]
        incr count
      }
      set last_x $x
      set first 0
    }
    $load disconnect
    $load connect $upstream
  }
  utl::info FLW 952 "clock trunk $side: $count repeaters"
}

# GATED BRANCHES
# A net behind a clock gate gets a tree only if the builder is given it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# BUILDER
# Trees under the taps and the clock gates only: the trunk stays as built.
# Each net's levels are balanced, and cts_repair.tcl then matches the leaves'
# arrivals to the partitions' registers.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [concat $tap_nets $gated_nets] " "]]
