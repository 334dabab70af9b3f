# zrwa_top, functional mode, with a planted fault for the flat timing check
source constraints/zrwa_top.func.sdc

# Uncertainty beyond the core cycle, so that every setup and hold check fails
set_clock_uncertainty -setup 2000 [all_clocks]
set_clock_uncertainty -hold 2000 [all_clocks]
