source $::env(LEVEL_DIR)/geometry.tcl

# Die: the partition row and its channels take the west 90% of the width, the
# east reserve the rest; the height is the PHY buffer band, the row, a channel
# and the north strip.
set width [expr {[top_reserve_x] / (1.0 - $::top_reserve)}]
set width [expr {0.432 * ceil($width / 0.432)}]
set height [expr {2 * $::top_margin + $::top_band + [top_row_height] + $::top_channel + $::top_strip}]
set height [expr {0.27 * ceil($height / 0.27)}]
utl::info FLW 902 [format "outline: %.3f x %.3f um, reserve from x %.3f" $width $height [top_reserve_x]]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$::top_margin $::top_margin [expr {$width - $::top_margin}] [expr {$height - $::top_margin}]"
