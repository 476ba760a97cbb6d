set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, the first gives the flops
# Synthesis maps to LVT and RVT alone. SLVT is left to timing repair, which swaps it onto the cells of failing paths
# (the placed lane's worst path was a 25-level LVT adder select, -36.4 ps); SLVT buffers are barred so that the
# repairs do not buffer with them.
set vt_flavours {LVT RVT SLVT}
set synth_flavours {LVT RVT}

set site asap7sc7p5t
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# cells the tools must not pick
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* BUF*_ASAP7_75t_SL}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_driver BUFx2_ASAP7_75t_R
set buffer {BUFx2_ASAP7_75t_L A Y}
set scan_flop SDFHx1_ASAP7_75t_L

proc cell_libs {corner {flavours {}}} {
  global lib_dir vt_flavours
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set files {}
  foreach vt $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

proc cell_lefs {} {
  global lef_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  return $files
}
