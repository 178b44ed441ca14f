# Clock trunk to the slices, and the top's own trees hung on it

read_db $::env(BUILD_DIR)/5_place.odb
# The slow corner alone: with two loaded the builder picks a fast-corner
# dummy load that has no master (CTS-0118).
source flow/scripts/libraries.tcl
source flow/$::env(LEVEL)/settings.tcl
read_sdc constraints/$::env(LEVEL).func.sdc
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Register clock pins below a net, through the tree's buffers
proc branch_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend sinks {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^S?DF} $master]} {
      lappend sinks $term
    }
  }
  return $sinks
}

proc arrival {term} {
  return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# A tree net of clk that no clock gate stands above
proc ungated {net} {
  while {$net ne "NULL" && [set term [driver $net]] ne "NULL"} {
    set inst [$term getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {$net ne "NULL" && [$net getName] eq "clk"}]
}

# Slices and queues off the tree
# The builder would put the queues and the slices on one macro tree. The
# slices get the trunk below, the queues a small tree of their own.
set clock_net [$block findNet clk]
set slice_pins {}
set queue_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "ras_slice"} {
    set term [$inst findITerm clk]
    lappend slice_pins $term
    $term disconnect
  } else {
    set terms [lmap name {rclk wclk} { $inst findITerm $name }]
    lappend queue_pins $inst $terms
    foreach term $terms { $term disconnect }
  }
}

# Register trees
# Buffers every 60 um along the spine's long branches: without them the far
# west leaves came 60 ps after the rest, and the flops spread over 114 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable \
  -distance_between_buffers 60

# Root buffer at the pin
set pin_x [expr {[lindex [center [[$block findBTerm clk] getBBox]] 0] / double($microns)}]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clk_root -net_name clk_root \
  -location [list $pin_x 1.5]
set root_net [[[[lindex [[$block findNet clk] getITerms] 0] getInst] findITerm Y] getNet]
set register_loads {}
foreach term [$root_net getITerms] {
  if {![$term isOutputSignal]} {
    lappend register_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}

# Trunk
# An H-tree in the spine: the pin climbs to its middle, splits at the
# slices' center into a west and an east half, and each half splits again
# midway between its two slices. Every branch has the same wire by symmetry,
# so the four slices see the same trunk delay.
set slice_places [lsort -real -index 0 [lmap term $slice_pins { center [$term getBBox] }]]
set slice_x [lmap place $slice_places { lindex $place 0 }]
set slice_y [lindex $slice_places 0 1]
set spine_y [expr {([[$block getCoreArea] yMin] + $slice_y) / 2}]
set center_x [mean $slice_x]
set trunk_root [place_buffer $trunk_master trunk_root $center_x $spine_y]
[$trunk_root findITerm A] connect $root_net
set trunk_net [clock_net trunk]
[$trunk_root findITerm Y] connect $trunk_net
foreach half {west east} pair [list [lrange $slice_x 0 1] [lrange $slice_x 2 3]] {
  set buffer [place_buffer $trunk_master trunk_$half [mean $pair] $spine_y]
  [$buffer findITerm A] connect $trunk_net
  set half_net [clock_net trunk_${half}_net]
  [$buffer findITerm Y] connect $half_net
  foreach x $pair {
    set tap [place_buffer $trunk_master trunk_[lsearch $slice_x $x] $x [expr {$slice_y - 3 * $microns}]]
    [$tap findITerm A] connect $half_net
    set tap_net [clock_net trunk_[lsearch $slice_x $x]_clk]
    [$tap findITerm Y] connect $tap_net
  }
}
foreach term $slice_pins {
  set index [lsearch $slice_x [lindex [center [$term getBBox]] 0]]
  $term connect [$block findNet trunk_${index}_clk]
}

# Gated branches
# The builder leaves some clock gate branches 40 to 50 ps ahead of the
# rest, and every path from them into a later branch then needs hold
# buffers. Against the mean of all flops, which the 1,962 flops of the setup
# gate pull toward themselves, that gate still ran 27 ps ahead of the
# ungated flops at FF (r1). So each gate whose flops run more than 8 ps
# ahead of the ungated flops' mean gets BUFx4 delay buffers at its clock
# input, one a pass.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst [branch_sinks [[$inst findITerm GCLK] getNet]]
  }
}
set gated {}
foreach {gate sinks} $gates {
  foreach term $sinks { dict set gated [[$term getInst] getName] 1 }
}
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^S?DF} [get_property $cell ref_name]] && ![dict exists $gated [[sta::sta_to_db_inst $cell] getName]]} {
    lappend registers $pin
  }
}
puts "ungated registers: [llength $registers]"
for {set pass 0} {$pass < 8} {incr pass} {
  set flop_mean [mean [lmap pin $registers { get_property $pin arrival_max_rise }]]
  set early {}
  foreach {gate sinks} $gates {
    if {[llength $sinks] && [mean [lmap term $sinks { arrival $term }]] < $flop_mean - 8.0} {
      lappend early $gate
    }
  }
  if {![llength $early]} break
  foreach gate $early {
    set place [lmap value [center [$gate getBBox]] { expr {$value / double($microns)} }]
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell BUFx4_ASAP7_75t_L -location $place \
      -buffer_name gate_delay -net_name gate_delay
  }
  estimate_parasitics -placement
  puts "gated branches delayed in pass $pass: [llength $early]"
}

# Register delay
# The top's registers are delayed to the slices' mean flop arrival: the
# trunk's arrival at a slice pin plus the slice's own mean from the pin,
# which its final report gives (its view has only the earliest and latest
# sink, and the earliest is a bank). Delay buffers go in between the root
# buffer and the register tree.
set slice_report [open $::env(SLICE_REPORT)]
if {![regexp {clock arrival from the pin, flops: \d+, min [0-9.]+ ps, mean ([0-9.]+) ps} [read $slice_report] -> slice_internal]} {
  error "no mean flop arrival in $::env(SLICE_REPORT)"
}
close $slice_report
proc register_offset {registers slice_pins internal} {
  set target [expr {[mean [lmap term $slice_pins { arrival $term }]] + $internal}]
  return [expr {[mean [lmap pin $registers { get_property $pin arrival_max_rise }]] - $target}]
}

# Each delay buffer goes in right ahead of the register tree's root, so
# they form a chain behind the root buffer.
set delay_count 0
set trunk_place [list $pin_x [expr {$spine_y / double($microns)}]]
while {[register_offset $registers $slice_pins $slice_internal] < -15.0 && $delay_count < 16} {
  incr delay_count
  insert_buffer -load_pins $register_loads -buffer_cell BUFx4_ASAP7_75t_L -location $trunk_place \
    -buffer_name register_delay -net_name register_delay
  estimate_parasitics -placement
}
puts [format "slice internal latency %.1f ps, register offset %.1f ps after %d delay buffers" \
  $slice_internal [register_offset $registers $slice_pins $slice_internal] $delay_count]
foreach term $slice_pins {
  puts [format "trunk arrival at %s: %.1f ps" [[$term getInst] getName] [arrival $term]]
}
# Queue tree
# One buffer beside each queue's clock pins and one root between the two of
# a pair. Each root is fed from the nearest ungated tree net that is early
# enough to bring the pair 30 ps ahead of the flops within 30 um of it (110
# ps for the two buffers and the tap wire), and BUFx2 delay buffers at its
# input make up the rest.
set queue_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pairs {}
foreach {inst terms} $queue_pins {
  lassign [center [[lindex $terms 0] getBBox]] x y
  set net [clock_net [$inst getName]_clock]
  set buffer [place_buffer $queue_master [$inst getName]_clock_buffer $x $y]
  [$buffer findITerm Y] connect $net
  foreach term $terms { $term connect $net }
  dict lappend pairs [lindex [split [$inst getName] /] 0] [$buffer findITerm A] $x $y [lindex $terms 0]
}
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [driver $net] ne "NULL" && [ungated $net]
      && [[[driver $net] getInst] getName] ne "trunk_root" && ![string match trunk* [$net getName]]} {
    lappend taps $net [driver $net]
  }
}
set flop_places {}
foreach inst [$block getInsts] {
  if {[regexp {^S?DF} [[$inst getMaster] getName]]} {
    lappend flop_places [center [$inst getBBox]] [arrival [$inst findITerm CLK]]
  }
}
dict for {queue inputs} $pairs {
  set x [mean [lmap {term x y clock} $inputs { set x }]]
  set y [mean [lmap {term x y clock} $inputs { set y }]]
  set near {}
  foreach {place value} $flop_places {
    if {[distance $place [list $x $y]] < 30 * $microns} { lappend near $value }
  }
  set target [expr {[mean $near] - 30.0}]
  set best ""
  foreach {net term} $taps {
    if {[arrival $term] + 110.0 > $target - 10.0} continue
    set cost [distance [center [[$term getInst] getBBox]] [list $x $y]]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set net [clock_net ${queue}_clk]
  set buffer [place_buffer $queue_master ${queue}_clock_root $x $y]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach {term x y clock} $inputs { $term connect $net }
  estimate_parasitics -placement
  set clocks [lmap {term x y clock} $inputs { set clock }]
  set delay_count 0
  while {[mean [lmap term $clocks { arrival $term }]] - $target < -8.0 && $delay_count < 12} {
    incr delay_count
    insert_buffer -load_pins [get_pins ${queue}_clock_root/A] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name ${queue}_clock_delay -net_name ${queue}_clock_delay
    estimate_parasitics -placement
  }
  puts [format "queue %s: target %.1f ps, arrival %.1f ps, tap %s, %d delay buffers" $queue $target \
    [mean [lmap term $clocks { arrival $term }]] [$best getName] $delay_count]
}

global_connect
detailed_placement

write_db $::env(BUILD_DIR)/6_1_tree.odb
