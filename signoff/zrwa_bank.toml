include = "signoff/zrwa_bank.limits.toml"
design = "designs/zrwa_bank.json"

[files]
synth = "build/zrwa_bank/synth/synth.v"
odb = "build/zrwa_bank/final/final.odb"
gds = "build/zrwa_bank/final/final.gds"

# Scan flip-flops and chains come in after synthesis; the RTL declares the
# scan ports and ties the scan outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops at the floorplan and stitches the chains after global placement"

# A bank answers only OK or BUSY, so the upper status bit is a constant 0
# (the interface document, bank results)
[[allow]]
what = "constant_output"
names = ["res_status[1]"]
reason = "a bank answers only OK or BUSY, whose codes differ in bit 0 alone"

# Inputs without a load
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizers sit in the top; the port keeps the partitions' scan and test ports alike"

[[mode]]
name = "func"
sdc = ["constraints/zrwa_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrwa_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Only the top-level bench uses it, which tests the bank where it stands
[[macro]]
name = "fakeram_256x64"

# Partition budgets: 300 ps of the cycle inside the bank, the rest for the
# spine paths of the top (the specification, section Timing budgets)
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.6167]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7667]
output_ns = [0.0, 0.7667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"
