# Fill, final database, netlist, parasitics and timing

read_db $::env(ROUTED_DB)
source flow/scripts/corners.tcl
source flow/$::env(LEVEL)/settings.tcl

# Fill
# Filler cells only: decap cells carry M1 shapes that could break spacing
# to wires routed before them. Each gap takes the Vt of its neighbors.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

write_db $::env(BUILD_DIR)/9_final.odb
write_def $::env(BUILD_DIR)/9_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/9_final.v

# Parasitics
# One extraction serves both corners, since the kit has one set of rules.
# Each corner reads it on its own so that hold at the fast corner uses it.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/9_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/9_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc

# Timing
source flow/scripts/stage_report.tcl
write_stage_report 9_final
