# ASAP7 views for yosys and openroad

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# Cell views by threshold flavour. The block setup names the flavours in
# vt_flavours, the first of which gives flops, ties and clock buffers.
array set vt_tag {LVT L SLVT SL RVT R}

proc asap7_libs {corner flavours} {
  global platform
  set process [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach flavour $flavours {
    set dir $platform/lib/NLDM
    lappend libs $dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  return $libs
}

proc asap7_lefs {flavours} {
  global platform vt_tag
  set lefs {}
  foreach flavour $flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_$vt_tag($flavour)_1x_220121a.lef
  }
  return $lefs
}

# The fakeram views have one typical corner, used at every corner with a
# wider derate in the SDC.
proc fakeram_views {names} {
  global platform
  set views {}
  foreach name $names {
    dict set views $name lef $platform/lef/$name.lef
    dict set views $name lib $platform/lib/NLDM/$name.lib
  }
  return $views
}

set tracks_tcl $platform/openRoad/make_tracks.tcl
set rc_tcl $platform/setRC.tcl
set site asap7sc7p5t
