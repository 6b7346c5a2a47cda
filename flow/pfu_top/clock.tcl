# ============================================================================
# clock.tcl : pfu_top clock trees and timing repair
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/procs.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/lib/clock_procs.tcl

set_thread_count 4
suppress_message STA 1212
suppress_message STA 1140

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

read_db $build_dir/place.odb
load_corners {slow fast typ}
read_sdc_strict [sdc_file]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

set cells_before [llength [[block] getInsts]]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# With the partitions on the tree as sinks with insertion delay, the builder
# delayed the whole register tree by about 300 ps to match them. The
# partitions and the histogram memories therefore leave the root, and the
# tree is built for the top's own registers first.
set memory_pins {}
foreach memory [insts_of_master fakeregfile_128x64] {
  foreach pin_name {rclk wclk} {
    set iterm [$memory findITerm $pin_name]
    lappend memory_pins $iterm
    $iterm disconnect
  }
}
set partition_pins {}
foreach partition $partitions {
  foreach inst [insts_of_master $partition] {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr root_only -repair_clock_nets -dont_use_dummy_load

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict [sdc_file]

# The builder left a reg_clk leaf under the register pins with 290 ps of slew
# at TT, so every tree buffer whose loads see more than 45 ps is upsized
set typical [sta::find_scene typ]
set upsized 0
foreach inst [[block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set worst 0.0
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [list $typical] max 0 3]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 45.0 && [[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    incr upsized
  }
}
utl::info FLW 24 "$upsized clock buffers upsized for slew"

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Taps for partitions and clock gates
# ----------------------------------------------------------------------------

# The builder clocked the gated branches about 190 ps ahead of the register
# tree, a partition's flops come its insertion delay after its pin, and a
# memory on a crowded leaf was clocked 170 ps late. Each such pin is therefore
# fed from the tap of the register tree whose arrival, plus the latency behind
# the pin, meets the mean of the top's flops.
proc view_insertion {partition} {
  set text [exec cat $::env(BUILD_ROOT)/$partition/${partition}_slow.lib]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late]} {
    utl::error FLW 22 "no clock tree path in the slow view of $partition"
  }
  return $late
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "-INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

# Flops behind a clock gate, on the gated net or the nets that the builder
# named after it
proc gated_sinks {gate flop_pins} {
  set gated [string map {\\ {}} [[[$gate findITerm GCLK] getNet] getName]]
  set sinks {}
  foreach pin $flop_pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$net eq $gated || [string range $net end-[string length $gated] end] eq "_$gated"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# A buffer beside the tap drives the way to the pin, repeated every 60 um, so
# that the tap's own net gains one short input and the long wire keeps sharp
# edges. Taps are ranked by their arrival plus an estimate for that chain.
proc feed_from_tap {iterm target} {
  global taps
  set repeat 60.0
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach tap $taps {
    set arrival [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
    lassign [$tap getLocation] x y
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set estimate [expr {$arrival + 30.0 * (1 + int($distance / $repeat)) + 0.1 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $tap]
  }
  set best_tap [lindex [lsort -real -index 0 $ranked] 0 1]

  # Buffers go along the x leg first, then the y leg
  lassign [$best_tap getLocation] tap_x tap_y
  set leg_x [expr {$pin_x - $tap_x}]
  set leg_y [expr {$pin_y - $tap_y}]
  set length [expr {abs($leg_x) + abs($leg_y)}]
  set count [expr {1 + int([um $length] / $repeat)}]
  set net [[$best_tap findITerm Y] getNet]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set base [regsub -all {[^A-Za-z0-9_]+} tap_${name}_[[$iterm getMTerm] getName] _]
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($leg_x)} {
      set x [expr {$tap_x + ($leg_x < 0 ? -$along : $along)}]
      set y $tap_y
    } else {
      set x $pin_x
      set y [expr {$tap_y + ($leg_y < 0 ? -1 : 1) * ($along - abs($leg_x))}]
    }
    set buffer [odb::dbInst_create [block] $master clkbuf_${base}_$step]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] clknet_${base}_$step]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 23 "$name/[[$iterm getMTerm] getName] from [$best_tap getName] through $count buffers, aiming at [format %.1f $target] ps"
}

set register_pins {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  if {[string match *_clk_regs [get_full_name [get_nets -of_objects $pin]]]} {
    lappend register_pins $pin
  }
}
set top_mean [mean_arrival $register_pins]

set taps {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_[^.]*_clk(_regs)?$} $name] && ![string match *reg_clk* $name]} {
    lappend taps $inst
  }
}

set flop_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
foreach gate [insts_of_master ICG*] {
  set sinks [gated_sinks $gate $flop_pins]
  set behind [expr {[mean_arrival $sinks] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  feed_from_tap [$gate findITerm CLK] [expr {$top_mean - $behind}]
}

# A memory is clocked at the mean, so that its read and write paths share
# the period as they did with ideal clocks
foreach iterm $memory_pins {
  feed_from_tap $iterm $top_mean
}

foreach {iterm root} $partition_pins {
  $iterm connect $root
  set partition [[[$iterm getInst] getMaster] getName]
  feed_from_tap $iterm [expr {$top_mean - [view_insertion $partition]}]
}

# Buffers that fed only the moved clock gates are left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
report_stage tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin 6 -max_buffer_percent 20
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
append_summary cts [list cells_added [expr {[llength [[block] getInsts]] - $cells_before}]]
foreach {corner delay} {slow max fast min typ min slow min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
  append_summary cts [list ${delay}_slack_${corner}_ps [format %.1f [get_property $path slack]]]
}

foreach clock_name {clk reg_clk} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  set figures [clock_pin_figures $pins]
  foreach {name value} $figures {
    append_summary cts [list ${clock_name}_$name $value]
  }
  if {$clock_name eq "clk"} {
    set register_means [list [dict get $figures latency_ss_mean_ps] [dict get $figures latency_ff_mean_ps]]
  }
}

# Gated branches and partitions against the mean of the top's own flops. A
# partition's flops see its pin's arrival plus the insertion delay that its
# view states.
set flop_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set gate_off 0.0
foreach gate [insts_of_master ICG*] {
  set sinks [gated_sinks $gate $flop_pins]
  set off [expr {[mean_arrival $sinks] - [lindex $register_means 0]}]
  if {abs($off) > abs($gate_off)} {
    set gate_off $off
  }
}
append_summary cts [list gated_off_mean_ss_ps [format %.1f $gate_off]]
foreach partition $partitions {
  foreach inst [insts_of_master $partition] {
    set late [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + [view_insertion $partition]}]
    append_summary cts [list [$inst getName]_off_mean_ss_ps [format %.1f [expr {$late - [lindex $register_means 0]}]]]
  }
}
save_stage cts

set report $build_dir/reports/cts.clock.rpt
file delete $report
foreach corner {slow fast typ} {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
}
