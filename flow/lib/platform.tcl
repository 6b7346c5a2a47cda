# ============================================================================
# platform.tcl : ASAP7 kit paths by corner and threshold voltage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# SS 0.63 V 100 C for setup and mapping, FF 0.77 V 25 C for hold
array set corner_tag {
  slow SS
  fast FF
  typ  TT
}

set vt_tag(LVT)  L
set vt_tag(RVT)  R
set vt_tag(SLVT) SL

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

proc cell_libs {corner vt_list} {
  global lib_dir corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc cell_lefs {vt_list} {
  global lef_dir vt_tag
  set files {}
  foreach vt $vt_list {
    lappend files $lef_dir/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
  }
  return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set memories {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}

# The memories have a typical view only, used at every corner with a derate
proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

proc macro_lef {name} {
  global lef_dir
  return $lef_dir/$name.lef
}
