# Timing view at one corner, and the abstract, of a routed level

read_db $::env(VIEW_DB)
source flow/scripts/libraries.tcl
read_spef $::env(VIEW_SPEF)

# The SDC comes without its driving cells, because write_timing_model would
# count the clock port's driver into every arc. It is read after the
# parasitics, so that the port budgets start from the register nearest the
# mean clock arrival of the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Clock arrival
# The mean arrival at the level's own registers, midway between early and
# late, is the reference of the port budgets and the figure the neighbors
# balance to.
set role [dict get {SS slow TT typical FF fast} $lib_corner]
set out_dir $::env(VIEW_OUT)
set level $::env(LEVEL)
set clock_file [open $::env(VIEW_WORK)/${level}_$role.clock w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts $clock_file [format "%s\t%s\tnone\t%.1f" $lib_corner $name [mean_clock_arrival $name]]
}
close $clock_file
report_clock_latency > $::env(VIEW_WORK)/${level}_$role.latency

# Views
# The derates come off, since whoever reads the view applies its own.
unset_timing_derate
write_timing_model -library_name ${level}_$role -cell_name $level $out_dir/${level}_$role.lib
if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
