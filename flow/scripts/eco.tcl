# Routed ECO: slew and hold at the extracted parasitics

read_db $::env(BUILD_DIR)/8_route.odb
source flow/scripts/corners.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1

# A net named like an instance reads back wrongly from SPEF: the reader
# takes the net's inner nodes, NAME:N, for pins of the instance NAME, and
# drops their parasitics (STA-1652). The trunk halves' nets were so named
# until 6_1_tree of r1. Such a net gets the suffix _net.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}

source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/8_route.spef
}

# The SDC's port budgets name the register nearest the mean clock arrival
# (at_mean_arrival), chosen when the SDC is read, so it is read once the
# parasitics are in. Read before them, the choice missed the sign-off's at
# FF: the first r2 top's hold repair left pt_data paths at +6.7 ps by its own
# reading, where sign-off read -7.0 ps on 26 endpoints.
read_sdc constraints/$::env(LEVEL).func.sdc
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Slew
# The scan enable's long nets broke the slew limit at the fast corner by up
# to 10 ps. repair_design passes over nets under case analysis, so the case
# is lifted while it runs. The nets are routed again below, which took 27
# scan enable pins 7 ps over once more, so the repair keeps a 20% margin.
# It runs inside the incremental global route: nets that it made before
# -start_incremental got no guides, and the detailed router left five of
# them without a wire, without a violation (r1).
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold
repair_timing -hold -hold_margin 15 -max_buffer_percent 30

# Only new and resized cells may move in legalization, so the other cells
# keep their wires.
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "new or resized cells: [llength $changed]"

# Every signal wire is routed again along its guides: a detailed route
# over the existing wires loaded them as well and stood at 600,000
# violations in its first pass.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/8_2_eco_drc.rpt -verbose 1

# Every signal net with two pins or more has a wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted signal nets: [llength $unrouted] [lrange $unrouted 0 9]"
if {[llength $unrouted]} { exit 1 }
global_connect

write_db $::env(BUILD_DIR)/8_2_eco.odb

# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_2_eco.spef
