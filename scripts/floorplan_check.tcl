# Floorplan and scan check of a placed level and of its flow settings

read_db $::env(CHECK_DB)
source flow/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {check problems} {
  if {[llength $problems]} {
    puts "FAIL $check: [join [lrange $problems 0 9] {; }]"
    incr ::failures
  } else {
    puts "PASS $check"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

# Utilization
# The slice counts its banks over its core. At the top the slices cover most
# of the core, so the top counts its own cells over the area of its rows.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {$level eq "ras_top" && [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {$level eq "ras_slice"} {
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
} else {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $area}]
set bounds [dict get {ras_slice {45 70} ras_top {10 70}} $level]
puts [format "utilization %.1f%%" $utilization]
verdict utilization [expr {$utilization < [lindex $bounds 0] || $utilization > [lindex $bounds 1]
  ? [list [format "%.1f%% outside %s%%" $utilization $bounds]] : {}}]

# Macro keep-outs
# No row, and once the cells are legalized no cell, may reach into the
# keep-out that the floorplan cut around each macro: 1.5 um beside it and
# 0.54 um above and below.
set halo_x [expr {round(1.5 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
proc in_keep_out {box} {
  set found {}
  dict for {name macro} $::macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $::halo_x && [$box xMin] < [$keep xMax] + $::halo_x
        && [$box yMax] > [$keep yMin] - $::halo_y && [$box yMin] < [$keep yMax] + $::halo_y} {
      lappend found $name
    }
  }
  return $found
}
set problems {}
foreach row [$block getRows] {
  foreach name [in_keep_out [$row getBBox]] {
    lappend problems "row [$row getName] reaches into the keep-out of $name"
  }
}
set legal [expr {![catch {check_placement}]}]
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach name [in_keep_out [$inst getBBox]] {
      lappend problems "[$inst getName] inside the keep-out of $name"
    }
  }
}
verdict [expr {$legal ? "keep-outs" : "keep-outs (rows, cells not yet legalized)"}] $problems

# Pin sides
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name is not placed"
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {$level eq "ras_slice"} {
    set wanted south
  } elseif {[string match pt_* $name]} {
    set wanted west
  } elseif {[string match px_* $name]} {
    set wanted east
  } else {
    set wanted south
    set third [expr {[$die dx] / 3}]
    if {[$box xMin] < [$die xMin] + $third || [$box xMax] > [$die xMax] - $third} {
      lappend problems "$name is outside the south center"
    }
  }
  if {$side ne $wanted} {
    lappend problems "$name on the $side edge, not $wanted"
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer > [string range [lindex [split $signal_layers -] 1] 1 end]} {
        lappend problems "$name on [[$shape getTechLayer] getName], above $signal_layers"
      }
    }
  }
}
verdict pin-sides $problems

# Macro orientation and columns
set problems {}
dict for {name macro} $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    lappend problems "$name at [$macro getOrient]"
  }
  if {![$macro isFixed]} {
    lappend problems "$name is not fixed"
  }
}
proc edge {name side} {
  set box [[dict get $::macros $name] getBBox]
  return [$box $side]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.1 * $::dbu}]
}
if {$level eq "ras_slice"} {
  set column_orient {MY R0 MY R0}
  for {set k 0} {$k < 4} {incr k} {
    set a u_bank_a$k/u_macro
    set b u_bank_b$k/u_macro
    foreach name [list $a $b] {
      if {![dict exists $macros $name]} {
        lappend problems "$name missing"
        continue
      }
      if {[[dict get $macros $name] getOrient] ne [lindex $column_orient $k]} {
        lappend problems "$name not [lindex $column_orient $k] in column $k"
      }
    }
    if {![near [edge $a xMin] [edge $b xMin]] || ![near [edge $a yMin] [edge $b yMax]]} {
      lappend problems "bank a$k does not stand on bank b$k"
    }
    if {![near [edge $a yMax] [$core yMax]]} {
      lappend problems "bank a$k is not on the north edge"
    }
  }
  if {![near [edge u_bank_a0/u_macro xMin] [$core xMin]] || ![near [edge u_bank_a3/u_macro xMax] [$core xMax]]} {
    lappend problems "columns 0 and 3 are not flush with the core edges"
  }
  if {![near [edge u_bank_a1/u_macro xMax] [edge u_bank_a2/u_macro xMin]]} {
    lappend problems "columns 1 and 2 are not back to back"
  }
} else {
  foreach {west east} {u_point_queue/u_ram_lo/u_macro u_point_queue/u_ram_hi/u_macro
                       u_out_queue/u_ram_lo/u_macro u_out_queue/u_ram_hi/u_macro} {
    if {![dict exists $macros $west] || ![dict exists $macros $east]} {
      lappend problems "queue pair $west $east missing"
      continue
    }
    if {[[dict get $macros $west] getOrient] ne "R0" || [[dict get $macros $east] getOrient] ne "MY"
        || ![near [edge $west xMax] [edge $east xMin]]} {
      lappend problems "$west and $east are not back to back, R0 west of MY"
    }
    if {![near [edge $west yMin] [$core yMin]] || ![near [edge $east yMin] [$core yMin]]} {
      lappend problems "$west and $east are not on the south edge"
    }
  }
  for {set s 0} {$s < 4} {incr s} {
    if {![dict exists $macros u_slice$s]} {
      lappend problems "u_slice$s missing"
      continue
    }
    if {[[dict get $macros u_slice$s] getOrient] ne "R0"} {
      lappend problems "u_slice$s not R0"
    }
    if {$s > 0} {
      set channel [um [expr {[edge u_slice$s xMin] - [edge u_slice[expr {$s - 1}] xMax]}]]
      if {$channel <= 0 || $channel > 12.0} {
        lappend problems [format "channel west of u_slice%d is %.2f um" $s $channel]
      }
      if {[edge u_slice$s yMin] != [edge u_slice0 yMin]} {
        lappend problems "u_slice$s south edge off the row"
      }
    }
  }
}
verdict macros $problems

# Scan chains
# Each chain runs from scan_in to scan_out through the SI and QN pins, across
# any buffers that repair put on it, and opens and closes next to its pins.
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}
proc distance_to_pin {inst pin} {
  set box [$inst getBBox]
  set pin_box [[[ord::get_db_block] findBTerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [um [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]]
}

set chains [dict get {ras_slice {0 1} ras_top {8 9 10 11 12}} $level]
set problems {}
set chained {}
set chain_flops {}
foreach index $chains {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  while 1 {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      lappend problems "chain $index breaks after [llength $flops] flops ($next)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne $scan_out} { lappend problems "chain $index ends at $item" }
      break
    }
    if {[dict exists $chained [$item getName]]} {
      lappend problems "chain $index loops at [$item getName]"
      break
    }
    dict set chained [$item getName] $index
    lappend flops $item
    if {[string match -nocase *sync* [$item getName]]} {
      lappend problems "chain $index passes synchronizer [$item getName]"
    }
    set net [[$item findITerm QN] getNet]
  }
  dict set chain_flops $index $flops
  if {![llength $flops]} continue
  set first [distance_to_pin [lindex $flops 0] $scan_in]
  set last [distance_to_pin [lindex $flops end] $scan_out]
  puts [format "chain %d: %d flops, first %.1f um from %s, last %.1f um from %s" \
    $index [llength $flops] $first $scan_in $last $scan_out]
  if {$first > 20.0 || $last > 20.0} {
    lappend problems "chain $index does not open and close beside its pins"
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
}
verdict chains $problems

# Chain balance and clock order
# The chains of one clock differ by one flop at most. Ahead of the clock
# tree each flop's clock net is its gate's output or the clock itself, and a
# chain in clock order changes net only between gate groups, at its two
# ends and where the clock's sequence is cut: over the level, at most the
# number of nets plus three a chain.
set problems {}
set clocks [dict get {ras_slice {0 clk 1 clk} ras_top {8 clk 9 pclk 10 clk 11 clk 12 clk}} $level]
set lengths {}
dict for {index clock} $clocks {
  dict lappend lengths $clock [llength [dict get $chain_flops $index]]
}
dict for {clock values} $lengths {
  set values [lsort -integer $values]
  if {[lindex $values end] - [lindex $values 0] > 1} {
    lappend problems "$clock chains of $values flops"
  }
}
verdict chain-balance $problems

set problems {}
set nets {}
set changes 0
set wire 0
set longest 0
dict for {index flops} $chain_flops {
  set previous ""
  set last_place ""
  foreach flop $flops {
    set net [[[$flop findITerm CLK] getNet] getName]
    dict set nets $net 1
    if {$previous ne "" && $net ne $previous} { incr changes }
    set previous $net
    set box [$flop getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$last_place ne ""} {
      set hop [expr {abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set last_place $place
  }
}
set allowed [expr {[dict size $nets] + 3 * [dict size $chain_flops]}]
puts [format "scan wire between flops: %.0f um, longest hop %.1f um" [um $wire] [um $longest]]
puts "clock net changes along the chains: $changes (at most $allowed)"
if {$changes > $allowed} {
  lappend problems "$changes clock net changes along the chains, over $allowed"
}
verdict chain-order $problems

# Routing layers
set problems {}
set limit [dict get {ras_slice {M6 M6} ras_top {M7 M9}} $level]
if {[lindex [split $signal_layers -] 1] ne [lindex $limit 0]} {
  lappend problems "signal layers $signal_layers do not end at [lindex $limit 0]"
}
if {[lindex [split $clock_layers -] 1] ne [lindex $limit 0]} {
  lappend problems "clock layers $clock_layers do not end at [lindex $limit 0]"
}
set supply_top [[[$block getTech] findLayer [lindex $limit 1]] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $supply_top} {
        lappend problems "[$net getName] has a strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
verdict routing-layers $problems

if {$failures} {
  error "$failures floorplan checks failed"
}
