# zrwa_merge, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 1066.65 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation, and the macros' typical-only views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Test controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset path and the scan inputs are in functional form
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the partition's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers. A budget
# is the share of the 1066.7 ps cycle used inside the merge, and the delay
# outside is the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Copy descriptors and completions, straight to and from the chip's south
# pins 4 um below: 350 ps of the chip's 430 ps inside, 80 ps left for the
# top's port buffers in the channel under the merge. cpy_ready enables the
# whole descriptor register, which 330 ps did not hold (11.6 ps short after
# routing).
set south_inputs [get_ports {cpy_ready fcmp_valid fcmp_data[*]}]
set_input_delay {*}$core -max 716.7 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set south_outputs [get_ports {cpy_valid cpy_data[*] fcmp_ready}]
set_output_delay {*}$core -max 716.7 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Walk read data from the top's register beside the merge, 850 ps inside
set walk_inputs [get_ports {wlk_rvalid wlk_rdata[*]}]
set_input_delay {*}$core -max 216.7 $walk_inputs
set_input_delay {*}$core -min 0 $walk_inputs

# Flush start, walk and cleanup requests and answers to and from the banks
# through the top, 300 ps inside. With the bank's 250 ps the top keeps
# 516.7 ps for its selection and about 250 um of wire.
set bank_inputs [get_ports {banks_ready fls_valid fls_zone[*] fls_tag[*] wlk_ready cln_ready cln_done[*] cln_refused[*]}]
set_input_delay {*}$core -max 766.7 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set bank_outputs [get_ports {fls_ready wlk_valid wlk_word_read wlk_zone[*] wlk_word[*] cln_valid cln_zone[*]}]
set_output_delay {*}$core -max 766.7 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# FLUSH_DONE, completion events and the open count to the top, 300 ps inside
set top_outputs [get_ports {fdn_valid fdn_zone[*] fdn_tag[*] fdn_error cmp_error cmp_error_zone[*] cmp_taken open_flushes[*]}]
set_output_delay {*}$core -max 766.7 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs
set_input_delay {*}$core -max 766.7 [get_ports fdn_ready]
set_input_delay {*}$core -min 0 [get_ports fdn_ready]

# Reset from the top's reset register, 450 ps inside: it closes the port
# registers one edge ahead of the merge's own reset register
set_input_delay {*}$core -max 616.7 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Test ports, 300 ps inside
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 766.7 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 766.7 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
