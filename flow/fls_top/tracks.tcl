# TOP M6 TRACKS THROUGH THE SWITCH'S M6 PINS
# The switch's far-port lane pins lie on its own M6 tracks, and the switch
# stands 1.104 um above the die's origin, which is not a whole number of
# M6 pitches (0.064 um). On the platform's M6 tracks those pins sat a quarter
# pitch off the top's grid, and the detailed router reached them only by V6
# vias and jogs whose enclosure entered the switch's obstruction: route run 3
# stopped at 8,424 markers, all at those pins. The M6 tracks are laid again
# here, same pitch, with their offset taken from the hardened blocks' M6
# signal pins, which must then all lie on one track pattern.
proc fls_relay_m6_tracks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M6]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set residues {}
  set pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pair [$iterm getGeometries] {
        lassign $pair pin_layer box
        if {[$pin_layer getName] ne "M6"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set residue [expr {$centre % $y_step}]
        if {[lsearch -exact $residues $residue] < 0} {
          lappend residues $residue
        }
        incr pins
      }
    }
  }
  if {$pins == 0} {
    utl::error FLW 940 "tracks: no M6 signal pin on a hardened block"
  }
  if {[llength $residues] != 1} {
    utl::error FLW 941 "tracks: M6 pins of the hardened blocks lie on [llength $residues] track patterns ($residues dbu)"
  }
  set residue [lindex $residues 0]
  odb::dbTrackGrid_destroy $grid
  make_tracks M6 -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
    -y_offset [expr {double($residue) / $dbu}] -y_pitch [expr {double($y_step) / $dbu}]
  set grid [$block findTrackGrid $layer]
  utl::info FLW 942 "tracks: M6 y offset [expr {double($y_origin) / $dbu}] -> [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}] um, through $pins pins"
}
fls_relay_m6_tracks
