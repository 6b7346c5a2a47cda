# ============================================================================
# setup.tcl : libraries, threads and settings for every session
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/$level/settings.tcl

set_thread_count 4
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [cell_lefs $place_vt] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
foreach partition $partitions {
  read_lef $::env(BUILD_ROOT)/$partition/$partition.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

foreach lib [cell_libs $corner $place_vt] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
foreach partition $partitions {
  read_liberty $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib
}
