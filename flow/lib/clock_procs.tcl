# ============================================================================
# clock_procs.tcl : clock figures and memory clock hookup
# ============================================================================

# ----------------------------------------------------------------------------
# Clock pin figures
# ----------------------------------------------------------------------------

# Late arrivals are read at SS and early ones at FF, which are the corners
# that bound them. Slew is read at TT, where its limit applies. Offsets count
# from the given means, or from the pins' own.
proc clock_pin_figures {pins {means {}}} {
  set typical [sta::find_scene typ]
  set late {}
  set early {}
  set slew_worst 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-INF"} {
      continue
    }
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
    set vertex [lindex [$pin vertices] 0]
    set slew [$vertex slew_scenes_string rise [list $typical] max 0 3]
    set slew_worst [expr {max($slew_worst, $slew)}]
  }
  set late_mean  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set late_reference $late_mean
  set early_reference $early_mean
  if {[llength $means] == 2} {
    lassign $means late_reference early_reference
  }
  set late_off 0.0
  set early_off 0.0
  foreach a $late b $early {
    set late_off  [expr {max($late_off, abs($a - $late_reference))}]
    set early_off [expr {max($early_off, abs($b - $early_reference))}]
  }
  return [list sinks [llength $late] \
    latency_ss_mean_ps [format %.1f $late_mean] \
    latency_ss_range_ps [format %.1f [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]] \
    latency_ff_mean_ps [format %.1f $early_mean] \
    latency_ff_range_ps [format %.1f [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]] \
    off_mean_ss_ps [format %.1f $late_off] \
    off_mean_ff_ps [format %.1f $early_off] \
    slew_tt_max_ps [format %.1f $slew_worst]]
}

# Registers that a port reaches or that reach a port, scan aside
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|scan_in.*|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [get_full_name [[get_property $path endpoint] instance]]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [get_full_name [[get_property $path startpoint] instance]]
  }
  set pins {}
  foreach name [lsort -unique $registers] {
    set clock_pin [sta::find_pin $name/CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  return $pins
}


# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# A memory's clock pin goes onto the nearest register leaf of its own clock,
# so that it is clocked with the flops around it and not ahead of them
proc connect_to_nearest_leaf {iterm root} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net "NULL"
  set best_distance 1e12
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set leaf 0
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {!$leaf || $distance >= $best_distance} {
      continue
    }

    # A leaf behind a clock gate looks the same, so only leaves whose chain
    # of buffers climbs back to the memory's own net are taken
    set upstream [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 20 && $upstream ne $root} {incr depth} {
      set driver "NULL"
      foreach pin [$upstream getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [[$pin getInst] findITerm A]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set upstream [$driver getNet]
    }
    if {$upstream eq $root} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  utl::info FLW 21 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best_net getName], [format %.1f [um $best_distance]] um away"
}
