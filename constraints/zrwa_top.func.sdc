# zrwa_top, functional mode (ps, fF)

# Clocks. axi_clk is exactly twice the core period, so that the timer sees
# the rising edges aligned; both stay within the specified periods.
create_clock -name core_clk -period 1066.65 [get_ports core_clk]
create_clock -name axi_clk -period 2133.3 [get_ports axi_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not their test bypass
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the chip's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers, and the
# delay outside is the period less the budget inside
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# West edge: commands and responses, 480 ps inside
set west_inputs [get_ports {cmd_valid cmd_data[*] rsp_ready}]
set_input_delay {*}$core -max 586.7 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports {cmd_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$core -max 586.7 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# South edge: copy descriptors and completions, 430 ps inside
set south_inputs [get_ports {cpy_ready fcmp_valid fcmp_data[*]}]
set_input_delay {*}$core -max 636.7 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set south_outputs [get_ports {cpy_valid cpy_data[*] fcmp_ready}]
set_output_delay {*}$core -max 636.7 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# North edge: AXI4-Lite on axi_clk, 1.0 ns inside
set axi_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set_input_delay {*}$axi -max 1133.3 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
  axil_rdata[*] axil_rresp[*]}]
set_output_delay {*}$axi -max 1133.3 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# East edge: test ports, half the period of their chain's clock
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 533.3 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 533.3 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$axi -max 533.3 [get_ports scan_in[1]]
set_input_delay {*}$axi -min 0 [get_ports scan_in[1]]
set_output_delay {*}$axi -max 533.3 [get_ports scan_out[1]]
set_output_delay {*}$axi -min 0 [get_ports scan_out[1]]

# East edge: the reset pins are asynchronous to both clocks. Each reaches
# only its synchronizer's first stage, within one core cycle, and its hold
# check is void because the first stage may resolve either way.
set_max_delay 1066.7 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# Hold is not checked on the asynchronous reset pins, as said above
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
