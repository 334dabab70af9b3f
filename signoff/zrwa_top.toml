include = "signoff/zrwa_top.limits.toml"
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

[[macro]]
name = "zrwa_bank"

[[macro]]
name = "zrwa_merge"
