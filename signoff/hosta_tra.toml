include = "signoff/hosta_tra.limits.toml"
name = "hosta_tra-$outline"
design = "design.json"

[vars]
outline = "base"

# kit SRAMs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
