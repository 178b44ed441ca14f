# Electrical margins and slice clock pins of one final database, for the
# ECO's run record: run once on the 1.0 database and once on the ECO'd one.

read_db $::env(COMPARE_DB)
source flow/scripts/corners.tcl
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(COMPARE_DB)].spef
}
read_sdc constraints/$::env(LEVEL).func.sdc

# Worst slew and load against their limits, as the share of the limit
# left, over every pin and both corners
puts [format "slew: worst %.1f%% of the limit left" [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
puts [format "capacitance: worst %.1f%% of the limit left" [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]]

# Nominal clock arrival at the four slice pins, as the trim measures it
if {$::env(LEVEL) eq "ras_top"} {
  unset_timing_derate
  set times {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend times [get_property [get_pins $slice/clk] arrival_max_rise]
  }
  puts [format "slice clock pins: %s, spread %.1f ps" [join [lmap time $times { format %.1f $time }] {, }] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
