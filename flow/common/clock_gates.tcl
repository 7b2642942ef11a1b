# CLOCK GATE CLONES
# A clock gate whose registers spread over a long span gets a deep tree of
# its own under the builder, and the balance then pads every other branch to
# it. Each gate whose registers span more than span_um along their longer
# side is cloned: its registers are split, in order along that side, into
# groups of equal count (at most eight), one gate for each, with the same
# enable, test enable and clock, placed at its group's centre. Each gate
# then clocks a short tree. The clones take the gate's name with
# _clone<n>; the registers and the logic do not change. Used by the top's
# tree (flow/fls_top/cts.tcl) and, where a level sets CTS_GATE_CLONE_SPAN,
# by flow/common/cts.tcl.
proc clone_clock_gates {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set clones 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set extent [expr {max($width, $height)}]
    set count [expr {min(8, int(ceil(double($extent) / $span)))}]
    if {$count < 2} {
      continue
    }
    set loads [lsort -integer -index $axis $loads]
    set size [expr {double([llength $loads]) / $count}]
    for {set group 0} {$group < $count} {incr group} {
      set members [lrange $loads [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
      set cx [expr {round([::tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / double([llength $members]))}]
      set cy [expr {round([::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
      if {$group == 0} {
        $gate setLocation $cx $cy
        continue
      }
      set name "[$gate getName]_clone$group"
      set clone [odb::dbInst_create $block $master $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
    }
    utl::info FLW 934 [format "clock gate %s: %d registers over %.1f um, %d gates" [$gate getName] \
      [llength $loads] [expr {double($extent) / $dbu}] $count]
  }
  puts "FIGURE cts_gate_clones $clones"
}
