# ASAP7 views

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set threshold_flavors [env_or ASAP7_USE_VT "LVT SLVT"]

set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $threshold_flavors 0]]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$primary_tag

# Liberty per corner and flavor
proc cell_libraries {process} {
  set files {}
  foreach flavor $::threshold_flavors {
    lappend files $::lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  return $files
}

# Read technology, cells and the level's own macros
proc read_views {corners macro_lefs macro_libs} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $::threshold_flavors {
    set tag [dict get $::vt_tags $flavor]
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach lib [cell_libraries $process] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Keep repairs off cells that break the flow or the scan swap. Repair buffers stay off
# SLVT, which may make up at most a quarter of the cells.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR*}
  set_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
}

proc read_parasitic_model {} {
  source $::platform_dir/setRC.tcl
}

proc make_platform_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
  run_hook tracks
}
