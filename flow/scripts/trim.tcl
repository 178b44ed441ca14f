# Vt trim of the routed top at its extracted parasitics
# A Vt swap keeps a cell's footprint and pins, so the wires stay as routed.

read_db $::env(BUILD_DIR)/8_2_eco.odb
source flow/scripts/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc

# The ECO's own extraction, since an extraction here would drop the
# router's patches from the database written below. A Vt swap keeps the
# wires, so those parasitics hold.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/8_2_eco.spef
}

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

# Trunk halves
# Each routing of the trunk leaves its halves up to 40 ps apart. The late
# half's buffers go to SLVT and the early half's to RVT, one at a time from
# the pin side, until the four slice pins lie within 5 ps (nominal, slow
# corner).
unset_timing_derate
proc half_arrival {half} {
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins trunk_$half/Y]] -filter "direction == input"]
  set times [lmap pin $pins { get_property [get_pins [get_full_name [get_cells -of_objects $pin]]/Y] arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set order {}
foreach half {west east} taps {{0 1} {2 3}} {
  set chain [get_cells -quiet trunk_${half}_delay*]
  dict set order $half [concat $chain [get_cells trunk_$half] [get_cells [lmap tap $taps { set tap trunk_$tap }]]]
}
set swaps 0
while {abs([half_arrival west] - [half_arrival east]) > 5.0} {
  if {[half_arrival west] > [half_arrival east]} {
    lassign {west east} late early
  } else {
    lassign {east west} late early
  }
  set moved 0
  foreach inst [dict get $order $late] {
    if {![string match *_SL [get_property $inst ref_name]]} {
      swap_vt $inst SL
      set moved 1
      break
    }
  }
  if {!$moved} {
    foreach inst [dict get $order $early] {
      if {[string match *_L [get_property $inst ref_name]]} {
        swap_vt $inst R
        set moved 1
        break
      }
    }
  }
  if {!$moved} break
  incr swaps
}
puts [format "trunk halves after %d swaps: west %.1f ps, east %.1f ps" $swaps [half_arrival west] [half_arrival east]]

# Taps
# The halves' balance leaves the two taps of a half up to 11 ps apart. The
# latest slice pin's tap goes to SLVT, or else the earliest's to RVT, until
# the four pins lie within 5 ps.
proc pin_arrival {slice} {
  return [get_property [get_pins $slice/clk] arrival_max_rise]
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set swaps 0
while 1 {
  set sorted [lsort -real -index 1 [lmap slice $slices { list $slice [pin_arrival $slice] }]]
  lassign [lindex $sorted 0] early_slice early
  lassign [lindex $sorted end] late_slice late
  if {$late - $early <= 5.0} break
  set late_tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $late_slice/clk]] -filter "direction == output"]]
  set early_tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $early_slice/clk]] -filter "direction == output"]]
  if {![string match *_SL [get_property $late_tap ref_name]]} {
    swap_vt $late_tap SL
  } elseif {[string match *_L [get_property $early_tap ref_name]]} {
    swap_vt $early_tap R
  } else {
    break
  }
  incr swaps
}
puts "slice pins after $swaps tap swaps: [join [lmap slice $slices { format "%s %.1f ps" $slice [pin_arrival $slice] }] {, }]"

write_db $::env(BUILD_DIR)/8_3_trim.odb
