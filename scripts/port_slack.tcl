# Worst port-path slack at both ends of the top's spine, on a routed database

read_db $::env(PORT_DB)
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORT_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/ras_top.func.sdc

proc worst {side scene ports} {
  set option [expr {[get_property [lindex [get_ports $ports] 0] direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option [get_ports $ports] -path_delay $side -scenes $scene -group_path_count 1]
  if {![llength $paths]} { error "no $side path $option $ports" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(PORT_REPORT) w]
puts $out "ports\tsetup_ss_ps\tsetup_path\thold_ff_ps\thold_path"
foreach {name ports} {
  "west inputs" {pt_valid pt_data[*]}
  "west output" {pt_ready}
  "east input" {px_ready}
  "east outputs" {px_valid px_last px_data[*]}
} {
  lassign [worst max slow $ports] setup setup_start setup_end
  lassign [worst min fast $ports] hold hold_start hold_end
  puts $out [format "%s\t%.1f\t%s -> %s\t%.1f\t%s -> %s" $name $setup $setup_start $setup_end \
    $hold $hold_start $hold_end]
}
close $out
puts [exec cat $::env(PORT_REPORT)]
