include = ["signoff/zrwa_top.limits.toml", "signoff/zrwa_top-$revision.sources.toml"]
name = "zrwa_top-$revision"
design = "design.json"

[vars]
revision = "a"

[files]
synth = "build/zrwa_top-$revision/synth/synth.v"
odb = "build/zrwa_top-$revision/final/final.odb"
gds = "build/zrwa_top-$revision/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zrwa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrwa_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

# The partitions, hardened from their own runs; views are written one
# corner a session from each final database
[[macro]]
name = "zrwa_bank"
lef = "build/zrwa_bank/abstract/zrwa_bank.lef"
gds = "build/zrwa_bank/final/final.gds"
lib = { slow = "build/zrwa_bank/abstract/zrwa_bank_ss.lib", typical = "build/zrwa_bank/abstract/zrwa_bank_tt.lib", fast = "build/zrwa_bank/abstract/zrwa_bank_ff.lib" }

[[macro]]
name = "zrwa_merge"
lef = "build/zrwa_merge-$revision/abstract/zrwa_merge.lef"
gds = "build/zrwa_merge-$revision/final/final.gds"
lib = { slow = "build/zrwa_merge-$revision/abstract/zrwa_merge_ss.lib", typical = "build/zrwa_merge-$revision/abstract/zrwa_merge_tt.lib", fast = "build/zrwa_merge-$revision/abstract/zrwa_merge_ff.lib" }
