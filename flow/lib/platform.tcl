# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# LIBERTY BY CORNER
set vt_tags {RVT LVT SLVT}
proc corner_libs {corner} {
  global lib_dir vt_tags
  set libs {}
  foreach vt $vt_tags {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libs $lib_dir/asap7sc7p5t_$group
    }
  }
  return $libs
}

# REPAIR
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# TRACKS (offset and pitch, as make_tracks.tcl sets them)
set track_x {M3 {0.009 0.036} M5 {0.012 0.048} M7 {0.016 0.064}}
set track_y {M4 {0.012 0.048} M6 {0.016 0.064}}
