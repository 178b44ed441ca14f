# ras_top, functional mode (ps, fF)

# Core and APB clocks, asynchronous to each other
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan is held off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Settings and status cross through request and acknowledge handshakes behind
# two-flop synchronizers, so each crossing needs only a bound on its own delay.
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

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Point input from the geometry block
set point_inputs [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$core_outside -max 360 $point_inputs
set_input_delay {*}$core_outside -min 0 $point_inputs
set_output_delay {*}$core_outside -max 360 [get_ports pt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pt_ready]

# Pixel output to the output block
set pixel_outputs [get_ports {px_valid px_data[*] px_last}]
set_input_delay {*}$core_outside -max 450 [get_ports px_ready]
set_input_delay {*}$core_outside -min 0 [get_ports px_ready]
set_output_delay {*}$core_outside -max 450 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets, half the period of their clocks. Both reach asynchronously cleared
# synchronizers and keep their recovery and removal checks.
set_input_delay {*}$core_outside -max 454.5 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 5000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# Scan and test ports, half the period of their chain's clock. Chain 9 runs
# through the APB flops on pclk, every other chain on clk.
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10] scan_in[11] scan_in[12]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_outside -max 454.5 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 454.5 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]
