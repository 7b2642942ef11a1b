# SUPPLY STRAPS
# The grids and the pin placement share them, so that M5 pins stay off the
# straps. Each strap is a VDD and VSS pair.
set ::strap_m5_width 0.12
set ::strap_m5_spacing 0.072
set ::strap_m5_pitch 2.88
set ::strap_m5_offset 1.44

set ::strap_m6_width 0.288
set ::strap_m6_spacing 0.096
set ::strap_m6_pitch 5.76
set ::strap_m6_offset 2.88
