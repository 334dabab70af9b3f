# Rotala-ZRWA top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                  # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 2.0              # 3% per rail in all, 1% of it inside each partition

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0667          # asynchronous reset inputs, one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz, 7,500 MT/s divided by eight
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.1333             # 468.75 MHz, synchronous to core_clk
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.032]

# West edge: 480 ps inside the block, so 586.7 ps outside
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.5867]
output_ns = [0.0, 0.5867]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.5867]
output_ns = [0.0, 0.5867]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# North edge: AXI4-Lite on axi_clk, 1.0 ns inside, so 1.1333 ns outside
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.1333]
output_ns = [0.0, 1.1333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# South edge: 430 ps inside the block, so 636.7 ps outside
[[timing.port]]
name = "cpy_*"
modes = ["func"]
input_ns = [0.0, 0.6367]
output_ns = [0.0, 0.6367]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "fcmp_*"
modes = ["func"]
input_ns = [0.0, 0.6367]
output_ns = [0.0, 0.6367]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# East edge and any other port: half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# Scan shift: every port gets half of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# Throughput and latency, from the workload run of the top-level bench
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3990                     # four lookups per cycle over all banks

[[goal]]
figure = "bench_bank_updates_per_kcycle"
min = 495                      # one update every two cycles in one bank

[[goal]]
figure = "bench_near_full_updates_per_kcycle"
min = 495                      # the same with 1 to 8 of a bank's slots free, rewrites of random sectors and of one sector over and over

[[goal]]
figure = "bench_full_bank_updates_per_kcycle"
min = 495                      # the same with every sector of the bank staged (rewrites in place)

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 8                        # west input to west output, without contention

# Outline fixed at RTL freeze: 548.736 x 218.304 um (revision B 214.656 um tall)
[[goal]]
figure = "die_area_um2"
max = 119800
