# zrwa_bank, scan shift (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation, and the macros' typical-only views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Shift: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode, as the tester holds it through shift
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the partition's edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port gets 2.5 ns of the 10 ns shift cycle inside the bank, so that
# the top keeps 2.5 ns for its wiring beside the 5 ns outside the chip
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 7500 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 7500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
