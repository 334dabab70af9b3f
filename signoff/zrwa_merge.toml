include = "signoff/zrwa_merge.limits.toml"
name = "zrwa_merge-$revision"
design = "designs/zrwa_merge.json"

[vars]
revision = "a"

[files]
synth = "build/zrwa_merge-$revision/synth/synth.v"
odb = "build/zrwa_merge-$revision/final/final.odb"
gds = "build/zrwa_merge-$revision/final/final.gds"

[[macro]]
name = "fakeram_256x64"
