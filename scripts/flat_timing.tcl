# ============================================================================
# flat_timing.tcl : flat timing of pfu_top through its partitions
# ============================================================================

proc give_up {message} {
  puts "FAIL read $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

# Output of a command as text. Errors are passed on, unlike in
# with_output_to_variable, which returns them as its result.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

foreach name {FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set sdc_dir  [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set runs     [expr {[info exists ::env(FLAT_RUNS)] ? $::env(FLAT_RUNS) : "build/signoff"}]
set out_dir  [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
set broken   [expr {[info exists ::env(FLAT_TIMING_BREAK)] && $::env(FLAT_TIMING_BREAK) ni {"" 0}}]

# Sign-off names its ASAP7 corners by the kit's tags
array set run_corner {
  slow SS
  fast FF
}
if {![info exists run_corner($corner)]} {
  give_up "unknown corner $corner"
}

sta::set_thread_count 4
suppress_msg 1212
file mkdir $out_dir
set report_file $out_dir/${mode}_$corner.rpt

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source $flow_dir/lib/platform.tcl

# Threshold voltages and memories of every level, from the flow's settings
set levels {pfu_lane pfu_center pfu_top}
set vt_list {}
set memory_list {}
foreach level $levels {
  set settings [interp create]
  if {[catch {$settings eval [list source $flow_dir/$level/settings.tcl]} message]} {
    give_up "flow settings of $level: $message"
  }
  lappend vt_list {*}[$settings eval {set place_vt}]
  lappend memory_list {*}[$settings eval {set macros}]
  interp delete $settings
}
# The routed levels also hold the SLVT cells of their late-path swaps
lappend vt_list SLVT
set vt_list [lsort -unique $vt_list]
set memory_list [lsort -unique $memory_list]

# The kit's clock gate puts the condition (ENA) + (!ENA * SE) on its falling
# CLK to GCLK arc. With scan_en held at 1 in shift the condition is constant,
# and the timer then drops the gate's other arc, so no rising edge reaches the
# gated registers and they go untimed. The sequential files are therefore read
# from a copy in the build folder without that condition.
proc mended {lib} {
  global out_dir mode corner
  if {![string match *SEQ* [file tail $lib]]} {
    return $lib
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  set folder $out_dir/liberty/${mode}_$corner
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

foreach lib [concat [cell_libs $corner $vt_list] [lmap memory $memory_list {macro_lib $memory}]] {
  if {[catch {read_liberty [mended $lib]} message]} {
    give_up "$lib: $message"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach level $levels {
  set folder $runs/$level-full
  set netlist($level) $folder/layout/final.v
  set spef($level) $folder/parasitics/$run_corner($corner).spef
  foreach file [list $netlist($level) $spef($level)] {
    if {![file readable $file]} {
      give_up "$file does not exist"
    }
  }
  if {[catch {read_verilog $netlist($level)} message]} {
    give_up "$netlist($level): $message"
  }
}

if {[catch {link_design pfu_top} message] || [catch {get_cells *}]} {
  give_up "pfu_top does not link: $message"
}

# The partitions must link as modules, and every leaf cell to a Liberty cell
set partition_of {
  u_lane0  pfu_lane
  u_lane1  pfu_lane
  u_lane2  pfu_lane
  u_lane3  pfu_lane
  u_center pfu_center
}
foreach {instance level} $partition_of {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level || [$cell is_leaf]} {
    give_up "$instance is not a module instance of $level"
  }
}
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  give_up "[llength $unlinked] cells without Liberty: [join [lrange $unlinked 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each file is read with its own divider, because sign-off writes a flat
# layout's names, whose slashes are no hierarchy, with the divider |
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    give_up "$file: $message"
  }
}

# A partition net that ends at a port is added to the parasitic network of
# the top's net outside that port, and joins it at the hierarchical pin. The
# top's file must be read first, because it makes a new network for each of
# its nets and would drop every partition half read before it.
read_parasitics $spef(pfu_top)

# Partition copies with port coupling grounded
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set folder $out_dir/spef/${mode}_$corner
file mkdir $folder
foreach level {pfu_lane pfu_center} {
  set copy $folder/$level.spef
  if {[catch {exec $python [file dirname [info script]]/flat_spef.py $spef($level) $copy} message]} {
    give_up "$spef($level): $message"
  }
  set partition_spef($level) $copy
}
foreach {instance level} $partition_of {
  read_parasitics $partition_spef($level) -path $instance
}

# A driver without parasitics counts only when it has a load, because spare
# outputs and unused memory bits drive nothing and are never routed
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    if {$found} {
      return 1
    }
  }
  return 0
}

set annotation_text [capture {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set unloaded 0
set section ""
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "partial" || [has_load $name]} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock trees are built, so the constraints propagate every clock
set ::clock_tree_built 1
set sdc $sdc_dir/pfu_top_$mode.sdc
if {![file readable $sdc]} {
  give_up "$sdc does not exist"
}
if {[catch {capture [list read_sdc $sdc]} sdc_text]} {
  give_up "$sdc: $sdc_text"
}
set unmatched [regexp -all -line {^Warning( \d+)?: .*(not found|matched nothing|no valid objects)} $sdc_text]
if {$unmatched} {
  puts $sdc_text
  give_up "$unmatched constraints in $sdc match nothing"
}

# The top's constraints derate only the top's memories. Timed flat, the
# partitions' memories get the same derate as in their own constraints,
# because they too have a typical view only.
foreach memory $memory_list {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late  -cell_delay 1.10 $cells
  }
}

if {$broken} {
  set period [sta::time_sta_ui 0.6e-9]
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup [sta::time_sta_ui 33e-12] [get_clocks clk]
  set_clock_uncertainty -hold  [sta::time_sta_ui 8e-12]  [get_clocks clk]
  puts "NOTE break: clk period set to 0.6 ns in this session"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_paths [capture {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}]
set hold_paths [capture {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}]
set setup_checks [capture {check_setup -verbose -unconstrained_endpoints -no_clock}]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Setup and hold are both judged at either corner
set failures 0
set summary [list $mode $corner]
foreach side {max min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set violations [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]]
  # The timer gives an infinite slack when it finds no path at all
  if {$wns > 1.0} {
    incr failures
    lappend summary none none 0
    continue
  }
  incr failures [expr {$wns < 0}]
  lappend summary [ps $wns] [ps $tns] $violations
}

# A register without a clock or a driver without parasitics is not timed as
# built, so either fails the session. Spare flops have their clock tied low
# by the flow and are only counted.
set unclocked 0
set spare_flops 0
set listing 0
foreach line [split $setup_checks "\n"] {
  if {[regexp {unclocked register/latch pin} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match spare_* [lindex [split $pin /] end-1]]} {
      incr spare_flops
    } else {
      incr unclocked
    }
  } else {
    set listing 0
  }
}
incr failures [expr {$unclocked > 0 || $unannotated > 0}]
lappend summary $unclocked $unannotated [expr {$failures ? "FAIL" : "PASS"}]

set report [open $report_file w]
puts $report "Flat timing of pfu_top, mode $mode, corner $corner"
foreach level $levels {
  puts $report "  $level: $netlist($level), $spef($level)"
}
puts $report ""
puts $report [format "setup WNS %s ps, TNS %s ps, %s endpoints failing" {*}[lrange $summary 2 4]]
puts $report [format "hold  WNS %s ps, TNS %s ps, %s endpoints failing" {*}[lrange $summary 5 7]]
puts $report [format "%s unclocked register pins (%s more on spare flops), %s unannotated drivers" \
  $unclocked $spare_flops $unannotated]
puts $report "\nWorst setup paths\n$setup_paths"
puts $report "\nWorst hold paths\n$hold_paths"
puts $report "\nParasitic annotation ($unloaded more drivers without a load)\n$annotation_text"
puts $report "\nSetup checks\n$setup_checks"
close $report

puts "SUMMARY [join $summary]"
puts "REPORT $report_file"
puts [expr {$failures ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit [expr {$failures ? 1 : 0}]
