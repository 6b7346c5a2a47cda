# ============================================================================
# scan_shift.tcl : scan chain trace and shift bench of a placed level
# ============================================================================

set failures 0

proc result {item ok figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
}

proc note {item figure} {
  puts [format "%-5s %-16s %s" NOTE $item $figure]
}

proc give_up {message} {
  puts [format "%-5s %-16s %s" FAIL read $message]
  puts "SCAN TRACE FAIL"
  exit 1
}

if {![info exists ::env(LEVEL)]} {
  give_up "LEVEL names no level"
}
set level      $::env(LEVEL)
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set scan_dir   [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/scan/$level"}]
set break_kind [expr {[info exists ::env(SCAN_SHIFT_BREAK)] ? $::env(SCAN_SHIFT_BREAK) : ""}]

set chain_count      8
set chain_length_max 1000
set clock_ports      {clk reg_clk}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set db_file $build_dir/place.odb
if {![file readable $db_file]} {
  give_up "$db_file cannot be read"
}
if {[catch {read_db $db_file} message]} {
  give_up "$db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$db_file holds no block"
}
file mkdir $scan_dir

proc port_bterm {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return "NULL"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [master_of $inst]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  give_up "no flops in $db_file"
}

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

# Only the database in memory is changed, never the file. "si" swaps the scan
# inputs of two neighbours on chain 0, "se" cuts the scan enable of one flop,
# which only the simulation can see.
proc chain_zero_pair {} {
  set net [[port_bterm "scan_in\[0\]"] getNet]
  set members {}
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $members] < 12} {
    give_up "chain 0 too short to break"
  }
  return [lrange $members 10 11]
}

switch -- $break_kind {
  "" - 0 {}
  1 - si {
    lassign [chain_zero_pair] first second
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    note break "SI of [$first getName] and [$second getName] swapped in memory"
  }
  se {
    lassign [chain_zero_pair] first
    [$first findITerm SE] disconnect
    note break "SE of [$first getName] left open in memory"
  }
  default {
    give_up "SCAN_SHIFT_BREAK=$break_kind is not a known break"
  }
}

# ----------------------------------------------------------------------------
# Trace helpers
# ----------------------------------------------------------------------------

# Buffers and inverters that repair or port buffering may have put on a
# scan path. Anything else between two scan flops breaks the chain.
proc path_cell_inverts {inst} {
  set name [master_of $inst]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^INV} $name]} {
    return 1
  }
  return -1
}

# Scan sinks reached from a net, each as {kind object inversions}
proc scan_sinks {net inversions {depth 0}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
      lappend sinks [list SI $inst $inversions]
      continue
    }
    set inverts [path_cell_inverts $inst]
    if {$inverts < 0 || $depth >= 16} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet] [expr {$inversions + $inverts}] [expr {$depth + 1}]]
      }
    }
  }
  return $sinks
}

# Clock port of a flop, back through buffers, inverters and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
  }
  return none
}

# First stage of a pfu_sync, which must never end a chain
proc is_sync_first_stage {inst} {
  return [regexp {sync[^.]*\.meta} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set on_chain [dict create]
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [port_bterm "scan_in\[$chain\]"]
  set out_port [port_bterm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    result chain_$chain 0 "no scan_in or scan_out port, or no net on it"
    continue
  }

  set net [$in_port getNet]
  set inversions 0
  set length 0
  set roots {}
  set last ""
  set problem ""
  while {1} {
    set sinks [scan_sinks $net $inversions]
    set flop_sinks [lsearch -all -inline -index 0 $sinks SI]
    set port_sinks [lsearch -all -inline -index 0 $sinks port]
    set found [expr {[llength $flop_sinks] + [llength $port_sinks]}]
    if {$found == 0} {
      set problem "ends after $length flops on no SI pin and no port"
      break
    }
    if {$found > 1} {
      set problem "branches into [llength $flop_sinks] SI pins and [llength $port_sinks] ports after $length flops"
      break
    }
    if {[llength $port_sinks] == 1} {
      lassign [lindex $port_sinks 0] kind port inversions
      if {$port ne $out_port} {
        set problem "reaches [$port getName] instead of scan_out\[$chain\] after $length flops"
      }
      break
    }
    lassign [lindex $flop_sinks 0] kind flop inversions
    if {[dict exists $on_chain [$flop getName]]} {
      set problem "meets [$flop getName] a second time after $length flops"
      break
    }
    dict set on_chain [$flop getName] $chain
    lappend roots [clock_root $flop]
    set last $flop
    incr length
    incr inversions
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "QN of [$flop getName] is open"
      break
    }
  }

  if {$problem ne ""} {
    result chain_$chain 0 $problem
    continue
  }
  set roots [lsort -unique $roots]
  set clock [lindex $roots 0]
  set parity [expr {$inversions % 2}]
  if {$length == 0 || [llength $roots] != 1 || $clock ni $clock_ports} {
    result chain_$chain 0 "$length flops on clocks {$roots}"
    continue
  }
  if {$length > $chain_length_max} {
    result chain_$chain 0 "$length flops, more than $chain_length_max"
    continue
  }
  if {[is_sync_first_stage $last]} {
    result chain_$chain 0 "ends on synchronizer stage [$last getName]"
    continue
  }
  result chain_$chain 1 [format "%4d flops  %-7s  parity %d  last %s" $length $clock $parity [string map {\\ ""} [$last getName]]]
  lappend traced [list $chain $length $clock $parity]
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Spares have every input tied low by the flow and are left off the chains
set spares {}
set missing {}
set sync_stages {}
foreach inst $flops {
  set name [$inst getName]
  if {[is_sync_first_stage $inst]} {
    lappend sync_stages $name
  }
  if {[dict exists $on_chain $name]} {
    continue
  }
  if {[string match spare_* $name]} {
    lappend spares $name
  } else {
    lappend missing $name
  }
}
set spares [lsort -dictionary $spares]
set missing [lsort -dictionary $missing]

set chained [dict size $on_chain]
result coverage [expr {[llength $missing] == 0}] \
  "[llength $flops] flops, $chained on chains, [llength $spares] spare, [llength $missing] on no chain[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]"
note sync_stages "[llength $sync_stages] first stages[expr {[llength $sync_stages] ? ": [join $sync_stages {, }]" : ""}]"

set spare_file [open $scan_dir/spare_flops.txt w]
puts $spare_file [join $spares "\n"]
close $spare_file
note spare_flops "[llength $spares] listed in $scan_dir/spare_flops.txt"

# ----------------------------------------------------------------------------
# Netlist and bench
# ----------------------------------------------------------------------------

# A broken copy is written to scratch, to keep it apart from the real netlist
set netlist [expr {$break_kind in {"" 0} ? "$build_dir/scan_shift.v" : "$scan_dir/scan_shift_broken.v"}]
if {[catch {write_verilog $netlist} message]} {
  result netlist 0 $message
} else {
  note netlist $netlist
}

# Bus ports by base name and width
set port_widths [dict create]
set port_inputs [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  set index 0
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {![dict exists $port_widths $name] || [dict get $port_widths $name] < $index + 1} {
    dict set port_widths $name [expr {$index + 1}]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    dict set port_inputs $name 1
  }
}

set bench [open $scan_dir/scan_shift_dut.svh w]
puts $bench "localparam int CHAIN_TOTAL = [llength $traced];"
puts $bench ""
puts $bench "initial begin"
set slot 0
foreach entry $traced {
  lassign $entry chain length clock parity
  puts $bench [format "  chain_port\[%d\] = %d;  chain_length\[%d\] = %4d;  chain_parity\[%d\] = %d;  chain_clock\[%d\] = %d;" \
    $slot $chain $slot $length $slot $parity $slot [lsearch $clock_ports $clock]]
  incr slot
}
puts $bench "end"
puts $bench ""
puts $bench "$level dut ("
set connections {}
foreach name [lsort [dict keys $port_inputs]] {
  set width [dict get $port_widths $name]
  switch -- $name {
    clk       { lappend connections "    .clk       (clock\[0\])" }
    reg_clk   { lappend connections "    .reg_clk   (clock\[1\])" }
    scan_en   { lappend connections "    .scan_en   (1'b1)" }
    test_mode { lappend connections "    .test_mode (1'b1)" }
    scan_in   { lappend connections "    .scan_in   (scan_in\[[expr {$width - 1}]:0\])" }
    default   { lappend connections "    .$name ('0)" }
  }
}
lappend connections "    .scan_out  (scan_out\[[expr {[dict get $port_widths scan_out] - 1}]:0\])"
puts $bench [join $connections ",\n"]
puts $bench ");"
close $bench

# Partitions at the top are hard macros, so they get empty stubs
set stub_file [open $scan_dir/scan_shift_stubs.v w]
foreach master [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {pfu_lane pfu_center} ? [[$inst getMaster] getName] : ""}}]] {
  if {$master eq ""} {
    continue
  }
  set widths [dict create]
  set directions [dict create]
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
      dict set widths $name [expr {$index + 1}]
    }
    dict set directions $name [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  }
  set ports {}
  foreach name [lsort [dict keys $widths]] {
    lappend ports [format "  %-6s \[%d:0\] %s" [dict get $directions $name] [expr {[dict get $widths $name] - 1}] $name]
  }
  puts $stub_file "module $master ("
  puts $stub_file [join $ports ",\n"]
  puts $stub_file ");"
  puts $stub_file "endmodule"
  puts $stub_file ""
}
close $stub_file

puts [expr {$failures ? "SCAN TRACE FAIL ($failures items)" : "SCAN TRACE PASS"}]
exit [expr {$failures ? 1 : 0}]
