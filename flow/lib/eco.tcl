# ============================================================================
# eco.tcl : functional patch on spare cells, and its routing
# ============================================================================

namespace eval eco {
  variable width     2048
  variable mask      [expr {(1 << $width) - 1}]
  variable functions
  variable value
  variable driver
  variable endpoint
  variable source_net
  variable signature
  variable patch
}

# Scan and clock pins are not compared: A0 has scan, the resynthesized
# netlist has none, and the clock trees differ by construction
proc eco::compared_pin {pin} {
  return [expr {$pin ni {CLK clk SE SI}}]
}

proc eco::compared_endpoint {key} {
  return [expr {![string match port:scan_out* $key]}]
}

proc eco::glob_quote {text} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $text]
}

proc eco::plain_name {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Each output pin with a Liberty function of its own inputs becomes a proc on
# bit vectors of all the random patterns at once. Any other output (a flop,
# clock gate or memory) is a source.
proc eco::cell_function {master pin} {
  variable functions
  set key $master/$pin
  if {[info exists functions($key)]} {
    return $functions($key)
  }
  set functions($key) ""
  set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$port eq ""} {
    return ""
  }
  set text [$port function]
  set inputs {}
  foreach lib_pin [get_lib_pins -quiet */$master/*] {
    if {[get_property $lib_pin direction] eq "input"} {
      lappend inputs [get_property $lib_pin name]
    }
  }
  if {$text eq ""} {
    return ""
  }
  set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
  foreach argument $arguments {
    if {$argument ni $inputs} {
      return ""
    }
  }
  set body [string map {! ~ * & + |} $text]
  set body [regsub -all {\m1\M} $body -1]
  set body [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1}]
  set name ::eco::f_[string map {/ _} $key]
  proc $name $arguments "expr {($body) & \$::eco::mask}"
  set functions($key) [list $name $arguments [string map {! ~ * & + |} $text]]
  return $functions($key)
}

# ----------------------------------------------------------------------------
# Netlist graphs
# ----------------------------------------------------------------------------

# driver(DESIGN,NET) is {comb MASTER/PIN INPUT_NETS}, {source KEY} or
# {const 0|1}. A source key is INSTANCE/PIN or port:NAME, and so is an
# endpoint key.
proc eco::add_instance {design inst_name master pins} {
  variable driver
  variable endpoint
  variable source_net
  set sequential 0
  foreach {pin net} $pins {
    if {$net eq "" || [pin_direction $master $pin] ne "output"} {
      continue
    }
    set function [cell_function $master $pin]
    if {$function eq ""} {
      set sequential 1
      set driver($design,$net) [list source $inst_name/$pin]
      set source_net($design,$inst_name/$pin) $net
    } else {
      set input_nets {}
      foreach argument [lindex $function 1] {
        lappend input_nets [expr {[dict exists $pins $argument] ? [dict get $pins $argument] : ""}]
      }
      set driver($design,$net) [list comb $master/$pin $input_nets]
    }
  }
  if {!$sequential} {
    return
  }
  set ::eco::cell_pins($design,$inst_name) $pins
  foreach {pin net} $pins {
    if {$net eq "" || ![compared_pin $pin]} {
      continue
    }
    if {[pin_direction $master $pin] eq "input"} {
      set endpoint($design,$inst_name/$pin) $net
    }
  }
}

proc eco::pin_direction {master pin} {
  variable directions
  if {![info exists directions($master/$pin)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set directions($master/$pin) [expr {$lib_pin eq "" ? "none" : [get_property $lib_pin direction]}]
  }
  return $directions($master/$pin)
}

# A0 from the database in memory
proc eco::read_database_netlist {design} {
  variable driver
  variable endpoint
  variable source_net
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists timed($master)]} {
      set timed($master) [expr {[get_lib_cells -quiet */$master] ne ""}]
    }
    if {!$timed($master)} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial]} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    add_instance $design [plain_name [$inst getName]] $master $pins
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set key port:[plain_name [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver($design,[$net getName]) [list source $key]
      set source_net($design,$key) [$net getName]
    } else {
      set endpoint($design,$key) [$net getName]
    }
  }
}

# A copy of a Verilog netlist in BLIF, read against the kit's cells
proc eco::write_blif_copy {netlist blif_file log_file} {
  global synth_vt memories
  set commands {}
  foreach lib [cell_libs slow $synth_vt] {
    lappend commands "read_liberty -lib $lib"
  }
  foreach memory $memories {
    lappend commands "read_liberty -lib [macro_lib $memory]"
  }
  lappend commands "read_verilog $netlist" "write_blif -cname $blif_file"
  exec $::env(YOSYS) -q -l $log_file -p [join $commands "; "]
}

# Registers of the new netlist that the old one lacks, each with the port
# that clocks it
proc eco::new_registers {design keys} {
  variable cell_pins
  variable driver
  set registers {}
  foreach key $keys {
    set inst [file dirname $key]
    if {[string match port:* $key] || [dict exists $registers $inst]} {
      continue
    }
    set clock_net [dict get $cell_pins($design,$inst) CLK]
    lassign $driver($design,$clock_net) kind source
    if {$kind ne "source" || ![string match port:* $source]} {
      error "ECO: new register $inst is not clocked straight from a port"
    }
    dict set registers $inst [string range $source 5 end]
  }
  return $registers
}

# B0 from a BLIF copy of its netlist, which names every cell (.cname)
proc eco::read_blif_netlist {design file_name} {
  variable driver
  variable endpoint
  variable source_net
  set inst_master ""
  set inst_pins {}
  foreach {kind words covers} [read_blif $file_name] {
    switch -- $kind {
      .inputs {
        foreach name $words {
          set driver($design,$name) [list source port:$name]
          set source_net($design,port:$name) $name
        }
      }
      .outputs {
        foreach name $words {
          set endpoint($design,port:$name) $name
        }
      }
      .subckt {
        set inst_master [lindex $words 0]
        set inst_pins [blif_pins [lrange $words 1 end]]
      }
      .cname {
        add_instance $design [lindex $words 0] $inst_master $inst_pins
      }
      .names {
        set driver($design,[lindex $words end]) [blif_cover $words $covers]
      }
    }
  }
}

# Statements of a BLIF file as {KEYWORD WORDS COVER_LINES} triples
proc eco::read_blif {file_name} {
  set file [open $file_name]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  set statements {}
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq "" || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[string index [lindex $words 0] 0] eq "."} {
      lappend statements [lindex $words 0] [lrange $words 1 end] {}
    } else {
      lset statements end [concat [lindex $statements end] [list $words]]
    }
  }
  return $statements
}

proc eco::blif_pins {assignments} {
  set pins {}
  foreach assignment $assignments {
    set split [string first = $assignment]
    lappend pins [string range $assignment 0 [expr {$split - 1}]] \
      [string range $assignment [expr {$split + 1}] end]
  }
  return $pins
}

# The BLIF writer uses covers only for constants and plain connections
proc eco::blif_cover {words covers} {
  if {[llength $words] == 1 && $covers eq ""} {
    return {const 0}
  }
  if {[llength $words] == 1 && $covers eq {1}} {
    return {const 1}
  }
  if {[llength $words] == 2 && $covers eq {{1 1}}} {
    return [list comb buffer [list [lindex $words 0]]]
  }
  if {[llength $words] == 2 && $covers eq {{0 1}}} {
    return [list comb inverter [list [lindex $words 0]]]
  }
  error "ECO: BLIF cover '$covers' of [lindex $words end] is not read"
}

proc eco::f_buffer {A} {
  return $A
}
proc eco::f_inverter {A} {
  return [expr {~$A & $::eco::mask}]
}

set eco::functions(buffer)   {::eco::f_buffer A A}
set eco::functions(inverter) {::eco::f_inverter A ~A}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every source takes the same patterns in both designs. The patterns come in
# segments of 128, and each segment gives every source the same share of
# ones (1/2, 1/4, 3/4, 1/32, 31/32, 1/128 or 127/128). Wide decodes, such as
# a compare of twenty bits with zero or an address match, are then hit too.
proc eco::source_value {key} {
  variable width
  variable value
  if {[info exists value(source,$key)]} {
    return $value(source,$key)
  }
  set result 0
  set biases {0 0 2 -2 5 -5 7 -7 0 2 -2 5 -5 7 -7 0}
  for {set segment 0} {$segment < $width / 128} {incr segment} {
    set bias [lindex $biases [expr {$segment % [llength $biases]}]]
    set bits [random_bits 128]
    for {set step 1} {$step < abs($bias)} {incr step} {
      set bits [expr {$bias > 0 ? $bits & [random_bits 128] : $bits | [random_bits 128]}]
    }
    set result [expr {$result | ($bits << (128 * $segment))}]
  }
  set value(source,$key) $result
  return $result
}

proc eco::random_bits {count} {
  set bits 0
  for {set word 0} {$word < $count / 32} {incr word} {
    set bits [expr {($bits << 32) | int(rand() * 4294967296.0)}]
  }
  return $bits
}

proc eco::net_value {design net} {
  variable value
  variable driver
  variable functions
  variable mask
  if {[info exists value($design,$net)]} {
    return $value($design,$net)
  }
  if {$net eq "" || ![info exists driver($design,$net)]} {
    set result 0
  } else {
    lassign $driver($design,$net) kind data inputs
    switch $kind {
      source { set result [source_value $data] }
      const  { set result [expr {$data ? $mask : 0}] }
      comb {
        set arguments {}
        foreach input $inputs {
          lappend arguments [net_value $design $input]
        }
        set result [[lindex $functions($data) 0] {*}$arguments]
      }
    }
  }
  set value($design,$net) $result
  return $result
}

proc eco::endpoint_keys {design} {
  variable endpoint
  set keys {}
  foreach name [array names endpoint $design,*] {
    lappend keys [string range $name [string length $design,] end]
  }
  return [lsort $keys]
}

# Endpoints whose function differs, and those of one design only. A0's
# spares and its scan-only endpoints are left out of the second list. Random
# patterns can miss a difference that needs a rare input, such as a read of
# one address while a new flag is set, so every endpoint that reads a
# register of the new design only counts as changed as well.
proc eco::compare_endpoints {old new} {
  variable endpoint
  variable source_net
  variable reads_new
  array unset reads_new
  set new_sources {}
  foreach name [array names source_net $new,*] {
    set key [string range $name [string length $new,] end]
    if {![info exists source_net($old,$key)]} {
      lappend new_sources $key
    }
  }
  set changed {}
  set added {}
  set lost {}
  foreach key [endpoint_keys $new] {
    if {![compared_endpoint $key]} {
      continue
    }
    if {![info exists endpoint($old,$key)]} {
      lappend added $key
    } elseif {[net_value $new $endpoint($new,$key)] != [net_value $old $endpoint($old,$key)]
              || [reads_source $new $endpoint($new,$key) $new_sources]} {
      lappend changed $key
    }
  }
  foreach key [endpoint_keys $old] {
    if {![info exists endpoint($new,$key)] && ![string match spare_* $key]} {
      lappend lost $key
    }
  }
  return [list $changed $added $lost]
}

proc eco::reads_source {design net sources} {
  variable driver
  variable reads_new
  if {[info exists reads_new($net)]} {
    return $reads_new($net)
  }
  set reads_new($net) 0
  if {$net ne "" && [info exists driver($design,$net)]} {
    lassign $driver($design,$net) kind data inputs
    if {$kind eq "source"} {
      set reads_new($net) [expr {$data in $sources}]
    } elseif {$kind eq "comb"} {
      foreach input $inputs {
        if {[reads_source $design $input $sources]} {
          set reads_new($net) 1
          break
        }
      }
    }
  }
  return $reads_new($net)
}

# Synthesis names a flop after the wire it drives, so a register that the
# new RTL brings out on a new wire takes that wire's name. Such registers are
# paired by their next-state functions, first with every unpaired flop output
# held at 0 and then at 1, and each pair must then agree on random patterns.
proc eco::match_registers {old new} {
  variable driver
  variable endpoint
  variable source_net
  variable value
  variable mask
  set lost {}
  set added {}
  foreach name [array names source_net $old,*/*] {
    set key [string range $name [string length $old,] end]
    if {![info exists source_net($new,$key)] && ![string match spare_* $key]} {
      lappend lost $key
    }
  }
  foreach name [array names source_net $new,*/*] {
    set key [string range $name [string length $new,] end]
    if {![info exists source_net($old,$key)]} {
      lappend added $key
    }
  }

  set pairs {}
  foreach level {0 1} {
    array unset value
    foreach key [concat $lost $added] {
      set value(source,$key) [expr {$level ? $mask : 0}]
    }
    set found {}
    foreach {design keys} [list $old $lost $new $added] {
      foreach key $keys {
        set inst [file dirname $key]
        set bits {}
        foreach name [lsort [array names endpoint [glob_quote $design,$inst]/*]] {
          lappend bits [net_value $design $endpoint($name)]
        }
        dict lappend found [list [file tail $key] $bits] [list $design $key]
      }
    }
    set level_pairs {}
    dict for {bits members} $found {
      if {[llength $members] == 2 && [lindex $members 0 0] ne [lindex $members 1 0]} {
        lappend level_pairs [list [lindex [lsearch -inline -index 0 $members $old] 1] \
          [lindex [lsearch -inline -index 0 $members $new] 1]]
      }
    }
    set pairs [expr {$level == 0 ? $level_pairs : [intersect_pairs $pairs $level_pairs]}]
  }
  array unset value

  # The new design takes the old names
  foreach pair $pairs {
    lassign $pair old_key new_key
    set old_inst [file dirname $old_key]
    set new_inst [file dirname $new_key]
    set net $source_net($new,$new_key)
    unset source_net($new,$new_key)
    set source_net($new,$old_key) $net
    set driver($new,$net) [list source $old_key]
    foreach name [array names endpoint [glob_quote $new,$new_inst]/*] {
      set pin [file tail $name]
      set endpoint($new,$old_inst/$pin) $endpoint($name)
      unset endpoint($name)
    }
  }
  return $pairs
}

proc eco::intersect_pairs {first second} {
  set kept {}
  foreach pair $first {
    if {$pair in $second} {
      lappend kept $pair
    }
  }
  return $kept
}

# Every net of the old design by the patterns it carries, so that a node of
# the new design can reuse a net that already computes it. Clock nets and
# constants are left out.
proc eco::index_signatures {design nets} {
  variable signature
  variable mask
  foreach net $nets {
    set bits [net_value $design $net]
    if {$bits == 0 || $bits == $mask} {
      continue
    }
    lappend signature($bits) $net
  }
}

# ----------------------------------------------------------------------------
# Patch cones
# ----------------------------------------------------------------------------

# Walks back from each changed endpoint of the new design and stops at its
# sources and at nodes that an old net computes, in either polarity. A node
# that reads a new register is never taken for an old net, since patterns
# that tell them apart can be rare. What
# lies between is the patch: patch(nodes) holds new-design nets, and
# patch(cuts) maps each stopping net to {old NET INVERTED}, {new KEY} for a
# source that the old design lacks, or {const 0|1}.
proc eco::cut_cones {old new keys {reuse 1}} {
  variable patch
  variable endpoint
  variable driver
  variable source_net
  array unset patch
  set patch(nodes) {}
  set patch(cuts) {}
  set patch(outputs) {}
  set patch(new_sources) {}
  set patch(reuse) $reuse
  foreach name [array names source_net $new,*] {
    set key [string range $name [string length $new,] end]
    if {![info exists source_net($old,$key)]} {
      lappend patch(new_sources) $key
    }
  }
  foreach key $keys {
    lappend patch(outputs) $key $endpoint($new,$key)
    cut_node $old $new $endpoint($new,$key)
  }
}

proc eco::cut_node {old new net} {
  variable patch
  variable driver
  variable source_net
  variable signature
  variable mask
  if {[dict exists $patch(cuts) $net] || $net in $patch(nodes)} {
    return
  }
  if {![info exists driver($new,$net)]} {
    dict set patch(cuts) $net {const 0}
    return
  }
  lassign $driver($new,$net) kind data inputs
  if {$kind eq "const"} {
    dict set patch(cuts) $net [list const $data]
    return
  }
  if {$kind eq "source"} {
    if {[info exists source_net($old,$data)]} {
      dict set patch(cuts) $net [list old $source_net($old,$data) 0]
    } else {
      dict set patch(cuts) $net [list new $data]
    }
    return
  }
  set bits [net_value $new $net]
  set inverse [expr {~$bits & $mask}]
  if {$inputs eq ""} {
    dict set patch(cuts) $net [list const [expr {$bits != 0}]]
  } elseif {!$patch(reuse) || [reads_source $new $net $patch(new_sources)]} {
    lappend patch(nodes) $net
    foreach input $inputs {
      cut_node $old $new $input
    }
  } elseif {[info exists signature($bits)]} {
    dict set patch(cuts) $net [list old $signature($bits) 0]
  } elseif {[info exists signature($inverse)]} {
    dict set patch(cuts) $net [list old $signature($inverse) 1]
  } else {
    lappend patch(nodes) $net
    foreach input $inputs {
      cut_node $old $new $input
    }
  }
}

# The patch as a Verilog module on its cut nets, for mapping
proc eco::write_patch_verilog {new file_name} {
  variable patch
  variable driver
  variable functions
  set operand {}
  set ports {}
  set body {}
  set index 0
  dict for {net cut} $patch(cuts) {
    switch [lindex $cut 0] {
      const { dict set operand $net "1'b[lindex $cut 1]" }
      default {
        set port cut_$index
        incr index
        lappend ports $port
        dict set operand $net [expr {[lindex $cut 0] eq "old" && [lindex $cut 2] ? "~$port" : $port}]
        dict set patch(ports) $port $cut
      }
    }
  }
  set index 0
  foreach net $patch(nodes) {
    dict set operand $net node_[incr index]
  }
  foreach net $patch(nodes) {
    lassign $driver($new,$net) kind function inputs
    lassign $functions($function) name arguments expression
    set substitution {}
    foreach argument $arguments input $inputs {
      lappend substitution $argument "([dict get $operand $input])"
    }
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} [string map {! ~ * & + |} $expression] {@\1@}]
    foreach {argument text} $substitution {
      set expression [string map [list @$argument@ $text] $expression]
    }
    lappend body "  assign [dict get $operand $net] = $expression;"
  }
  set index 0
  set outputs {}
  foreach {key net} $patch(outputs) {
    set port out_$index
    incr index
    lappend outputs $port
    dict set patch(ports) $port [list endpoint $key]
    lappend body "  assign $port = [dict get $operand $net];"
  }
  set file [open $file_name w]
  puts $file "module eco_patch ([join [concat $ports $outputs] {, }]);"
  foreach port $ports {
    puts $file "  input $port;"
  }
  foreach port $outputs {
    puts $file "  output $port;"
  }
  set index 0
  foreach net $patch(nodes) {
    puts $file "  wire node_[incr index];"
  }
  puts $file [join $body "\n"]
  puts $file "endmodule"
  close $file
}

# ABC maps the patch onto the spare mix: NAND2, NOR2, AOI21, OAI21 and
# inverters. The result comes back as {GATE INPUTS OUTPUT} rows.
proc eco::map_patch {verilog_file blif_file log_file} {
  set script [join [list \
    "read_verilog $verilog_file" \
    "synth -top eco_patch -flatten -noabc" \
    "abc -g NAND,NOR,AOI3,OAI3" \
    "opt_clean -purge" \
    "stat" \
    "write_blif -icells $blif_file"] "; "]
  exec $::env(YOSYS) -q -l $log_file -p $script
  set gates {}
  foreach {kind words covers} [read_blif $blif_file] {
    switch -- $kind {
      .subckt {
        set type [string trim [lindex $words 0] {$_}]
        set pins [blif_pins [lrange $words 1 end]]
        switch $type {
          NOT         { set inputs [list [dict get $pins A]] }
          NAND - NOR  { set inputs [list [dict get $pins A] [dict get $pins B]] }
          AOI3 - OAI3 { set inputs [list [dict get $pins A] [dict get $pins B] [dict get $pins C]] }
          default     { error "ECO: mapped patch holds a $type gate, which no spare provides" }
        }
        lappend gates [list $type $inputs [dict get $pins Y]]
      }
      .names {
        lassign [blif_cover $words $covers] cover data inputs
        if {$cover eq "const"} {
          lappend gates [list [expr {$data ? "ONE" : "ZERO"}] {} [lindex $words end]]
        } elseif {$data eq "inverter"} {
          lappend gates [list NOT $inputs [lindex $words end]]
        } else {
          lappend gates [list BUF $inputs [lindex $words end]]
        }
      }
    }
  }
  return $gates
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Cut, mapped and proved. Should the proof fail because a net that the
# patterns took for equal is not, the patch is cut again at registers and
# ports only, which needs more spares but no such guess.
proc eco::make_patch {old new keys folder} {
  foreach reuse {1 0} {
    cut_cones $old $new $keys $reuse
    choose_cuts
    write_patch_verilog $new $folder/patch.v
    set gates [map_patch $folder/patch.v $folder/patch.blif $folder/map.log]
    if {![catch {prove_patch $old $new $gates $folder/miter.v $folder/proof.log} message]} {
      return $gates
    }
    utl::warn FLW 45 $message
  }
  error "ECO: no patch was proved"
}

# The mapped patch, on the old design's cones of its cut nets, must equal the
# new design's cones at every changed endpoint for all inputs. Yosys proves
# it by SAT, and a failed proof stops the run. ECO_BREAK=gate turns the
# patch's first NAND into a NOR for the proof, which must then fail.
proc eco::prove_patch {old new gates verilog_file log_file} {
  variable patch
  variable endpoint
  variable miter
  array unset miter
  if {[info exists ::env(ECO_BREAK)] && $::env(ECO_BREAK) eq "gate"} {
    set index [lsearch -exact -index 0 $gates NAND]
    if {$index < 0} {
      error "ECO_BREAK: the patch has no NAND to break"
    }
    lset gates $index 0 NOR
    utl::warn FLW 44 "ECO_BREAK: [lindex $gates $index 2] is a NOR for the proof"
  }
  set miter(lines) {}
  set miter(inputs) {}
  set differences {}
  set index 0
  foreach {key net} $patch(outputs) {
    set reference [miter_net $new $net]
    set patched [miter_patch_net $old out_$index $gates]
    lappend differences "($reference ^ $patched)"
    incr index
  }
  set file [open $verilog_file w]
  puts $file "module eco_miter ([join [concat $miter(inputs) differ] {, }]);"
  foreach input $miter(inputs) {
    puts $file "  input $input;"
  }
  puts $file "  output differ;"
  puts $file [join $miter(lines) "\n"]
  puts $file "  assign differ = [join $differences { | }];"
  puts $file "endmodule"
  close $file
  set script "read_verilog $verilog_file; hierarchy -top eco_miter; proc; flatten; sat -verify -prove differ 0"
  if {[catch {exec $::env(YOSYS) -q -l $log_file -p $script}]} {
    error "ECO: the patch does not match the new netlist, see $log_file"
  }
}

proc eco::miter_name {prefix name} {
  variable miter
  if {![info exists miter(name,$prefix,$name)]} {
    set miter(name,$prefix,$name) ${prefix}_[incr miter(count)]
  }
  return $miter(name,$prefix,$name)
}

proc eco::miter_source {key} {
  variable miter
  set name [miter_name s $key]
  if {$name ni $miter(inputs)} {
    lappend miter(inputs) $name
  }
  return $name
}

# A net of either design as an expression on sources
proc eco::miter_net {design net} {
  variable miter
  variable driver
  variable functions
  if {[info exists miter(done,$design,$net)]} {
    return $miter(done,$design,$net)
  }
  if {$net eq "" || ![info exists driver($design,$net)]} {
    return "1'b0"
  }
  lassign $driver($design,$net) kind data inputs
  switch $kind {
    source { set result [miter_source $data] }
    const  { set result "1'b$data" }
    comb {
      lassign $functions($data) name arguments expression
      set operands {}
      foreach input $inputs {
        lappend operands [miter_net $design $input]
      }
      set result [miter_name $design $net]
      set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {@\1@}]
      foreach argument $arguments operand $operands {
        set expression [string map [list @$argument@ $operand] $expression]
      }
      lappend miter(lines) "  wire $result = $expression;"
    }
  }
  set miter(done,$design,$net) $result
  return $result
}

# A net of the mapped patch as an expression on sources
proc eco::miter_patch_net {old net gates} {
  variable miter
  variable patch
  if {[info exists miter(done,patch,$net)]} {
    return $miter(done,patch,$net)
  }
  if {[dict exists $patch(ports) $net]} {
    set cut [dict get $patch(ports) $net]
    switch [lindex $cut 0] {
      old { set result [miter_net $old [lindex $cut 1 0]] }
      new { set result [miter_source [lindex $cut 1]] }
    }
    if {[lindex $cut 0] ne "endpoint"} {
      set miter(done,patch,$net) $result
      return $result
    }
  }
  set gate [lsearch -inline -exact -index 2 $gates $net]
  if {$gate eq ""} {
    error "ECO: mapped patch net $net has no driver"
  }
  lassign $gate type inputs
  set operands {}
  foreach input $inputs {
    lappend operands [miter_patch_net $old $input $gates]
  }
  lassign $operands a b c
  switch $type {
    NOT  { set expression "~$a" }
    BUF  { set expression $a }
    NAND { set expression "~($a & $b)" }
    NOR  { set expression "~($a | $b)" }
    AOI3 { set expression "~(($a & $b) | $c)" }
    OAI3 { set expression "~(($a | $b) & $c)" }
    ZERO { set expression "1'b0" }
    ONE  { set expression "1'b1" }
  }
  set result [miter_name patch $net]
  lappend miter(lines) "  wire $result = $expression;"
  set miter(done,patch,$net) $result
  return $result
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc eco::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco::centroid {points} {
  if {[llength $points] == 0} {
    error "ECO: no point to take the centroid of"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Where a net is driven: its driving pin's cell, or its input port
proc eco::net_origin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "ECO: net [$net getName] has no driver"
}

# Spares whose output is still open, by master
proc eco::free_spares {} {
  variable free
  array unset free
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      lappend free([[$inst getMaster] getName]) $inst
    }
  }
}

proc eco::take_spare {masters point} {
  variable free
  set best ""
  set best_distance 0
  foreach master $masters {
    if {![info exists free($master)]} {
      continue
    }
    foreach inst $free($master) {
      set distance [distance [center $inst] $point]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of $masters left"
  }
  set master [[$best getMaster] getName]
  set index [lsearch -exact $free($master) $best]
  set free($master) [lreplace $free($master) $index $index]
  return $best
}

# Connects a spare's input, which frees it from its tie
proc eco::connect_pin {iterm net} {
  variable touched
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch $held
}

proc eco::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Endpoints on the database
# ----------------------------------------------------------------------------

# An endpoint key is INSTANCE/PIN or port:NAME. Registers that only the new
# netlist has live on the spare flops given to them.
proc eco::endpoint_object {key} {
  variable flop_spare
  if {[string match port:* $key]} {
    set bterm [port_bterm [string range $key 5 end]]
    if {$bterm eq "NULL"} {
      error "ECO: no port for $key"
    }
    return $bterm
  }
  set inst_name [file dirname $key]
  set pin [file tail $key]
  if {[info exists flop_spare($inst_name)]} {
    set inst $flop_spare($inst_name)
  } else {
    set inst [find_inst $inst_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco::find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO: no instance $name"
}

proc eco::object_point {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center [$object getInst]]
}

proc eco::find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "ECO: no net $name"
}

# ----------------------------------------------------------------------------
# Patch on the database
# ----------------------------------------------------------------------------

# Signal nets that a patch may read: no supply, clock or scan-enable net
proc eco::signal_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}

# Of several old nets with one function, the patch reads the one driven
# nearest to the patch's endpoints, an internal net before a port's
proc eco::choose_cuts {} {
  variable patch
  set points {}
  foreach {key net} $patch(outputs) {
    if {![catch {endpoint_object $key} object]} {
      lappend points [object_point $object]
    }
  }
  set middle [centroid $points]
  dict for {net cut} $patch(cuts) {
    if {[lindex $cut 0] ne "old"} {
      continue
    }
    set best ""
    set best_cost 0
    foreach name [lindex $cut 1] {
      set candidate [find_net $name]
      set cost [distance [net_origin $candidate] $middle]
      if {[llength [$candidate getBTerms]] > 0} {
        incr cost 1000000000
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    dict set patch(cuts) $net [list old [list $best] [lindex $cut 2]]
  }
}

proc eco::spare_masters {type} {
  set patterns {NAND NAND2* NOR NOR2* AOI3 AOI21* OAI3 OAI21* NOT INV* FLOP SDFH*}
  set masters {}
  foreach master $::spare_mix {
    if {[string match [dict get $patterns $type] $master]} {
      lappend masters $master
    }
  }
  if {$masters eq ""} {
    error "ECO: the spare mix has no cell for $type"
  }
  return $masters
}

# Each gate of the mapped patch goes to the nearest free spare of its kind,
# aimed between the gate's inputs and the endpoints that it feeds. Gates
# are taken from the inputs on, so that each sees its inputs placed.
proc eco::implement_patch {gates} {
  variable patch
  variable new_source_net
  variable used
  set used {}
  set net_of {}
  set point_of {}
  dict for {port cut} $patch(ports) {
    switch [lindex $cut 0] {
      old {
        set net [find_net [lindex $cut 1 0]]
        dict set net_of $port $net
        dict set point_of $port [net_origin $net]
      }
      new {
        set net $new_source_net([lindex $cut 1])
        dict set net_of $port $net
        dict set point_of $port [net_origin $net]
      }
    }
  }

  # Endpoints that each gate feeds
  set driver_of {}
  foreach gate $gates {
    dict set driver_of [lindex $gate 2] $gate
  }
  set reach {}
  dict for {port cut} $patch(ports) {
    if {[lindex $cut 0] eq "endpoint"} {
      mark_reach $port $port $driver_of reach
    }
  }

  set order {}
  foreach gate $gates {
    order_gate [lindex $gate 2] $driver_of order
  }
  set index 0
  foreach output $order {
    lassign [dict get $driver_of $output] type inputs
    if {$type in {ZERO ONE}} {
      if {[dict exists $reach $output]} {
        error "ECO: the patch needs a constant, which the spares do not give"
      }
      continue
    }
    if {$type eq "BUF"} {
      dict set net_of $output [dict get $net_of [lindex $inputs 0]]
      dict set point_of $output [dict get $point_of [lindex $inputs 0]]
      continue
    }
    if {![dict exists $reach $output]} {
      continue
    }
    set points {}
    foreach input $inputs {
      lappend points [dict get $point_of $input]
    }
    set sinks {}
    foreach port [dict get $reach $output] {
      lappend sinks [object_point [endpoint_object [lindex [dict get $patch(ports) $port] 1]]]
    }
    lappend points [centroid $sinks]
    set spare [take_spare [spare_masters $type] [centroid $points]]
    set pins [dict get {NOT {A} NAND {A B} NOR {A B} AOI3 {A1 A2 B} OAI3 {A1 A2 B}} $type]
    foreach pin $pins input $inputs {
      connect_pin [$spare findITerm $pin] [dict get $net_of $input]
    }
    set net [new_net eco_net_[incr index]]
    connect_pin [$spare findITerm Y] $net
    dict set net_of $output $net
    dict set point_of $output [center $spare]
    lappend used [list [$spare getName] [[$spare getMaster] getName] [$net getName]]
  }

  # Endpoints
  dict for {port cut} $patch(ports) {
    if {[lindex $cut 0] ne "endpoint"} {
      continue
    }
    set object [endpoint_object [lindex $cut 1]]
    if {[string match *dbBTerm $object]} {
      error "ECO: port endpoint [lindex $cut 1] is not handled"
    }
    connect_pin $object [dict get $net_of $port]
  }
  return $used
}

proc eco::mark_reach {net port driver_of reach_name} {
  upvar $reach_name reach
  if {![dict exists $driver_of $net]} {
    return
  }
  if {[dict exists $reach $net] && $port in [dict get $reach $net]} {
    return
  }
  dict lappend reach $net $port
  foreach input [lindex [dict get $driver_of $net] 1] {
    mark_reach $input $port $driver_of reach
  }
}

proc eco::order_gate {net driver_of order_name} {
  upvar $order_name order
  if {![dict exists $driver_of $net] || $net in $order} {
    return
  }
  foreach input [lindex [dict get $driver_of $net] 1] {
    order_gate $input $driver_of order
  }
  lappend order $net
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Cells on a clock path that pass the edge on: buffers and inverters, with
# the number of inversions
proc eco::clock_stage {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern inverts} {BUF* 0 HB* 0 CKBUF* 0 INV* 1 CKINV* 1} {
    if {[string match $pattern $master]} {
      return $inverts
    }
  }
  return -1
}

# Clock leaves of a port: nets on flop clock pins reached from the port
# through buffers and an even number of inverters, never a clock gate
proc eco::clock_leaves {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set leaf $net
    set inversions 0
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set root [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [clock_stage $driver] < 0} {
        break
      }
      incr inversions [clock_stage $driver]
      set net [[$driver findITerm A] getNet]
    }
    if {$root eq $port && $inversions % 2 == 0} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  return [dict values $leaves]
}

proc eco::nearest_leaf {leaves point} {
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set distance [distance [center [$iterm getInst]] $point]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Scan chains from their scan_in ports, through buffers and inverters
proc eco::scan_chains {} {
  set chains {}
  for {set index 0} {1} {incr index} {
    set bterm [port_bterm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      break
    }
    set members {}
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength $members] < 100000} {
      set next [scan_successor $net 0]
      if {$next eq ""} {
        break
      }
      lappend members $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $members
  }
  return $chains
}

proc eco::scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [clock_stage $inst] >= 0} {
      set next [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# A register that only the new netlist has takes the spare flop nearest to
# the logic it joins, the nearest leaf of its clock and a place in the chain
# of its clock whose member lies nearest, ahead of that member's successor.
# Its place is counted from scan_in, from 1.
proc eco::add_flop {register clock_port point} {
  variable flop_spare
  variable new_source_net
  variable flops
  set spare [take_spare [spare_masters FLOP] $point]
  set flop_spare($register) $spare
  set spot [center $spare]

  set net [new_net "eco_[string map {[ _ ] _ . _} $register]"]
  connect_pin [$spare findITerm QN] $net
  set new_source_net($register/QN) $net

  set leaf [nearest_leaf [clock_leaves_cache $clock_port] $spot]
  if {$leaf eq ""} {
    error "ECO: no leaf of clock $clock_port"
  }
  connect_pin [$spare findITerm CLK] $leaf

  set leaf_flops {}
  foreach iterm [$leaf getITerms] {
    lappend leaf_flops [$iterm getInst]
  }
  set best ""
  set chain_index 0
  foreach members [scan_chains] {
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set member [lindex $members $position]
      set member_leaf [[$member findITerm CLK] getNet]
      if {[lsearch -exact [clock_leaves_cache $clock_port] $member_leaf] < 0} {
        continue
      }
      set distance [distance [center $member] $spot]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain_index $position $members]
      }
    }
    incr chain_index
  }
  if {$best eq ""} {
    error "ECO: no scan chain of clock $clock_port"
  }
  lassign $best distance chain position members
  set member [lindex $members $position]
  set successor [lindex $members [expr {$position + 1}]]
  set scan_net [[$successor findITerm SI] getNet]
  connect_pin [$spare findITerm SI] $scan_net
  connect_pin [$successor findITerm SI] $net
  connect_pin [$spare findITerm SE] [[$member findITerm SE] getNet]
  connect_pin [$spare findITerm D] "NULL"

  lappend flops [list register $register spare [$spare getName] clock_leaf [$leaf getName] \
    chain $chain place [expr {$position + 2}] length_a0 [llength $members] \
    length_b0 [expr {[llength $members] + 1}] after [$member getName] before [$successor getName]]
  return $spare
}

proc eco::clock_leaves_cache {port} {
  variable leaves_of
  if {![info exists leaves_of($port)]} {
    set leaves_of($port) [clock_leaves $port]
  }
  return $leaves_of($port)
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets lose their wiring and are routed anew, and every other
# net keeps its wiring. While the global router runs, the kept wiring is
# copied as special wiring, which it counts as blockage and does not route
# again, and the wire itself is set aside. The wires go back before detailed
# routing, so that the detailed router reads them as routing it started from
# and judges every rule against them. Held as special wiring through
# detailed routing, they left corner-spacing and end-of-line errors next to
# new wires that the router did not judge (lane-b0-signoff-1). Kept nets have
# no guides, so the router routes around them. Any kept net whose wiring it
# changes all the same counts as rerouted.
#
# Nets named in held_names stay special through detailed routing as well and
# get their wires back only after it. They must be exactly the nets that the
# level's own detailed route held so, because the router never judged their
# wires in A0 and would now meet faults that are A0's.
proc eco::route_changed {changed drc_report {held_names {}} {margin_um 0.1}} {
  set block [ord::get_db_block]
  set kept_special {}
  foreach name $held_names {
    if {![dict exists $changed $name]} {
      dict set kept_special $name 1
    }
  }
  set rerouted {}
  foreach net [dict values $changed] {
    if {[$net isSpecial]} {
      error "ECO: supply net [$net getName] was changed"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    lappend rerouted $net
  }

  # Nets that cross a spare in use, on M1 or M2, are routed again too, since
  # held over its pins they left shorts at its new connections. Releasing
  # the nets around every changed pin was tried and left more errors, at the
  # edges of the released area.
  set keep_out {}
  set margin [dbu $margin_um]
  set cells {}
  foreach inst [used_cells] {
    dict set cells [$inst getName] $inst
  }
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }

  set held {}
  set released 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    set shapes [wire_shapes $wire]
    set crossing 0
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$layer in {M1 M2} && [overlaps $keep_out $x1 $y1 $x2 $y2]} {
        set crossing 1
        break
      }
    }
    if {$crossing} {
      odb::dbWire_destroy $wire
      $net clearGuides
      dict set changed [$net getName] $net
      lappend rerouted $net
      incr released
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special {*}[lindex $shape 5]
    }
    lappend held [list $net $wire $special [lsort $shapes]]
    $wire detach
    $net clearGuides
    $net setSpecial
  }
  set ::eco::released $released
  utl::info FLW 41 "[llength $rerouted] nets routed ($released of them crossing spares in use), [llength $held] nets held"

  # A0's access points are cleared for the router to find them again. Kept,
  # they stopped it on the pins of held nets (DRT-0300), and A0 has none on
  # the open outputs of its spares.
  set patterns 0
  foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < $patterns} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }

  global_route -verbose

  # Kept wiring back on its nets
  set altered 0
  set rules {}
  set still_held {}
  foreach entry $held {
    set net [lindex $entry 0]
    if {[dict exists $kept_special [$net getName]]} {
      lappend still_held $entry
      continue
    }
    incr altered [restore_wire $entry]
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [[$net getNonDefaultRule] getName] [$net getNonDefaultRule]
    }
  }
  if {$altered > 0} {
    error "ECO: $altered held nets did not get their wiring back"
  }
  utl::info FLW 55 "[llength $still_held] nets held as special wiring through detailed routing"

  # The clock rules of kept nets take the LEF's spacing on M1 and M2 while
  # the router runs. It judged the kept vias on cell pins, which A0 placed at
  # the LEF's spacing from the rails, by the rules' double spacing, and could
  # neither clear nor move them (8 markers from the 3rd iteration on, run
  # lane-b0-eco-3). The double spacing stays on the layers the trunks use.
  set spacings {}
  foreach rule [dict values $rules] {
    foreach layer_name {M1 M2} {
      set layer_rule [$rule getLayerRule [[[ord::get_db] getTech] findLayer $layer_name]]
      if {$layer_rule ne "NULL"} {
        lappend spacings [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [[$layer_rule getLayer] getSpacing]
      }
    }
  }

  detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
  set violations [detailed_route_num_drvs]

  foreach entry $spacings {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
  }

  foreach entry $still_held {
    incr altered [restore_wire $entry]
  }
  if {$altered > 0} {
    error "ECO: $altered held nets did not get their wiring back"
  }

  set moved 0
  foreach entry $held {
    lassign $entry net wire special shapes
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsort [wire_shapes $wire]] ne $shapes} {
      lappend rerouted $net
      incr moved
    }
  }
  set ::eco::rerouted [llength $rerouted]
  utl::info FLW 44 "$moved held nets moved by the router"

  set open 0
  foreach net $rerouted {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    error "ECO: $open rerouted nets left without wiring"
  }
  return $violations
}

# Gives a held net its own wire back, and 1 if that failed
proc eco::restore_wire {entry} {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  odb::dbWire_attach $wire $net
  $net clearGuides
  return [expr {[$net getWire] ne $wire}]
}

# Shapes of a wire, each as its layer and box and the arguments that copy it
# as special wiring. The copies carry a shape type, because special wires
# without one are lengthened by half their width at each end.
proc eco::wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
        set copy [list $via {*}[$shape getViaXY] COREWIRE]
      } else {
        set layer [[$shape getTechLayer] getName]
        set direction [expr {[$shape xMax] - [$shape xMin] >= [$shape yMax] - [$shape yMin] ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        set copy [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE $direction]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $copy]
    }
  }
  return $shapes
}

set eco::released 0
set eco::rerouted 0

# Spares that the patch or a new register took
proc eco::used_cells {} {
  variable used
  variable flop_spare
  set cells {}
  foreach row $used {
    lappend cells [[ord::get_db_block] findInst [lindex $row 0]]
  }
  foreach register [array names flop_spare] {
    lappend cells $flop_spare($register)
  }
  return $cells
}

proc eco::overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst setup slack at SS and hold slack at FF at each changed endpoint
proc eco::endpoint_slacks {keys} {
  set rows {}
  foreach key $keys {
    if {[catch {endpoint_object $key} object]} {
      continue
    }
    set name [expr {[string match *dbBTerm $object] ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
    set pin [sta::find_pin $name]
    set row [list $key $name]
    foreach {scene delay} {slow max fast min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] 0]
      lappend row [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    lappend rows $row
  }
  return $rows
}

# Middle of the old nets that the patch reads
proc eco::patch_center {} {
  variable patch
  set points {}
  dict for {net cut} $patch(cuts) {
    if {[lindex $cut 0] eq "old"} {
      lappend points [net_origin [find_net [lindex $cut 1 0]]]
    }
  }
  return [centroid $points]
}

# Changed endpoints must all match the level's expected patterns, so that a
# difference that the RTL change does not explain stops the run. Brackets in
# a pattern are taken as they stand, and only * matches anything.
proc eco::expect_changes {keys patterns} {
  set unexpected {}
  foreach key $keys {
    set matched 0
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\] ? \\?} $pattern] $key]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend unexpected $key
    }
  }
  if {[llength $unexpected] > 0} {
    error "ECO: unexpected changes at [join $unexpected {, }]"
  }
}

proc eco::same_file {first second} {
  set texts {}
  foreach name [list $first $second] {
    set file [open $name]
    lappend texts [read $file]
    close $file
  }
  return [expr {[lindex $texts 0] eq [lindex $texts 1]}]
}

proc eco::write_rows {file_name header rows} {
  set file [open $file_name w]
  puts $file [join $header ,]
  foreach row $rows {
    puts $file [join $row ,]
  }
  close $file
}

# Before and after, endpoint by endpoint. An endpoint that A0 lacks has no
# slack before.
proc eco::join_slacks {before after} {
  set rows {}
  foreach row $after {
    set old [lsearch -inline -exact -index 0 $before [lindex $row 0]]
    set old_slacks [expr {$old eq "" ? {none none} : [lrange $old 2 3]}]
    lappend rows [concat [lrange $row 0 1] $old_slacks [lrange $row 2 3]]
  }
  return $rows
}

# Threshold voltages of the cells in the database, for the Liberty to load.
# A0's late paths may hold SLVT cells.
proc eco::used_vt {vt_list} {
  global vt_tag
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach vt {LVT RVT SLVT} {
      if {$vt ni $vt_list && [string match *_ASAP7_75t_$vt_tag($vt) $master]} {
        lappend vt_list $vt
      }
    }
  }
  return $vt_list
}

# Database and DEF, netlist without physical-only cells, and parasitics
proc eco::write_handoff {build_dir} {
  global platform_dir
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build_dir/final.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
}
