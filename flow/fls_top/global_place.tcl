# PHY PORT BUFFERS
# Each PHY pin keeps exactly one top buffer, the port buffer, which moves below
# to the band under its port, on its pin's column. Timing-driven placement may
# have chained more buffers between it and the partition's pin: those go.
set block [ord::get_db_block]

# Buffers on a net other than the one given, with the net they lead to
proc chain_buffers {net skip} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne $net && [$other getNet] ne "NULL"} {
        lappend found [list $inst [$other getNet]]
      }
    }
  }
  return $found
}

set extra {}
foreach bterm [$block getBTerms] {
  if {![string match phy* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set step [chain_buffers [$bterm getNet] NULL]
  while {[llength $step] == 1} {
    lassign [lindex $step 0] inst net
    if {![string match {input[0-9]*} [$inst getName]] && ![string match {output[0-9]*} [$inst getName]]} {
      lappend extra [$inst getName]
    }
    set step [chain_buffers $net $inst]
  }
}
if {[llength $extra] > 0} {
  remove_buffers {*}$extra
}
utl::info FLW 904 "removed [llength $extra] buffers chained behind the PHY port buffers"

# REGIONS
# The regions have done their work once global placement has put each group's
# cells in place. The detailed placer treats a region as a fence that no other
# cell may enter, which strands the port and repair buffers that the flow adds
# later, so the regions go before legalization.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# The regions fence global placement: a port buffer belongs to none, so it
# cannot stand in the north strip or the east reserve, where its pin and its
# logic are. A PHY pin's nearest core point is in the band under its port. Route run 5 left the buffer of lcl_in_flit[122] at (164.1, 56.7)
# um, 120 um from its pin and its eight loads at the north edge, and that of
# lcl_peer_rdy at (227.1, 15.4) um (top sign-off run 1: -611.8 ps, 63 fF on the
# pin, 1,139 slew misses). Each port buffer moves here to the core point
# nearest its pin, and legalization finds it a site there.
# Core point nearest a port's pin, in database units, for an instance
proc beside_pin {bterm inst} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}
# A PHY pin's port buffer stands on its pin's column in the band, and
# consecutive pins of a port take the band's free rows in turn, so that no
# PHY net jogs sideways by more than a buffer's width (run 10: with the
# buffers gathered at the band's foot and spread by legalization, 642 nets a
# port jogged in a band of eight free rows and global route overflowed 6,404
# times there).
proc band_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set top [expr {round((0.048 * ceil(($::top_margin + $::top_band) / 0.048) - $::top_halo) * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$core yMin] && [$box yMax] <= $top} {
      lappend rows [$box yMin]
    }
  }
  return [lsort -integer -unique $rows]
}
proc phy_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {input[0-9]*} [$inst getName]] || [string match {output[0-9]*} [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}
source $::env(LEVEL_DIR)/geometry.tcl
set rows [band_rows]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_x [[lindex [$block getRows] 0] getBBox]
set row_x [$row_x xMin]
set phy {}
foreach bterm [$block getBTerms] {
  if {![string match phy* [$bterm getName]] || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set inst [phy_buffer $bterm]
  if {$inst eq "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend phy [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
set on_column 0
set on_band {}
set turn 0
foreach item [lsort -integer -index 0 $phy] {
  lassign $item x inst
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + $site_w * round(double($x - $width / 2 - $row_x) / $site_w)}]
  $inst setLocation $x [lindex $rows [expr {$turn % [llength $rows]}]]
  $inst setPlacementStatus PLACED
  dict set on_band [$inst getName] 1
  incr turn
  incr on_column
}
utl::info FLW 906 "placed $on_column PHY port buffers on their pins' columns over [llength $rows] band rows"

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {input[0-9]*} [$inst getName]] && ![string match {output[0-9]*} [$inst getName]]} {
      continue
    }
    if {[dict exists $on_band [$inst getName]]} {
      continue
    }
    $inst setLocation {*}[beside_pin $bterm $inst]
    incr moved
  }
}
utl::info FLW 905 "moved $moved port buffers beside their pins"
