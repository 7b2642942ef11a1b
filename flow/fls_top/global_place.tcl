# PHY PORT BUFFERS
# A PHY pin stands directly under its port partition's pin, and the partition
# buffers it inside. The top's own port buffer can only sit in a channel, up to
# 30 um away, which costs 200 ps of wire at SS, so it is taken out again.
set block [ord::get_db_block]
set removed 0
for {set round 0} {$round < 4} {incr round} {
  # one buffer a PHY pin each round, as timing-driven placement may chain two
  set extra {}
  foreach bterm [$block getBTerms] {
    if {![string match phy* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend extra [$inst getName]
      }
    }
  }
  if {[llength $extra] == 0} {
    break
  }
  remove_buffers {*}$extra
  incr removed [llength $extra]
}
utl::info FLW 904 "removed $removed PHY port buffers"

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
