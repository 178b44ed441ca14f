# ras_top, scan shift mode (ps, fF)

# Both clocks at the shift rate, still asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Shift mode holds scan enable and test mode on.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Each chain stays within one clock, and the functional crossings keep the
# bound of their handshakes.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound for the APB side into the core.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are unrelated, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Likewise from the APB side into the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have typical views only, so they carry double the derate.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {px_valid px_data[*] px_last}]

# Port budgets against the mean register clock arrival, 45% of the shift period
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# APB, its reset and scan chain 9 on pclk
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[9]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[9]}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Every other port on clk
set core_inputs [get_ports {rst_n pt_valid pt_data[*] px_ready scan_en test_mode scan_in[0] scan_in[1]
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10] scan_in[11]
  scan_in[12]}]
set core_outputs [get_ports {pt_ready px_valid px_data[*] px_last scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11]
  scan_out[12]}]
set_input_delay {*}$core_outside -max 4500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
