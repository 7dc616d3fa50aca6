include = ["signoff/hosta_tra.limits.toml", "signoff/outline_$limits.limits.toml", "signoff/outline_$outline.toml"]
name = "hosta_tra-$outline"
design = "$design"

# The outline's own file sets its build folder. The ECO on the narrow
# outline (-D outline=eco) keeps the narrow limits and takes the patched
# RTL and its synthesis from build/eco.
[vars]
outline = "base"
limits = "$outline"
design = "design.json"
synth = "build/flow/1_synth.v"

# Every outline has the base's synthesis
[files]
synth = "$synth"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# The bridge's request and acknowledge levels and the interrupt level each
# cross through a two-flop tra_sync
[[crossing]]
scheme = "synchroniser"
from = ["irq_level", "u_apb_bridge.acknowledge", "u_apb_bridge.request"]
reason = "four-phase request and acknowledge levels of the APB bridge, and the interrupt level, each through tra_sync"

# The payload is loaded at the edge that raises request and held until
# acknowledge is seen, and the response is loaded at the edge that raises
# acknowledge and held until request falls. The other side takes each
# only once that level has passed its synchroniser.
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write_q", "u_apb_bridge.address_q", "u_apb_bridge.wdata_q", "u_apb_bridge.strb_q", "u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "APB payload and response, held while the request or acknowledge level is up and read behind that level's synchroniser"

# Both resets are asserted asynchronously and released through
# tra_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_reset_sync.release_n"]
reason = "core reset, released through tra_reset_sync"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_apb_bridge.u_preset_sync.release_n"]
reason = "APB reset, released through tra_reset_sync"

# The interface specification ignores the APB protection bits
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "apb_pprot is ignored: every register accepts every protection type"

# Scan flops, chains and the scan_out gates come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and scan_out is rewired to the chains"

# Power and static drop: the supply sources over each outline are in
# signoff/outline_$outline.toml

# Faults of the project's own checks (scripts/checks.mk). Each build
# damages the check's default input in the copy, so the paths follow
# CHECKS_DB, CHECKS_FLOORPLAN_DB, CHECKS_SCAN_CHAINS and CHECKS_RTL, which
# each outline's file names.

[[fault]]
name = "outline_shrunk"
build = "tests/checks/make_bad_inputs.sh utilisation $floorplan $floorplan"
command = "make OUTLINE=$outline check-utilisation"
says = "FAIL, starting utilisation"
needs = ["$floorplan"]

[[fault]]
name = "slvt_third"
build = "tests/checks/make_bad_inputs.sh slvt $placed $placed"
command = "make OUTLINE=$outline check-slvt"
says = "more than 28%"
needs = ["$placed"]

[[fault]]
name = "free_running_flops"
build = "tests/checks/make_bad_inputs.sh free_running $placed $placed"
command = "make OUTLINE=$outline check-idle-power"
says = "more than 15%"
needs = ["$placed"]

[[fault]]
name = "lost_reset"
build = "tests/checks/make_bad_inputs.sh reset $rtl $rtl"
command = "make OUTLINE=$outline check-reset-x"
says = "are X or Z after reset"

[[fault]]
name = "scan_chain_cut"
build = "env SCAN_CHAINS=$chains tests/checks/make_bad_inputs.sh scan $placed $placed"
command = "make OUTLINE=$outline check-scan-shift"
says = "a chain does not shift its pattern to scan_out"
needs = ["$placed", "$chains"]

[[fault]]
name = "clock_branch_delayed"
build = "tests/checks/make_bad_inputs.sh clock_branch $build/6_final.odb $build/6_final.odb"
command = "make OUTLINE=$outline check-clock-tree CHECKS_DB=$build/6_final.odb"
says = "clk slow skew"
needs = ["$build/6_final.odb"]

[[fault]]
name = "clock_branch_late"
build = "tests/checks/make_bad_inputs.sh clock_branch $build/6_final.odb $build/6_final.odb"
command = "make OUTLINE=$outline check-clock-tree CHECKS_DB=$build/6_final.odb"
says = "clk slow insertion delay"
needs = ["$build/6_final.odb"]

[[fault]]
name = "clock_leaf_downsized"
build = "tests/checks/make_bad_inputs.sh clock_leaf $build/6_final.odb $build/6_final.odb"
command = "make OUTLINE=$outline check-clock-slew CHECKS_DB=$build/6_final.odb"
says = "pins over the limit of 80 ps"
needs = ["$build/6_final.odb"]

# The sweep's fence after an abort cut to one cycle, below the sum banks'
# latency, so that a demand of the aborted reallocation reaches the next
# one. Only the bound checker sees it; the ports' bench still passes.
[[fault]]
name = "fence_below_latency"
build = "sed -i 's/localparam SNAP_FENCE = 8;/localparam SNAP_FENCE = 1;/' rtl/hosta_tra.v"
command = "env BUILD=build/inside tb/inside.sh +test=abort"
says = "stale demand taken by pass 1"
