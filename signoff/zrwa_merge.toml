include = "signoff/zrwa_merge.limits.toml"
name = "zrwa_merge-$revision"
design = "designs/zrwa_merge.json"

[vars]
revision = "a"

[files]
synth = "build/zrwa_merge-$revision/synth/synth.v"
odb = "build/zrwa_merge-$revision/final/final.odb"
gds = "build/zrwa_merge-$revision/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zrwa_merge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrwa_merge.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Only the top-level bench uses these, which tests the merge where it stands
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Partition budgets (the specification, section Timing budgets)
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.6167]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "wlk_r*"
modes = ["func"]
input_ns = [0.0, 0.2167]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "cpy_*"
modes = ["func"]
input_ns = [0.0, 0.7367]
output_ns = [0.0, 0.7367]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "fcmp_*"
modes = ["func"]
input_ns = [0.0, 0.7367]
output_ns = [0.0, 0.7367]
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
