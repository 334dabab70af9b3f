# zrwa_bank, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 1066.65 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation, and the macros' typical-only views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Test controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset path and the scan inputs are in functional form
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the partition's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers. A budget
# is the share of the 1066.7 ps cycle used inside the bank, and the delay
# outside is the rest. Ports get 300 ps inside, which leaves the top 734 ps
# for its paths to and from bank 3 across about 540 um of spine, and 434 ps
# between a bank and the merge beside the merge's own 300 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Requests from the front end
set request_inputs [get_ports {req_valid req_op[*] req_lane_mask[*] req_lanes[*] req_wtag[*] req_tag[*]}]
set_input_delay {*}$core -max 766.7 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs

# Results and credits to the front end
set result_outputs [get_ports {res_* req_credit bank_ready}]
set_output_delay {*}$core -max 766.7 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Walk and cleanup requests from the merge
set merge_inputs [get_ports {wlk_valid wlk_word_read wlk_zone[*] wlk_word[*] cln_valid cln_zone[*]}]
set_input_delay {*}$core -max 766.7 $merge_inputs
set_input_delay {*}$core -min 0 $merge_inputs

# Flush start ready, 300 ps inside like the other ports: it loads only the
# flush-start register
set_input_delay {*}$core -max 766.7 [get_ports fls_ready]
set_input_delay {*}$core -min 0 [get_ports fls_ready]

# Flush starts, walk read data and cleanup answers to the merge
set merge_outputs [get_ports {fls_valid fls_zone[*] fls_tag[*] wlk_ready wlk_rvalid wlk_rdata[*] cln_ready cln_done
  cln_refused}]
set_output_delay {*}$core -max 766.7 $merge_outputs
set_output_delay {*}$core -min 0 $merge_outputs

# Reset from the top's reset register, 450 ps inside: it closes every port
# register of the bank one edge ahead of the bank's own reset register
set_input_delay {*}$core -max 616.7 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 766.7 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 766.7 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
