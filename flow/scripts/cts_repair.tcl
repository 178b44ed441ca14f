# Timing repair on the clock tree, both corners

read_db $::env(BUILD_DIR)/6_1_tree.odb
source flow/scripts/corners.tcl
source flow/$::env(LEVEL)/settings.tcl

source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
estimate_parasitics -placement

# Port budgets follow the tree through the mean register arrival, which the
# SDC takes when it is read, so it comes after the parasitics.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
report_worst_slack -max
report_worst_slack -min

# Setup
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement

# Hold
# Hold buffers come in LVT and RVT only, so the SLVT share does not grow.
# The margin covers the 4 to 6 ps by which hold inside a block reads worse
# in flat timing. The top's scan hops between its spine's far ends and the
# middle take about 9,000 buffers, over the stock cap of 20% of the cells.
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
global_connect
check_placement

write_db $::env(BUILD_DIR)/6_cts.odb

estimate_parasitics -placement
source flow/scripts/stage_report.tcl
write_stage_report 6_cts
