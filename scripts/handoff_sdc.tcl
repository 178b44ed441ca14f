# Constraints of one mode as read on the routed level

read_db $::env(VIEW_DB)
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# The project's SDC finds the register nearest the mean clock arrival at both
# corners with the sign-off's helper. The copy written here names that
# register as the reference pin, so it stands without the helper.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)

# Clock arrival that the port budgets count from, with the SDC's drivers
set clock_file [open $::env(VIEW_CLOCKS) w]
foreach {corner lib_corner} {slow SS fast FF} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts $clock_file [format "%s\t%s\tBUFx4_ASAP7_75t_L\t%.1f" $lib_corner $name [mean_clock_arrival $name $corner]]
  }
}
close $clock_file
