# Liberty at SS of every Vt that the flow uses, and of the two SRAMs, as the
# platform's WC_NLDM_LIB_FILES and the levels' SRAM_LIBS list them
proc slow_libraries {platform} {
  set folder [file join $platform lib NLDM]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach pattern [list "AO_${vt}_SS_nldm_211120.lib.gz" "INVBUF_${vt}_SS_nldm_220122.lib.gz" \
        "OA_${vt}_SS_nldm_211120.lib.gz" "SEQ_${vt}_SS_nldm_220123.lib" "SIMPLE_${vt}_SS_nldm_211120.lib.gz"] {
      lappend files [file join $folder asap7sc7p5t_$pattern]
    }
  }
  lappend files [file join $folder fakeram7_128x64.lib] [file join $folder fakeregfile_64x64.lib]
  foreach path $files {
    if {![file readable $path]} {
      error "no Liberty file $path"
    }
  }
  return $files
}
