# Timing of an ECO'd level, read back from its database in a new session

read_db $::env(BUILD_DIR)/9_final.odb
source flow/scripts/corners.tcl
source eco/leakage_settings.tcl
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/9_final.spef
}
read_sdc constraints/$::env(LEVEL).func.sdc

proc worst {scene side args} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Margins
set margins [dict get $setup_margin_ps $::env(LEVEL) $::env(REV)]
set inputs [get_ports [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk pclk scan_en test_mode}} continue
  get_full_name $port
}]]
set figures [dict create \
  setup [worst slow max] \
  inputs [worst slow max -from $inputs] \
  outputs [worst slow max -to [all_outputs]] \
  hold [worst fast min]]
puts [format "read back: setup %.1f ps, inputs %.1f ps, outputs %.1f ps, hold at the fast corner %.1f ps" \
  {*}[dict values $figures]]
set failed {}
if {[dict get $figures setup] < [dict get $margins internal]} { lappend failed "setup under [dict get $margins internal] ps" }
foreach group {inputs outputs} {
  if {[dict get $figures $group] < [dict get $margins port]} { lappend failed "$group under [dict get $margins port] ps" }
}
if {[dict get $figures hold] < 0} { lappend failed "hold at the fast corner negative" }

source flow/scripts/stage_report.tcl
write_stage_report 9_final
if {[llength $failed]} {
  puts "LEAKAGE REPORT FAIL: [join $failed {; }]"
  exit 1
}
puts "LEAKAGE REPORT PASS"
