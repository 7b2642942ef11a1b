# Bad input for flow/fls_top/tracks.tcl, run by hand on the top's clock-tree
# database (not in CI, which has no layout): a second switch 0.016 um off the
# first one's M6 pattern must stop the step with FLW-941. Prints BAD INPUT
# CAUGHT, or fails. Run on 4_cts.odb of route run 5: caught.
# openroad -exit -no_splash -threads 1 tests/flow/tracks_bad_input.tcl
set odb build/flow/fls_top/results/asap7/fls_top/base/4_cts.odb
set ::env(LEVEL_DIR) flow/fls_top

# Runs the step and asks for the given message
proc expect_error {code} {
  if {![catch {source $::env(LEVEL_DIR)/tracks.tcl} message]} {
    error "tracks.tcl passed a bad input (expected $code)"
  }
  if {![string match "*$code*" $message]} {
    error "tracks.tcl failed with '$message', expected $code"
  }
  puts "BAD INPUT CAUGHT: $code"
}

# A second switch 16 nm above the first one's M6 pattern
read_db $odb
set block [ord::get_db_block]
set switch [$block findInst u_switch]
set copy [odb::dbInst_create $block [$switch getMaster] u_switch_copy]
lassign [$switch getLocation] x y
$copy setLocation $x [expr {$y + 16}]
$copy setPlacementStatus PLACED
expect_error FLW-0941
