# The platform's dated Liberty set for one corner, in openroad or sta
# Needs corner (SS, TT or FF), the platform folder in env(BRG_PLATFORM) and
# the hand-off folder in env(BRG_HANDOFF), where the clock-gate copies go.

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
}

# In the kit's views the falling CLK to GCLK arc of each ICG holds only
# "when (ENA) + (!ENA * SE)". OpenSTA then passes no clock edge through a gate
# whose SE is held high, so in shift the gated registers lose their clock and
# the mean arrival is taken over the others (296.03 ps in place of 324.00 at
# SS). The copies read here drop that condition, as the sign-off timing does.
set gate_dir [file join $::env(BRG_HANDOFF) readback liberty]
file mkdir $gate_dir
set gate_pattern {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
foreach path $lib_files {
  if {[string match *_SEQ_* [file tail $path]]} {
    set file [open $path]
    set text [read $file]
    close $file
    set count [regsub -all $gate_pattern $text {\1} text]
    if {$count == 0} {
      error "no conditional clock-gate arc in $path"
    }
    set path [file join $gate_dir [file tail $path]]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "clock gates: $count conditional GCLK arcs made unconditional in $path"
  }
  read_liberty $path
}
