# ============================================================================
# top_views.tcl : abstract and timing model of the routed top
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $build_dir/final.odb
foreach lib [cell_libs $corner SLVT] {
  read_liberty $lib
}
set ::writing_views 1
set ::clock_tree_built 1
read_sdc_strict [sdc_file]
read_spef $build_dir/final.spef

# The timing model would count the port driver into every arc, clock ports
# included
set_drive 0 [all_inputs]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The SoC's M7 bands are obstructions in the database, and a covering abstract
# would hand them back as blocked metal. M1 to M6 are covered in full and M7
# only between the bands, where the top's straps and wires run.
proc soc_bands {} {
  set m7 [[[block] getTech] findLayer M7]
  set bands {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $bands]
}

proc unit_m7_rects {} {
  set die [[block] getDieArea]
  set bottom [um 0]
  set top [um [expr {[$die yMax] - [$die yMin]}]]
  set rects {}
  set free_from [$die xMin]
  foreach band [soc_bands] {
    lassign $band band_from band_to
    if {$band_from > $free_from} {
      lappend rects [list [um [expr {$free_from - [$die xMin]}]] $bottom \
                          [um [expr {$band_from - [$die xMin]}]] $top]
    }
    set free_from [expr {max($free_from, $band_to)}]
  }
  if {$free_from < [$die xMax]} {
    lappend rects [list [um [expr {$free_from - [$die xMin]}]] $bottom \
                        [um [expr {[$die xMax] - [$die xMin]}]] $top]
  }
  return $rects
}

if {$corner eq "slow"} {
  set band_count [llength [soc_bands]]
  if {$band_count == 0} {
    utl::error FLW 60 "no SoC band on M7 in $build_dir/final.odb"
  }
  set m7_rects [unit_m7_rects]

  set covering $build_dir/$level.covering.lef
  write_abstract_lef -bloat_occupied_layers $covering

  # Replace the cover of M7 in the obstructions
  set input [open $covering]
  set lines [split [read -nonewline $input] "\n"]
  close $input
  set output [open $build_dir/$level.lef w]
  set section ""
  set replaced 0
  foreach line $lines {
    if {$section eq "m7"} {
      if {[regexp {^\s*RECT\s} $line]} {
        continue
      }
      set section obs
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    }
    puts $output $line
    if {$section eq "obs" && [regexp {^(\s*)LAYER M7 ;} $line -> indent]} {
      foreach rect $m7_rects {
        puts $output [format "%s RECT  %s %s %s %s ;" $indent {*}$rect]
      }
      set section m7
      incr replaced
    }
  }
  close $output
  file delete $covering

  if {$replaced != 1} {
    utl::error FLW 61 "the abstract of $level has $replaced M7 covers in its obstructions, not one"
  }
  utl::info FLW 62 "$level abstract: M7 covered in [llength $m7_rects] strips, $band_count SoC bands left open"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level \
  $build_dir/${level}_$corner.lib
