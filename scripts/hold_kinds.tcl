# Hold misses at FF by kind, and clock arrival by gate, on a clock tree stage

read_db $::env(HOLD_DB)
source flow/scripts/corners.tcl
source flow/$::env(LEVEL)/settings.tcl
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc

set block [ord::get_db_block]
set out [open $::env(HOLD_REPORT) w]

# Endpoints by kind
# A path from or to a port is a port path, then one from or to a macro pin a
# macro path, then one into a flop's SI a scan hop, and the rest data.
proc pin_inst {name} {
  if {[string first / $name] < 0} { return "" }
  return [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
}

set counts [dict create scan 0 data 0 port 0 macro 0]
set paths [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_inst [pin_inst $start]
  set end_inst [pin_inst $end]
  if {$start_inst eq "" || $end_inst eq ""} {
    set kind port
  } elseif {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match */SI $end]} {
    set kind scan
  } else {
    set kind data
  }
  dict incr counts $kind
}
puts $out [format "hold misses at FF: %d (scan %d, data %d, port %d, macro %d)" [llength $paths] \
  [dict get $counts scan] [dict get $counts data] [dict get $counts port] [dict get $counts macro]]
puts $out [format "worst hold slack at FF: %.1f ps" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]

# Arrival by gate
# Each flop's clock is traced up through buffers and inverters to its clock
# gate or the clock pin. Early arrival at FF, with the derates in.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

set arrivals {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  set value [get_property $pin arrival_min_rise]
  if {$value eq ""} continue
  dict lappend arrivals [clock_source $net] $value
}
puts $out "clock source\tflops\tmin_ps\tmean_ps\tmax_ps"
dict for {source values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f" $source [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $out
puts [exec cat $::env(HOLD_REPORT)]
