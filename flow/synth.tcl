# ============================================================================
# synth.tcl : yosys mapping of one level to ASAP7 cells
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set libs [cell_libs slow $synth_vt]
foreach lib $libs {
  read_liberty -lib $lib
}
# Every memory of the unit is known, since the RTL of all levels is parsed
foreach macro $memories {
  read_liberty -lib [macro_lib $macro]
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Hardened partitions stay black boxes at the top and come in later as views
set slang_args {}
foreach partition $partitions {
  lappend slang_args --blackboxed-module $partition
}
read_slang --threads 4 {*}$::env(RTL_FILES) --top $level {*}$slang_args
hierarchy -check -top $level

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders get a Sklansky prefix carry, because the default ripple carry left a
# 20-level MAJ chain in the lane's sum of squares
synth -top $level -flatten -noabc -run :fine
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top $level -noabc -run fine:
opt -purge

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------

# Name every flop after the register it holds, for equivalence later
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

set flop_lib [lindex [cell_libs slow [lindex $synth_vt 0]] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set abc_args {}
foreach lib $libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args -D $synth_delay_ps
setundef -zero
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set tie_vt $vt_tag([lindex $synth_vt 0])
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L
insbuf -buf BUFx2_ASAP7_75t_$tie_vt A Y
opt_clean -purge

set stat_args {}
foreach lib [concat $libs [lmap macro $macros {macro_lib $macro}]] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# OpenSTA reads no parameters on an instance, and the partitions' views have
# none, so they are dropped from the partition instances
if {[llength $partitions] > 0} {
  set file [open $build_dir/synth.v]
  set netlist [read $file]
  close $file
  foreach partition $partitions {
    set instance_pattern [format {\n(\s*%s) #\(\n(?:\s*\.\w+\([^)]*\),?\n)*\s*\) } $partition]
    regsub -all $instance_pattern $netlist "\n\\1 " netlist
  }
  set file [open $build_dir/synth.v w]
  puts -nonewline $file $netlist
  close $file
}
