# Outlines (um), signal routing layers and placement density of every build.
# Partition origins in the top and their outlines stay on the 0.192 um period.

# The bank's height follows its netlist at 52% at the start of placement:
# 145.728 um after the rewrite-rate repair (52.0%), and 147.648 um once the
# in-flight table reuses slots (52.8% at 145.728 um). Its y origin in the top
# stays, and the top's rows take any strip above it.
zrwa_bank.die = 128.256 147.648
zrwa_bank.layers = M2 M6
zrwa_bank.density = 0.60

zrwa_merge-a.die = 87.936 54.720
zrwa_merge-a.layers = M2 M6
zrwa_merge-a.density = 0.60
# Setup margin of placement's repair, in ps. The merge's tree clocks its
# input-port registers up to 37 ps before the mean arrival that the port
# budgets count from. With 10 ps the placed +11.6 ps became -12.2 ps after the
# tree (floorplan revision). With 40 ps the routed merge missed by 1.9 ps
# (revision A) and 19.0 ps (revision B), both from fdn_ready into fls_ready,
# whose clock came 28 and 37 ps before the mean, and with 70 ps by 2.9 and
# 17.7 ps on the same path, so the clock tree stage now delays such
# registers (flow/port_skew.tcl) and the margin stays at 40 ps.
zrwa_merge-a.place_margin = 40

# Revision B: the merge loses the 3.648 um strip
zrwa_merge-b.die = 87.936 51.072
zrwa_merge-b.layers = M2 M6
zrwa_merge-b.density = 0.60
zrwa_merge-b.place_margin = 40
# Repair rounds on placed-wire parasitics with full global routes, as the top
# (flow/grt.tcl): the incremental router stopped with GRT-0229
zrwa_merge-b.grt_repair = full

zrwa_top-a.die = 548.736 218.304
zrwa_top-a.layers = M2 M7
zrwa_top-a.density = 0.50

zrwa_top-b.die = 548.736 214.656
zrwa_top-b.layers = M2 M7
zrwa_top-b.density = 0.50
