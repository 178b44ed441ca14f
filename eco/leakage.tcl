# Leakage recovery by Vt swap on a signed-off level
#
# Cells move one flavor slower (SLVT to LVT, LVT to RVT) where the slack
# allows, timed at the final layout's parasitics. The three flavors share
# footprint and pins, so no cell moves and no wire changes, and the 1.0
# extraction stays valid for the swapped database.

set source_dir $::env(SOURCE_DIR)
set out_dir $::env(BUILD_DIR)
read_db $source_dir/9_final.odb
source flow/scripts/corners.tcl
source eco/leakage_settings.tcl
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/9_final.spef
}
# After the parasitics, so that the port budgets' reference register is
# the one that sign-off picks
read_sdc constraints/$::env(LEVEL).func.sdc

set margins [dict get $setup_margin_ps $::env(LEVEL) $::env(REV)]
set internal_margin [dict get $margins internal]
set port_margin [dict get $margins port]
set slew_ceiling [expr {$slew_limit_ps * (1.0 - $electrical_margin)}]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts "setup margin: internal $internal_margin ps, ports $port_margin ps; slew ceiling $slew_ceiling ps"

# sta:: figures are in seconds, properties in the SDC's ps.
proc ps {seconds} { expr {$seconds * 1e12} }

# Worst slack of a scene, from the paths themselves: after many swaps the
# incremental worst-slack figure of the timer was seen 420 ps off (r2 slice).
proc worst {scene side} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Worst setup slack of the paths from the inputs and to the outputs, and of all
proc worst_setup {from to} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay max {*}$from {*}$to -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc timing_summary {label} {
  set line [format "%s: setup %.1f ps (slow), %.1f ps (fast); hold %.1f ps (slow), %.1f ps (fast)" $label \
    [worst slow max] [worst fast max] [worst slow min] [worst fast min]]
  append line [format "; inputs %.1f ps, outputs %.1f ps" \
    [worst_setup [list -from $::port_inputs] {}] [worst_setup {} [list -to [all_outputs]]]]
  puts $line
}

# Standard-cell leakage of the level at the slow corner
proc leakage_uw {} {
  set total 0.0
  foreach cell $::standard_cells {
    set total [expr {$total + [lindex [sta::instance_power $cell $::slow] 2]}]
  }
  return [expr {$total * 1e6}]
}

# Data inputs: the clocks and the case-analysis inputs carry no data path.
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk pclk scan_en test_mode}} continue
  lappend port_inputs $port
}

# Cells on port paths keep the port margin: the logic from each data
# input to the first registers, and from the last registers to each output.
proc sequential {cell} {
  expr {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]] || [get_property $cell is_macro]}
}
set port_cells {}
set front [get_nets [lmap port $port_inputs { get_full_name $port }]]
while {[llength $front]} {
  set next {}
  foreach pin [get_pins -quiet -of_objects $front -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $port_cells $name]} continue
    dict set port_cells $name 1
    if {[sequential $cell]} continue
    lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set front $next
}
set front [get_nets [lmap port [all_outputs] { get_full_name $port }]]
while {[llength $front]} {
  set next {}
  foreach pin [get_pins -quiet -of_objects $front -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $port_cells $name]} continue
    dict set port_cells $name 1
    if {[sequential $cell]} continue
    lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  set front $next
}
puts "cells on port paths: [dict size $port_cells]"

# Cells that keep their flavor
# The clock network (tree buffers, clock gates and the top's trunk) keeps
# its delays, so insertion, skew and the slice pins' arrivals stay. Drivers
# of nets under case analysis have no slack to lose, yet sign-off checks
# their slew, so they stay too: the scan enable's long nets were moved to
# SLVT to meet the limit at FF. In a hardened block the port paths stay
# as well, because the top was closed against the block's 1.0 views: the
# r2 slice's scan outputs lost 65 ps to a 10 ps port margin, and the top's
# scan_out paths from that slice fell to 7.8 ps.
set standard_cells {}
set candidates {}
set kept_clock 0
set kept_case 0
set kept_port 0
set hold_ports [expr {$::env(LEVEL) in $blocks_holding_ports}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  lappend standard_cells $cell
  if {$vt eq "R"} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set reason ""
  foreach pin $outputs {
    if {[sta::is_clock $pin]} { set reason clock; break }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { set reason case }
  }
  if {$reason eq "clock"} { incr kept_clock; continue }
  if {$reason eq "case"} { incr kept_case; continue }
  if {$hold_ports && [dict exists $port_cells [get_full_name $cell]]} { incr kept_port; continue }
  lappend candidates $cell
}
puts "standard cells [llength $standard_cells], candidates [llength $candidates], kept: clock network $kept_clock, under case analysis $kept_case, on port paths $kept_port"


timing_summary before
set before_hold [worst fast min]
set hold_floor [expr {min($before_hold, $hold_floor_ps)}]
set before_leakage [leakage_uw]
puts [format "leakage before: %.2f uW (standard cells, slow corner)" $before_leakage]

# Pins over the slew ceiling before the ECO may stay there, no higher.
proc slew_ps {pin} { get_property $pin slew_max }
proc over_ceiling {} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    set slew [slew_ps $pin]
    if {$slew > $::slew_ceiling} { dict set over [get_full_name $pin] $slew }
  }
  return $over
}
set before_over [over_ceiling]
puts "pins over the slew ceiling before: [dict size $before_over]"

proc slower {vt} { dict get {SL L L R} $vt }
proc flavor {master vt} { regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$vt }
proc vt_of {master} { regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt; return $vt }

# Worst setup slack at any pin of a cell against its margin
proc setup_short {cell} {
  set margin [expr {[dict exists $::port_cells [get_full_name $cell]] ? $::port_margin : $::internal_margin}]
  set margin [expr {$margin + $::swap_guard_ps}]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin slack_max] < $margin} { return 1 }
  }
  return 0
}

# A flop's own hold check moves with its flavor.
proc hold_short {cell} {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} { return 0 }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    if {[get_property $pin slack_min] < $::hold_floor} { return 1 }
  }
  return 0
}

# Slew at the driven pins, against the ceiling or the pin's own 1.0 figure
proc slew_short {cell} {
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $out]] {
      set name [get_full_name $pin]
      set allowed [expr {[dict exists $::before_over $name] ? [dict get $::before_over $name] : $::slew_ceiling}]
      if {[slew_ps $pin] > $allowed} { return 1 }
    }
  }
  return 0
}

# Saving per ps
# The saving of each cell is read with all of them swapped at once, since
# the power engine propagates activity again after every netlist change.
# The cost is the cell's own delay at the slow corner, scaled by the step.
proc cell_leakage {cells} {
  set leakage {}
  foreach cell $cells {
    dict set leakage [get_full_name $cell] [lindex [sta::instance_power $cell $::slow] 2]
  }
  return $leakage
}
proc savings {cells} {
  set now [cell_leakage $cells]
  set masters {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    lappend masters $master
    replace_cell $cell [flavor $master [slower [vt_of $master]]]
  }
  set then [cell_leakage $cells]
  foreach cell $cells master $masters {
    replace_cell $cell $master
  }
  set saving {}
  dict for {name value} $now {
    dict set saving $name [expr {$value - [dict get $then $name]}]
  }
  return $saving
}
proc arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
proc cell_delay_ps {cell} {
  set latest_in 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set latest_in [expr {max($latest_in, [arrival $pin])}]
  }
  set latest_out 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set latest_out [expr {max($latest_out, [arrival $pin])}]
  }
  return [expr {max(1.0, $latest_out - $latest_in)}]
}
proc ranked {cells} {
  set saving [savings $cells]
  set scored {}
  foreach cell $cells {
    set cost [expr {[cell_delay_ps $cell] * [dict get $::delay_step [vt_of [get_property $cell ref_name]]]}]
    lappend scored [list $cell [expr {[dict get $saving [get_full_name $cell]] / $cost}]]
  }
  return [lmap item [lsort -real -decreasing -index 1 $scored] { lindex $item 0 }]
}

proc cell_slack_ps {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# The master before the last swap of each cell, and its 1.0 master
set swapped {}
set original {}
set refused [dict create setup 0 hold 0 slew 0]

proc note_swap {cell master} {
  set name [get_full_name $cell]
  dict set ::swapped $name $master
  if {![dict exists $::original $name]} { dict set ::original $name $master }
}
proc undo_swap {cell} {
  set name [get_full_name $cell]
  replace_cell $cell [dict get $::swapped $name]
  dict unset ::swapped $name
  if {[get_property $cell ref_name] eq [dict get $::original $name]} { dict unset ::original $name }
}

# One step slower for every cell in the list whose slack allows
proc swap_round {label cells} {
  # Far from critical: a step slower adds at most 40% to a path's cell
  # delays, which a slack of bulk_slack_ps covers, so these go in one
  # batch and are checked together.
  set bulk {}
  set close {}
  foreach cell $cells {
    if {[cell_slack_ps $cell] >= $::bulk_slack_ps} { lappend bulk $cell } else { lappend close $cell }
  }
  foreach cell $bulk {
    set master [get_property $cell ref_name]
    replace_cell $cell [flavor $master [slower [vt_of $master]]]
    note_swap $cell $master
  }
  set undone 0
  foreach cell $bulk {
    if {[setup_short $cell] || [hold_short $cell] || [slew_short $cell]} {
      undo_swap $cell
      incr undone
    }
  }
  puts [format "%s: %d cells in bulk, %d undone; worst setup %.1f ps" $label [llength $bulk] $undone \
    [worst slow max]]

  # Near-critical cells one at a time, largest saving per ps first
  set kept 0
  set done 0
  foreach cell [ranked $close] {
    if {[incr done] % 1000 == 0} {
      puts [format "%s: %d of %d near-critical cells, %d swapped" $label $done [llength $close] $kept]
    }
    set master [get_property $cell ref_name]
    replace_cell $cell [flavor $master [slower [vt_of $master]]]
    set why ""
    if {[setup_short $cell]} {
      set why setup
    } elseif {[hold_short $cell]} {
      set why hold
    } elseif {[slew_short $cell]} {
      set why slew
    }
    if {$why ne ""} {
      replace_cell $cell $master
      dict incr ::refused $why
      continue
    }
    note_swap $cell $master
    incr kept
  }
  puts [format "%s: %d near-critical cells, %d swapped; worst setup %.1f ps" $label [llength $close] $kept \
    [worst slow max]]
}

set start [clock seconds]
swap_round "first step" $candidates
# Cells now in LVT that started in SLVT may go on to RVT.
set second {}
foreach cell $candidates {
  if {[vt_of [get_property $cell ref_name]] eq "L" && [dict exists $swapped [get_full_name $cell]]} {
    lappend second $cell
  }
}
swap_round "second step" $second
puts "refused: [join [lmap {why count} $refused { format "%s %d" $why $count }] {, }]"
puts "swap time [expr {[clock seconds] - $start}] s"

# Slew changes reach a step beyond the swapped cells, so a few paths end
# under their margin. Each such path gets its swapped cells back, worst
# path first, to their 1.0 flavor.
proc worst_path {side from to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$from {*}$to -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}
proc restore {label side from to margin} {
  set restored 0
  for {set round 0} {$round < 500} {incr round} {
    set path [worst_path $side $from $to]
    if {$path eq "" || [get_property $path slack] >= $margin} break
    set count 0
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {![dict exists $::original $name]} continue
      replace_cell $cell [dict get $::original $name]
      dict unset ::original $name
      dict unset ::swapped $name
      incr count
    }
    if {!$count} break
    incr restored $count
  }
  puts "$label: $restored cells restored"
}
restore "setup, all paths" max {} {} $internal_margin
restore "setup, input paths" max [list -from $port_inputs] {} $port_margin
restore "setup, output paths" max {} [list -to [all_outputs]] $port_margin
restore "hold" min {} {} $hold_floor

# A slower driver also slows the slew that the next cell passes on, so a
# pin over the ceiling can rise without a swap of its own driver. Such a
# pin gets its driver and the drivers of that cell's inputs back.
proc newly_over {} {
  set pins {}
  dict for {name slew} [over_ceiling] {
    if {![dict exists $::before_over $name] || $slew > [dict get $::before_over $name] + 0.05} { lappend pins $name }
  }
  return $pins
}
set restored 0
for {set round 0} {$round < 20} {incr round} {
  set pins [newly_over]
  if {![llength $pins]} break
  set count 0
  foreach name $pins {
    set drivers [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] \
      -filter "direction == output"]]
    foreach input [get_pins -quiet -of_objects $drivers -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net eq ""} continue
      lappend drivers {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    }
    foreach cell $drivers {
      set cell_name [get_full_name $cell]
      if {![dict exists $original $cell_name]} continue
      replace_cell $cell [dict get $original $cell_name]
      dict unset original $cell_name
      dict unset swapped $cell_name
      incr count
    }
  }
  if {!$count} break
  incr restored $count
}
puts "slew: $restored cells restored"

# Checks of the whole level
timing_summary after
set after_leakage [leakage_uw]
puts [format "leakage after: %.2f uW, %.1f%% below" $after_leakage [expr {100.0 * (1.0 - $after_leakage / $before_leakage)}]]
set counts [dict create L 0 R 0 SL 0]
foreach cell $standard_cells {
  dict incr counts [vt_of [get_property $cell ref_name]]
}
puts "flavors after: SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R]"

set failed {}
if {[worst slow max] < $internal_margin} { lappend failed "setup below the internal margin" }
if {[worst_setup [list -from $port_inputs] {}] < $port_margin} { lappend failed "input paths below the port margin" }
if {[worst_setup {} [list -to [all_outputs]]] < $port_margin} { lappend failed "output paths below the port margin" }
if {[worst fast min] < $hold_floor} { lappend failed "hold at the fast corner below [format %.1f $hold_floor] ps" }
set new_over [newly_over]
if {[llength $new_over]} { lappend failed "[llength $new_over] pins newly over the slew ceiling: [lrange $new_over 0 9]" }
if {[llength $failed]} {
  set failure $out_dir/leakage_failed.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $failure
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $failure
  report_check_types -max_slew -max_capacitance -violators >> $failure
  puts "LEAKAGE ECO FAIL: [join $failed {; }] (paths in $failure)"
  exit 1
}

# Database, netlist and timing
# The wires are the 1.0 wires, so the 1.0 extraction is copied.
write_db $out_dir/9_final.odb
write_def $out_dir/9_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out_dir/9_final.v
file copy -force $source_dir/9_final.spef $out_dir/9_final.spef
set swap_list [open $out_dir/leakage_swaps.tsv w]
dict for {name master} $original {
  puts $swap_list "$name\t$master\t[get_property [get_cells $name] ref_name]"
}
close $swap_list
puts "LEAKAGE ECO PASS: [dict size $original] cells in a slower flavor"
