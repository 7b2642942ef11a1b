# ROUTING TRACKS
# The platform's tracks, with the vertical M3 and M5 tracks moved to half a
# pitch (0.018 and 0.024 um). A port partition is a whole number of 0.432 um
# steps wide, and mirroring it (MY) turns a track offset o into -o. Only an
# offset of 0 or half a pitch maps onto itself, so only then do the PHY pins
# of the mirrored ports land on the top's M3 and M5 tracks as well as those of
# the unmirrored ones. Every level whose pins meet on M3 and M5 must use these.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
foreach {name x_offset x_pitch y_offset y_pitch} {
  M3 0.018 0.036 0.009 0.036
  M5 0.024 0.048 0.012 0.048
} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
