# Scan chains stitched in clock order, within one clock a chain

set block [ord::get_db_block]

# Chain order
# A scan hop between two clock gates, or from a gated branch into the free
# one, sees the skew between their subtrees with no logic to cover it: such
# hops were 453 of the slice's 570 hold misses before repair. So the flops of
# each clock net (a clock gate's output, or the clock itself) stay together,
# walked in columns of about 5 um back and forth, and the groups follow each
# other from west to east by their mean x. The sequence is cut into equal
# parts, one a chain.
proc group_order {flops} {
  set points {}
  set x_min ""
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend points [list $flop $x $y]
    if {$x_min eq "" || $x < $x_min} { set x_min $x }
  }
  set columns {}
  foreach point $points {
    dict lappend columns [expr {int(([lindex $point 1] - $x_min) / 5000.0)}] $point
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$column % 2 == 0 ? "increasing" : "decreasing"}]
    foreach point [lsort -real -$direction -index 2 [dict get $columns $column]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc clock_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0.0
    foreach flop $members {
      set box [$flop getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    lappend keyed [list $net [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach group [lsort -real -index 1 $keyed] {
    lappend order {*}[group_order [dict get $groups [lindex $group 0]]]
  }
  return $order
}

proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc nearest_flop {flops x y} {
  set best ""
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Chains: index, clock, part and number of parts
set chains [dict get {
  ras_slice {{0 clk 0 2} {1 clk 1 2}}
  ras_top {{8 clk 0 4} {10 clk 1 4} {11 clk 2 4} {12 clk 3 4} {9 pclk 0 1}}
} $::env(LEVEL)]

# Revision r2 takes the chains of r1 flop for flop, so its netlist stays r1's.
set orders {}
if {[info exists ::env(FROZEN_DIR)]} {
  set frozen [open $::env(FROZEN_DIR)/scan_order.txt]
  while {[gets $frozen line] >= 0} {
    lassign [split $line \t] index name
    dict lappend orders $index [$block findInst $name]
  }
  close $frozen
} else {
  # The flops nearest the scan pins are set aside first, to open and close
  # their chains.
  set ends {}
  set reserved {}
  foreach chain $chains {
    lassign $chain index clock
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $reserved $inst]} {
        lappend flops $inst
      }
    }
    set first [nearest_flop $flops {*}[pin_center "scan_in\[$index\]"]]
    set flops [lsearch -all -inline -not -exact $flops $first]
    set last [nearest_flop $flops {*}[pin_center "scan_out\[$index\]"]]
    dict set ends $index [list $first $last]
    dict set reserved $first 1
    dict set reserved $last 1
  }

  foreach chain $chains {
    lassign $chain index clock part parts
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $reserved $inst]} {
        lappend flops $inst
      }
    }
    set flops [clock_order $flops]
    set count [llength $flops]
    set flops [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    lassign [dict get $ends $index] first last
    dict set orders $index [concat [list $first] $flops [list $last]]
  }
}

# Stitch
set order_file [open $::env(BUILD_DIR)/scan_order.txt w]
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast\tfirst_to_pin_um\tlast_to_pin_um"
foreach chain $chains {
  lassign $chain index clock
  set order [dict get $orders $index]
  set net [$block findNet "scan_in\[$index\]"]
  foreach flop $order {
    puts $order_file "$index\t[$flop getName]"
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach term [$tie_net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach term [$tie_net getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tie_net
    }
  }

  lassign [pin_center "scan_in\[$index\]"] pin_x pin_y
  lassign [pin_center "scan_out\[$index\]"] out_x out_y
  set first_box [[lindex $order 0] getBBox]
  set last_box [[lindex $order end] getBBox]
  puts $report [format "%d\t%s\t%d\t%s\t%s\t%.1f\t%.1f" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] \
    [expr {(abs([$first_box xMin] - $pin_x) + abs([$first_box yMin] - $pin_y)) / 1000.0}] \
    [expr {(abs([$last_box xMin] - $out_x) + abs([$last_box yMin] - $out_y)) / 1000.0}]]
}
close $order_file
close $report

# Chain ends and their places, which revision r2 holds
set ends_file [open $::env(BUILD_DIR)/scan_ends.txt w]
dict for {index order} $orders {
  foreach flop [list [lindex $order 0] [lindex $order end]] {
    set box [$flop getBBox]
    puts $ends_file "[$flop getName]\t[$box xMin]\t[$box yMin]\t[$flop getOrient]"
  }
}
close $ends_file
puts [exec cat $::env(BUILD_DIR)/scan_chains.txt]
