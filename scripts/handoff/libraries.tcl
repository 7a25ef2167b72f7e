# The platform's dated Liberty set for one corner, in openroad or sta
# Needs corner (SS, TT or FF) and the platform folder in env(BRG_PLATFORM).

set lib_dir $::env(BRG_PLATFORM)/lib/NLDM
set lib_files {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    lappend lib_files $lib_dir/asap7sc7p5t_$name
  }
}

# The SRAM views are typical only and serve every corner.
lappend lib_files $lib_dir/fakeram7_256x256.lib $lib_dir/fakeregfile_64x64.lib

foreach path $lib_files {
  if {![file exists $path]} {
    error "no library $path"
  }
  read_liberty $path
}
