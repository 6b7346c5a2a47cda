# ============================================================================
# clock_report.tcl : pfu_top clock structure by corner
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/$level/settings.tcl

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# One corner a session, as sign-off reads them
read_db $build_dir/final.odb
foreach lib [cell_libs $corner [concat $place_vt SLVT]] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
foreach partition $partitions {
  read_liberty $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib
}
set ::clock_tree_built 1
read_sdc_strict [sdc_file]
read_spef $build_dir/final.spef

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set arrival_property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
set report [open $build_dir/reports/clock_structure_$corner.rpt w]
puts $report [format "%-40s %s" corner $corner]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

proc view_insertion {partition corner} {
  set text [exec cat $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib]
  set type [expr {$corner eq "slow" ? "max_clock_tree_path" : "min_clock_tree_path"}]
  set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
    error "no $type in the $corner view of $partition"
  }
  return $value
}

set flop_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin $arrival_property]
    if {$arrival ne "-INF" && $arrival ne "INF"} {
      lappend flop_arrivals $arrival
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts $report [format "%-40s %.1f ps (%d flops, %.1f to %.1f)" "top flops, mean insertion" $mean \
  [llength $flop_arrivals] [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]

foreach partition $partitions {
  foreach inst [insts_of_master $partition] {
    set pin [get_pins [$inst getName]/clk]
    set at_pin [get_property $pin $arrival_property]
    set inside [view_insertion $partition $corner]
    puts $report [format "%-40s %.1f ps (%.1f to the pin, %.1f inside)" \
      "[$inst getName], insertion" [expr {$at_pin + $inside}] $at_pin $inside]
  }
}

# ----------------------------------------------------------------------------
# Delay stages
# ----------------------------------------------------------------------------

set stages 0
set area 0.0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_line_* $name] ||
      ([string match clkbuf_chain_* $name] && [[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L")} {
    incr stages
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
puts $report [format "%-40s %d, %.2f um2" "delay stages" $stages $area]

# ----------------------------------------------------------------------------
# Clock paths that part early
# ----------------------------------------------------------------------------

# The derate counts on both clock paths, and the reconvergence credit gives
# back only the part they share. For each of the worst paths the cost below
# is the derate on the launch and capture clock paths less that credit. A
# partition's own tree is inside its timing arcs and not counted here.
set paths_file $build_dir/reports/clock_structure_${corner}_paths.rpt
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $paths_file

puts $report ""
puts $report [format "%-34s %-34s %7s %7s %7s %7s %6s" startpoint endpoint slack launch capture credit ocv]
set stream [open $paths_file]
set state idle
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set state launch
    set launch 0.0
    set capture 0.0
    set credit 0.0
    set clock_lines 0
  } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
  } elseif {[regexp {data arrival time$} $line]} {
    set state capture
  } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+\S+/(CLK|clk) \(} $line -> step time]} {
    if {$state eq "launch"} {
      set launch $time
      set state data
    } elseif {$state eq "capture"} {
      set capture $time
    }
  } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> step time]} {
    set credit $step
  } elseif {[regexp {^(-?[0-9.]+)\s+slack} $line -> slack]} {
    if {$state ne "idle"} {
      set period [expr {$corner eq "slow" ? 1111.0 : 0.0}]
      set capture_latency [expr {$capture > $period / 2 ? $capture - $period : $capture}]
      set ocv [expr {0.05 / 1.05 * $launch + 0.05 / 0.95 * $capture_latency - abs($credit)}]
      if {$corner ne "slow"} {
        set ocv [expr {0.05 / 0.95 * $launch + 0.05 / 1.05 * $capture_latency - abs($credit)}]
      }
      puts $report [format "%-34s %-34s %7.1f %7.1f %7.1f %7.1f %6.1f" [string range $start end-33 end] \
        [string range $end end-33 end] $slack $launch $capture_latency $credit $ocv]
    }
    set state idle
  }
}
close $stream
close $report
utl::info FLW 37 [exec cat $build_dir/reports/clock_structure_$corner.rpt]
