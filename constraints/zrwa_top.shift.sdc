# zrwa_top, scan shift (ps, fF)

# Clocks, both shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset synchronizers pass the reset pins straight through
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the chip's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port gets half of the 10 ns shift cycle, counted from the mean clock
# arrival of its chain's clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

set axi_inputs [get_ports {axil_* scan_in[1]} -filter "direction == input"]
set core_inputs [get_ports -filter "direction == input" {cmd_* rsp_* cpy_* fcmp_* scan_en test_mode scan_in[0] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs

set axi_outputs [get_ports {axil_* scan_out[1]} -filter "direction == output"]
set core_outputs [get_ports -filter "direction == output" {cmd_* rsp_* cpy_* fcmp_* scan_out[0] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# The reset pins drive the logic through the synchronizers' test bypass.
# They are held steady through a shift, so they keep only the functional
# mode's bound of one core cycle.
set_max_delay 1066.7 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# Hold is not checked on the reset pins, which the tester holds through a shift
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
