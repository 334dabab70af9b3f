# Rotala-ZRWA bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the partition's estimate of 22,000

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.032]

# Outline area at RTL freeze: 128.256 x 147.648 um; the height may follow the netlist at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18940
