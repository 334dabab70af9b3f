include = "signoff/zrwa_bank.limits.toml"
design = "designs/zrwa_bank.json"

[files]
synth = "build/zrwa_bank/synth/synth.v"
odb = "build/zrwa_bank/final/final.odb"
gds = "build/zrwa_bank/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
