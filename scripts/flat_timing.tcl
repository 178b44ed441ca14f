# Flat timing of the assembled unit at one corner and mode, run in sta
# usage: FLAT_CORNER=SS|FF FLAT_MODE=func|shift FLAT_DIR=OUT TOP_V=.. SLICE_V=.. TOP_SPEF=.. SLICE_SPEF=.. sta -exit scripts/flat_timing.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_DIR)
file mkdir $out
foreach name {TOP_V SLICE_V TOP_SPEF SLICE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FLAT FAIL missing input $name"
    exit 1
  }
}
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "FLAT FAIL unknown corner $corner or mode $mode"
  exit 1
}

# Cells at this corner. Warning 1212 is the kit's known timing group on an output pin.
suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$group
  }
}

# The register files ship a typical view only. The SDC doubles their derate.
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib

# Both levels linked into one hierarchy
read_verilog $::env(SLICE_V)
read_verilog $::env(TOP_V)
link_design ras_top
set slices [get_cells u_slice*]
if {[llength $slices] != 4 || [llength [get_cells u_slice0/*]] < 1000} {
  puts "FLAT FAIL the slice netlist is not linked under the top"
  exit 1
}

# Parasitics, each slice copy from the slice's own extraction. A slice's
# nets that cross its pins join the top's networks, so the top goes first.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics

# Every driver that has a load must be annotated in full. Drivers without a
# load (clock tree dummy loads, unread ports and macro outputs) are listed too.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
proc unannotated_loaded {file} {
  set section ""
  set expected {}
  set listed {}
  set loaded {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set expected $section $count
      dict set listed $section 0
      continue
    }
    if {$line eq ""} continue

    # Drivers stand one space in, and a partly annotated driver's missing loads two.
    if {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> name]} continue
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { error "unparsed line in the annotation report: $line" }
    dict incr listed $section
    if {$section eq "partially unannotated"} {
      lappend loaded $name
      continue
    }
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$driver eq ""} { error "annotation report names $name, which is not in the design" }

    # An unconnected pin gives a null net.
    set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  close $stream
  if {![dict exists $expected unannotated] || ![dict exists $expected "partially unannotated"] || $expected ne $listed} {
    error "annotation report incomplete: $expected drivers announced, $listed listed"
  }
  return $loaded
}
set unannotated [unannotated_loaded $out/annotation.rpt]
if {[llength $unannotated]} {
  puts "FLAT FAIL [llength $unannotated] loaded drivers without full parasitics: [lrange $unannotated 0 9]"
  exit 1
}

# With its test enable held at 1, an ICG passes no clock edge in OpenSTA, and
# every register behind it drops out of the analysis. In shift mode we hold
# the test enables at 0 instead, before the SDC measures the tree, which times
# the gates as in functional mode. Warning 1521 names each overridden pin.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# Port budgets
# The top's SDC counts its port budgets from the register nearest the mean
# clock arrival of the session's registers. Flat, the slices' registers would
# join that mean and move the reference, while the top's sign-off, where the
# slices are macros, counts from the top's own registers. A copy of the SDC
# keeps the sign-off's reference: the top register nearest the mean of the
# top's own registers. Each register counts midway between its early and
# late arrival, as in the sign-off's measure.
proc top_mean_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e6} continue
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    puts "FLAT FAIL no top register of $clock has a clock arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap item $arrivals { list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}] }]] 0 0]
  puts [format "port budgets of %s from %s, against the top's mean of %.1f ps" $clock [get_full_name $nearest] $mean]
  return [list -clock $clock -reference_pin $nearest]
}
set source [open constraints/ras_top.$mode.sdc]
set text [read $source]
close $source
set count [regsub -all {\[at_mean_arrival (\w+)\]} $text {[top_mean_reference \1]} text]
if {$count == 0} {
  puts "FLAT FAIL constraints/ras_top.$mode.sdc has no at_mean_arrival to replace"
  exit 1
}
set copy [open $out/ras_top.$mode.sdc w]
puts -nonewline $copy $text
close $copy

# The SDC measures the tree for its port budgets, and sets the output loads.
# A load set after read_spef is timed wrongly, so the parasitics are read again.
set ::clock_tree_built 1
read_sdc $out/ras_top.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Slack
set sta_recovery_removal_checks_enabled 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $out/check_setup.rpt
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# Clock sinks: every register and both clock pins of every register file.
# all_registers gives one clock pin of a register file, so those come by name.
set register_files [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set registers {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
}
set sinks [concat $registers [get_pins -of_objects $register_files -filter "lib_pin_name == rclk || lib_pin_name == wclk"]]
set sequential [get_cells -hierarchical -filter "ref_name =~ *DFF* || ref_name =~ SDF* || ref_name =~ DHL* || ref_name =~ DLL*"]

# Arrival of the rising edge at each sink, by clock
proc arrivals {sinks} {
  set found {}
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set value [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $value] || abs($value) > 1e6} {
      dict lappend found none [get_full_name $pin]
      continue
    }
    dict set found [get_name [lindex $clocks 0]] [get_full_name $pin] $value
  }
  return $found
}

# Insertion with the late derate, skew from the nominal arrivals
set late [arrivals $sinks]
unset_timing_derate
set nominal [arrivals $sinks]

set report [open $out/summary.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "corner $corner, mode $mode"
say [format "setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps" [expr {min(0, $setup)}] $tns [expr {min(0, $hold)}]]
say [format "worst setup slack %.2f ps, worst hold slack %.2f ps" $setup $hold]
say [format "clock sinks %d: %d register clock pins (%d sequential cells) and %d register file clock pins on %d register files" \
  [llength $sinks] [llength $registers] [llength $sequential] [expr {[llength $sinks] - [llength $registers]}] [llength $register_files]]

set failures {}
if {[file size $out/check_setup.rpt] > 0} {
  lappend failures "unclocked or unconstrained endpoints, loops or generated clocks in check_setup.rpt"
}
if {[llength $registers] != [llength $sequential]} {
  lappend failures "register clock pins and sequential cells differ"
}
if {[llength $sinks] != [llength $registers] + 2 * [llength $register_files]} {
  lappend failures "a register file lacks a clock pin"
}
if {[dict exists $late none]} {
  set missing [dict get $late none]
  set list [open $out/unclocked.txt w]
  puts $list [join $missing \n]
  close $list
  say "[llength $missing] sinks without a single clock arrival, for example [lindex $missing 0]"
  lappend failures "sinks without a clock arrival"
}

set sinks_file [open $out/sinks.txt w]
foreach clock [lsort [dict keys $late]] {
  if {$clock eq "none"} continue
  set latest [lrange [lsort -real -stride 2 -index 1 [dict get $late $clock]] end-1 end]
  set ranked [lsort -real -stride 2 -index 1 [dict get $nominal $clock]]
  set skew [expr {[lindex $ranked end] - [lindex $ranked 1]}]
  say [format "%s: %d sinks, latest arrival with late derate %.1f ps at %s" \
    $clock [dict size $ranked] [lindex $latest 1] [lindex $latest 0]]
  say [format "%s: nominal arrivals %.1f ps at %s to %.1f ps at %s, skew %.1f ps" $clock \
    [lindex $ranked 1] [lindex $ranked 0] [lindex $ranked end] [lindex $ranked end-1] $skew]
  dict for {pin value} [dict get $late $clock] {
    set nominal_value [expr {[dict exists $nominal $clock $pin] ? [format %.1f [dict get $nominal $clock $pin]] : "none"}]
    puts $sinks_file [format "%s\t%s\t%.1f\t%s" $clock $pin $value $nominal_value]
  }

  # The insertion cap and the skew limit hold for the core clock tree.
  if {$clock eq "clk"} {
    if {$corner eq "SS" && [lindex $latest 1] > 595.0} { lappend failures "clk insertion delay over 595 ps" }
    if {$skew > 100.0} { lappend failures "clk skew over 100 ps" }
  }
}
close $sinks_file
if {![dict exists $late clk]} { lappend failures "no sink on clk" }
if {$setup < 0} { lappend failures "negative setup slack" }
if {$hold < 0} { lappend failures "negative hold slack" }

foreach failure $failures { say "FLAT FAIL $failure" }
if {[llength $failures]} {
  close $report
  exit 1
}
say "FLAT PASS"
close $report
