# ============================================================================
# spare_map.tcl : spare cells of a database and their use
# ============================================================================

# Usage: SPARE_DB=DATABASE SPARE_MAP=CSV openroad -no_init -exit scripts/spare_map.tcl
# The tie cells that hold spare inputs low are not listed. A spare is in use
# when its output drives a net, which the map names.

foreach variable {SPARE_DB SPARE_MAP} {
  if {![info exists ::env($variable)]} {
    puts "ERROR $variable is not set"
    exit 1
  }
}
if {[catch {read_db $::env(SPARE_DB)} message]} {
  puts "ERROR $::env(SPARE_DB): $message"
  exit 1
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set drives free
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set drives [[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $micron}]] [format %.3f [expr {double($y) / $micron}]] \
    [$inst getOrient] $drives]
}
if {[llength $rows] == 0} {
  puts "ERROR no spare cell in $::env(SPARE_DB)"
  exit 1
}

set file [open $::env(SPARE_MAP) w]
puts $file "spare,master,x_um,y_um,orientation,drives"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [join $row ,]
}
close $file

set used [llength [lsearch -all -inline -not -index 5 $rows free]]
puts "spare map: [llength $rows] spares, $used in use, written to $::env(SPARE_MAP)"
