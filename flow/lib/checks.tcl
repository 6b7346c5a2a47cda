# ============================================================================
# checks.tcl : constraint, macro and supply checks on a placed level
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $::env(STAGE_DB)

set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "FLW-CHECK PASS $name $detail"
  } else {
    puts "FLW-CHECK FAIL $name $detail"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# read_sdc_strict stops the run on any object that matches nothing
read_sdc_strict [sdc_file]
verdict sdc_matches 1 [sdc_file]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set log [utl::teeStringEnd]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $log -> unconstrained
verdict constrained_endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [[block] getDieArea]
set site [site_width]
set row [row_height]
set core [[block] getCoreArea]
set legal_orientations {R0 MY MX R180}
set boxes {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  verdict macro_inside_die $inside $name

  set orientation [$inst getOrient]
  verdict macro_orientation [expr {[lsearch -exact $legal_orientations $orientation] >= 0}] \
    "$name $orientation"

  set dx [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $site}]
  set dy [expr {[um [expr {[$box yMin] - [$core yMin]}]] / $row}]
  set on_grid [expr {abs($dx - round($dx)) < 1e-3 && abs($dy - round($dy)) < 1e-3}]
  verdict macro_on_grid $on_grid [format "%s (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]]]

  foreach other $boxes {
    lassign $other other_name other_box
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                       [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    if {$overlap} {
      verdict macro_overlap 0 "$name $other_name"
    }
  }
  lappend boxes [list $name $box]
}
verdict macro_count [expr {[llength $boxes] > 0}] "[llength $boxes] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supply_pins_connected [expr {$floating == 0}] "$floating unconnected"

# Cells are not yet on rows after global placement, so only the grid and
# fixed instances are traced there
set grid_args {}
if {[string match *gpl.odb $::env(STAGE_DB)]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  set grid_clean [expr {![catch {check_power_grid -net $net {*}$grid_args} message]}]
  verdict power_grid_$net $grid_clean [expr {$grid_clean ? "connected" : $message}]
}

if {$failures > 0} {
  utl::error FLW 10 "$failures checks failed on $::env(STAGE_DB)"
}
