include = "signoff/zrwa_bank.limits.toml"
design = "designs/zrwa_bank.json"

[files]
synth = "build/zrwa_bank/synth/synth.v"
odb = "build/zrwa_bank/final/final.odb"
gds = "build/zrwa_bank/final/final.gds"
