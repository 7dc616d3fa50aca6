include = "signoff/hosta_tra.limits.toml"
name = "hosta_tra-$outline"
design = "design.json"

[vars]
outline = "base"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# kit SRAMs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Clocks and resets have the same drivers as every other port
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/hosta_tra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hosta_tra.shift.sdc"]

# Scan flops, chains and the scan_out gates come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and scan_out is rewired to the chains"
