# The ECO timer's setup slack on the paths of a 1.0 sign-off report
#
# usage: LEVEL=... SOURCE_DIR=... MACRO_LIBS=... SIGNOFF_SETUP=.../timing/func/SS/setup.rpt
#        openroad -no_init -exit eco/leakage_margins.tcl
# Prints one line a path: group, startpoint, endpoint, sign-off slack,
# our slack and the difference, all in ps.

read_db $::env(SOURCE_DIR)/9_final.odb
source flow/scripts/corners.tcl
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SOURCE_DIR)/9_final.spef
}
read_sdc constraints/$::env(LEVEL).func.sdc

# Startpoint, endpoint, group and slack of each path in the report
set report [open $::env(SIGNOFF_SETUP)]
set paths {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
  if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
  if {[regexp {^Path Group: (.+)$} $line -> group]} continue
  if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    lappend paths [list $group $start $end [expr {$slack * 1000.0}]]
  }
}
close $report
if {![llength $paths]} {
  puts "MARGINS FAIL no path read from $::env(SIGNOFF_SETUP)"
  exit 1
}

proc point {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { return $pins }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} { return $ports }
  return [get_cells $name]
}

foreach path $paths {
  lassign $path group start end signoff
  set found [find_timing_paths -path_delay max -from [point $start] -to [point $end] -group_path_count 1]
  if {![llength $found]} {
    puts "MARGINS FAIL no path from $start to $end"
    exit 1
  }
  set ours [get_property [lindex $found 0] slack]
  puts [format "%s\t%s\t%s\t%.1f\t%.1f\t%+.1f" $group $start $end $signoff $ours [expr {$ours - $signoff}]]
}
