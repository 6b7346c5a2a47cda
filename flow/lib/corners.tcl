# ============================================================================
# corners.tcl : slow, fast and typical corners in one session
# ============================================================================

# Partitions' views are read per corner too, so that a block's fast view is
# only ever used at the fast corner.
proc load_corners {corners} {
  global place_vt macros partitions
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $corner $place_vt] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_lib $macro]
    }
    foreach partition $partitions {
      read_liberty -corner $corner $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib
    }
  }
}
