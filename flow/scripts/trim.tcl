# Vt trim of a routed level at its extracted parasitics
# A Vt swap keeps a cell's footprint and pins, so the wires stay as routed.

read_db $::env(BUILD_DIR)/8_2_eco.odb
source flow/scripts/corners.tcl
set ::clock_tree_built 1

# The ECO's own extraction, since an extraction here would drop the
# router's patches from the database written below. A Vt swap keeps the
# wires, so those parasitics hold.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/8_2_eco.spef
}
read_sdc constraints/$::env(LEVEL).func.sdc

proc swap_vt {inst vt} {
  set cell [get_property $inst ref_name]
  replace_cell $inst [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$vt]
}

# Slew
# Drivers of nets that break a slew limit go to SLVT, a round at a time.
# The misses are at the fast corner, on the scan enable's long nets.
for {set round 0} {$round < 5} {incr round} {
  report_check_types -max_slew -violators > $::env(BUILD_DIR)/8_3_trim_slew.rpt
  set report [open $::env(BUILD_DIR)/8_3_trim_slew.rpt]
  set drivers {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set net [get_nets -of_objects [get_pins $name]]
      dict set drivers [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]] 1
    }
  }
  close $report
  if {![dict size $drivers]} break
  foreach name [dict keys $drivers] {
    swap_vt [get_cells $name] SL
  }
  puts "slew round $round: [dict size $drivers] drivers to SLVT"
}
report_check_types -max_slew -violators > $::env(BUILD_DIR)/8_3_trim_slew.rpt
puts "slew violators left: [regexp -all -line {\(VIOLATED\)$} [read [set report [open $::env(BUILD_DIR)/8_3_trim_slew.rpt]]]]"
close $report

# Setup by Vt
# At FF a hold buffer delays by a third of what it costs at SS, so a path
# that hold repair padded can miss setup at SS once routed (the rst_n input
# by 36 ps, r1). The hold buffers on the worst setup paths under 10 ps go
# one Vt faster, one at a time, then the paths' other gates, as long as the
# worst hold slack stays above 3 ps. The margin covers the sign-off's reading of the port paths, 5 ps
# below ours on the fourth routed top.
proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
set tried {}
for {set round 0} {$round < 120 && [worst max] < 10.0} {incr round} {
  set chosen ""
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= 10.0} break
    foreach pattern {*hold* *} {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || ![string match $pattern [get_full_name $cell]]} continue
        if {[dict exists $tried [get_full_name $cell]]} continue
        if {![regexp {^[A-Z0-9a-z]+_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> current]} continue
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [get_property $cell ref_name]]} continue
        if {$current ne "SL"} { set chosen $cell; break }
      }
      if {$chosen ne ""} break
    }
    if {$chosen ne ""} break
  }
  if {$chosen eq ""} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts "no Vt left on the worst path: [lmap point [get_property $path points] { set pin [get_property $point pin]; list [get_full_name $pin] }]"
    break
  }
  set faster [dict get {R L L SL} $current]
  swap_vt $chosen $faster
  if {[worst min] < 3.0} {
    puts [format "setup round %d: %s to %s kept hold at %.1f ps only, undone" $round [get_full_name $chosen] $faster [worst min]]
    swap_vt $chosen $current
    dict set tried [get_full_name $chosen] 1
    continue
  }
  puts [format "setup round %d: %s to %s, worst setup %.1f ps, worst hold %.1f ps" $round [get_full_name $chosen] $faster [worst max] [worst min]]
}
puts [format "worst setup %.1f ps, worst hold %.1f ps" [worst max] [worst min]]

# Trunk
# The routed trunk brings the four slice pins up to 12 ps apart (r1),
# against 10 ps in the plan. Each round tries every other Vt of every trunk
# buffer below the root, one at a time, and keeps the swap that narrows the
# spread of the pins' nominal arrivals most, until they lie within 4 ps or
# no swap helps. A slice has no trunk.
if {$::env(LEVEL) eq "ras_top"} {
unset_timing_derate
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
proc pin_spread {} {
  set times [lmap slice $::slices { get_property [get_pins $slice/clk] arrival_max_rise }]
  set times [lsort -real $times]
  return [expr {[lindex $times end] - [lindex $times 0]}]
}
set trunk [get_cells -quiet {trunk_west trunk_east trunk_west_delay* trunk_east_delay* trunk_0 trunk_1 trunk_2 trunk_3}]
for {set round 0} {$round < 12 && [pin_spread] > 4.0} {incr round} {
  set best [list [pin_spread] {} {}]
  foreach inst $trunk {
    set cell [get_property $inst ref_name]
    regexp {_ASAP7_75t_([A-Z]+)$} $cell -> current
    foreach vt {L R SL} {
      if {$vt eq $current} continue
      swap_vt $inst $vt
      if {[pin_spread] < [lindex $best 0] - 0.2} { set best [list [pin_spread] $inst $vt] }
      swap_vt $inst $current
    }
  }
  if {[lindex $best 1] eq ""} break
  swap_vt [lindex $best 1] [lindex $best 2]
  puts [format "trunk round %d: %s to %s, spread %.1f ps" $round [get_full_name [lindex $best 1]] [lindex $best 2] [pin_spread]]
}
puts "slice pins: [join [lmap slice $slices { format "%s %.1f ps" $slice [get_property [get_pins $slice/clk] arrival_max_rise] }] {, }]"
}

# Grid vias
# Where a macro grid's M7 strap ends a few nanometres inside an M8 strap,
# pdngen leaves a via array of that height (via7_8_544_24 at the point
# queue's top edge), which breaks V7.AUX.1. Such slivers between the upper
# straps carry nothing worth counting, so they go.
set slivers 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {![regexp {^via[678]_[789]} [[$box getBlockVia] getName]]} continue
      if {min([$box getDX], [$box getDY]) < 100} {
        odb::dbSBox_destroy $box
        incr slivers
      }
    }
  }
}
puts "sliver grid vias removed: $slivers"

write_db $::env(BUILD_DIR)/8_3_trim.odb
