# Global route, with timing on its parasitics

read_db $::env(BUILD_DIR)/6_cts.odb
source flow/scripts/corners.tcl
source flow/$::env(LEVEL)/settings.tcl
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# Routing
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/7_groute_congestion.rpt -verbose

# Timing repair on global route parasitics
# Only LVT and RVT cells go in from here on.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_vt_swap
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/7_groute_congestion_repair.rpt
global_connect
check_placement

write_db $::env(BUILD_DIR)/7_groute.odb

estimate_parasitics -global_routing
source flow/scripts/stage_report.tcl
write_stage_report 7_groute
