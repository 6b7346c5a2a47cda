# ============================================================================
# utilization.tcl : standard-cell area over the free row area
# ============================================================================

# Rows are cut under macros and their halos, so the row area is what is left
# for standard cells. Taps, buffers, clock cells and spares count as cells.
proc measure_utilization {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] / $scale * [$box dy] / $scale}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] / $scale * [$master getHeight] / $scale}]
  }
  return [expr {100.0 * $cell_area / max($row_area, 1e-9)}]
}

# Standalone use on a saved database
if {[info exists ::env(UTILIZATION_DB)]} {
  read_db $::env(UTILIZATION_DB)
  puts [format "utilization_pct %.1f" [measure_utilization]]
}
