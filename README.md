# Hosta-TRA

Hosta-TRA is the tenant aggregate rate allocator of a 400G SmartNIC. It keeps the exact sum of the congestion-control rates of each of 512 tenants' flows, and on every reallocation it gives each tenant its demand up to its cap plus a weighted water-filling share of the capacity that the caps leave unused. It is one flat block on ASAP7 at 900 MHz, with twelve single-port SRAMs (fakeram), a rate-update port on the west edge, an allowance port on the east edge and APB4 on the north edge. It is delivered in two outlines: the base outline for the first chip-level trial, and the narrow outline for tapeout, whose east edge is 16.848 um further west and which is built from the base's frozen, scan-stitched netlist. Release 1.1 adds one interrupt bit, `INT_STATUS.ABORTED`, to the narrow outline by a functional ECO on its routed database. Release 1.2 puts 48 clusters of spare cells into the narrow outline, so that a fix after tapeout can be made in metal alone, and applies release 1.1's ECO on top of it. Release 1.3 is such a fix: four spare gates mask `upd_ready`, `alw_valid`, `apb_pready` and `irq` with their domain's synchronised reset, so that nothing is handed over from the second clock edge of a reset on.

![Narrow outline, routed, signal metal: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan; SRAMs in grey, and the M8 and M9 supply straps outlined in grey](runs/narrow_routed.png)

**Release 1.3.** The reset masks of `upd_ready`, `alw_valid`, `apb_pready` and `irq` are made in eight spare cells of release 1.1's ECO'd narrow database, in metal alone, and `signoff run -D outline=reset_eco --record` on that layout gives `SIGNOFF PASS` (30 checks), and `--release` at ffb238b `SIGNOFF PASS` (31 checks), with `frozen` holding ports, pins, pin order, outline, clock tree, placement and base layers and no cell added, removed, moved or resized. Every own check passes and no pin moved. It was built and judged in a clean clone of e25b37a, whose `make signoff` rebuilt the base, the narrow outline and release 1.1's ECO with release 1.2's databases exactly (base and ECO `SIGNOFF PASS`, narrow `SIGNOFF OPEN` on the same `tool:` row), then pulled to the release 1.3 commits. `make signoff` on a clean clone of ffb238b, with an empty build folder, then ran end to end as one command with the new level in it, in 5 h 10 min with status 0: `SIGNOFF PASS` for all four levels in its own `signoff run` (base 30 checks, narrow 31, ECO 31, reset ECO 31), every own check and the three pin checks passing, and every final database equal to the earlier build's (`runs/release_1_3.rst`, "One build of all four levels").

**Narrow outline signed off.** Sign-off's `frozen` check counts the narrow outline's 48 spare flops as added registers. `signoff/outline_narrow.toml` lists them under `frozen.except` with its reason, as `signoff help closing` gives for an added flop, and `make check-spares` holds each of them to its cluster. On release 1.2's narrow database (md5 269478cf), in the release 1.3 clone pulled to ffb238b, `signoff run -D outline=narrow --record` gives `SIGNOFF PASS` (30 checks) and `--release` gives `SIGNOFF PASS` (31 checks). The `tool:` row that held the item open is removed, and `signoff/pending` with it (`runs/release_1_3.rst`, "The narrow outline's frozen check").

**Release 1.2.** `make signoff` on a clean clone of commit 5b6c866 builds the base, the narrow outline with 48 spare clusters, and release 1.1's ECO on it, with every own check and both pin checks passing. Run again in that clone at commit 54fccc4, which adds the new views and records and changes no stage, it gives `SIGNOFF PASS` for `hosta_tra-base` (30 checks) and `hosta_tra-eco` (31 checks) and `SIGNOFF OPEN` for `hosta_tra-narrow`. It was open on sign-off's `frozen` check, which counts the 48 spare flops as added logic; they are now listed under `frozen.except` and the narrow outline passes (above; `runs/release_1_2.rst`).

**Release 1.1.** `make signoff` on a clean clone of commit 68297a7 builds both outlines and release 1.1's ECO on the narrow one, and its own sign-off runs give `SIGNOFF PASS` for `hosta_tra-base`, `hosta_tra-narrow` and `hosta_tra-eco`, with every own check passing and no pin moved by the ECO (`runs/release_1_1.rst`). The two outlines' databases are release 1.0.1's, exactly.

**Release 1.0.1.** Both outlines are built by one `make signoff` from a clean checkout in about two hours, with `SIGNOFF PASS` for `hosta_tra-base` and `hosta_tra-narrow` in that run's own `signoff run` (clean clone of commit 8e308cc), and the same layouts give `SIGNOFF PASS` in `signoff run --record` and `--release` (`runs/release_1_0_1.rst`). Every own check passes on both, the clock-slew check against a real limit (80 ps at SS on every pin of both trees), and the router's reports of both outlines' main and ECO routes end with no marker.

## Targets and results

Each figure names the run that gave it. The first three columns come from `make signoff` on a clean clone of commit 5b6c866 with an empty build folder (the release 1.2 build, `runs/release_1_2.rst`): its own `signoff run` on each level and its own checks. `make signoff` on a clean clone of e25b37a (the release 1.3 build, `runs/release_1_3.rst`) gave the same databases and figures for those three, except the `shift` setup slack, which sign-off 1.6d reports as in the table. The narrow column's `frozen` and whole-run rows come from `signoff run -D outline=narrow --record` and `--release` in that clone pulled to ffb238b, on the same database. The last column comes from that clone pulled to 0e3edfa: `make OUTLINE=reset_eco` for the layout, views and own checks, and `signoff run -D outline=reset_eco --record`. The base's databases are release 1.0.1's exactly, so its figures are release 1.0.1's. The function figures of the base and the narrow outline are those of the frozen RTL (commit c330bcc) and bench (commit 558fcbb), and the ECO's those of the patched RTL and bench (`eco/`). Release 1.1's narrow and ECO figures are in `runs/release_1_1.rst`, and `runs/README.rst` holds the table of layout runs.

| Target | Limit | Base | Narrow (1.2, with spares) | Narrow with the ECO (1.2) | Reset ECO (1.3) | Run |
|---|---|---|---|---|---|---|
| Sustained update rate | at most 200 cycles per 100 updates | 200 | same RTL | 200, patched RTL | 200, twice-patched RTL | `signoff run` (bench), `+test=workload` |
| Longest reallocation | at most 2,600 cycles | 2,144 | same RTL | 2,144 | 2,144 | same |
| One-bank stream in the first pass | stated in the specification (at most 300) | 263.2 | same RTL | 263.2 | 263.2 | `+test=coalesce` |
| Bench runs | all pass | 12 of 12, and on both netlists | 12 of 12, and on both netlists | 12 of 12 on the patched RTL and the ECO's netlist (`abort_interrupt` added) | 12 of 12 on the twice-patched RTL and the ECO's netlist (`reset_outputs` added) | `signoff run` (bench, gatesim) |
| Line and branch coverage | at least 90% | 99.5% and 98.8% | same RTL | 99.5% and 98.8% | 99.5% and 98.8% | `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | same RTL | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 | `signoff run` (mutants) |
| Cell count | planned about 22,000 (see below); sign-off bound 33,000 synthesised | 21,812 synthesised with 12 SRAMs | the base's netlist, frozen | 21,686 synthesised from the patched RTL (the equivalence reference only) | 21,729 synthesised from the twice-patched RTL (the equivalence reference only) | `signoff run` (size, frozen) |
| Frozen netlist | logic, ports and pin order of the base's scan-stitched netlist | (start; `3_1_global.odb` identical to release 1.0's) | logic, ports and pin order: 0 changes, with the 48 spare flops listed under `frozen.except` | 18 cells added; none removed, moved or resized; ports, pins, pin order, outline, clock tree and placement kept | no cell added, removed, moved or resized; ports, pins, pin order, outline, clock tree, placement and base layers kept; 18 nets rerouted | `signoff run` (frozen) |
| Spare cells | about 2% of the placed cells; every cell within about 15 um of a cluster, half that over the control logic | none | 48 clusters, 912 cells (3.2%); worst 12.0 um over the logic, 6.1 um over the control logic; pass | the same 48, untouched; pass | 8 used (4 INVx1, 4 NOR2x1 in clusters 06, 29 and 47), the rest untouched; worst 12.0 um and 6.1 um; pass | `make check-spares` |
| Starting utilisation | 51% base, 56% narrow | 50.84% | 56.25% (56.75% with the spares) | 56.25% (the narrow floorplan) | 56.25% (the narrow floorplan) | `make check-utilisation`, `make check-spares` |
| Outline | die at most 22,911 um2 base, 20,850 um2 narrow (locked) | 184.464 x 124.2 um (22,910 um2) | 167.616 x 124.2 um (20,818 um2) | the narrow outline's | the narrow outline's | `signoff run` (goals) |
| Pins | north, south, west unchanged; east moved with the edge, same order | (reference) | 194 signal pins checked: north, west in place (no south pins), 42 east pins 16.848 um west in order; pass | no pin moved (against the narrow final database); pass | no pin moved (against release 1.1's final database); pass | `make OUTLINE=narrow check-pins` |
| Setup, `func` | 0 ps or better | +19.8 SS, +270.5 TT, +389.7 FF | +20.4 SS, +267.4 TT, +365.6 FF | +20.5 SS, +267.4 TT, +365.6 FF | +20.5 SS, +206.4 TT, +274.8 FF | `signoff run` (slack) |
| Setup, `shift` | 0 ps or better | +1,094 SS | +1,097 SS | +1,097 SS | +1,097 SS | same |
| Hold, `func` | 0 ps or better at SS, TT and FF | +41.3 SS, +25.5 TT, +15.3 FF | +37.1 SS, +24.1 TT, +12.5 FF | +37.1 SS, +24.1 TT, +12.4 FF | +37.1 SS, +24.1 TT, +12.3 FF | same |
| Hold, `shift` | same | +15.4 SS, +16.8 TT, +13.3 FF | +23.0 SS, +18.6 TT, +12.5 FF | +23.0 SS, +18.5 TT, +12.4 FF | +23.2 SS, +17.6 TT, +12.3 FF | same |
| Slew, capacitance | Liberty's 320 ps and the SDC's limits | met, worst slew 256.4 ps (SS) | met, worst slew 249.5 ps (SS), 257.1 ps (FF) | met, worst slew 249.5 ps (SS), 257.1 ps (FF) | met, worst slew 259.5 ps (SS, the reset net into `spare_29_nor2_0`), 257.1 ps (FF) | `signoff run` (electrical) |
| Scan-enable slew | at most 288 ps (90% of Liberty's) at every corner | 73.9 ps SS, 67.1 TT, 64.3 FF (release 1.0.1) | under 257.1 ps, the worst slew of any pin | under 257.1 ps | under 259.5 ps | `runs/release_1_0_1.rst` ("Scan enable"), `signoff run` (electrical) |
| Clock-path slew | at most 80 ps at SS, TT and FF (SDC, `-clock_path`), every pin of both trees | 61.2 SS, 56.9 TT, 54.9 FF | 67.7 SS, 60.5 TT, 59.5 FF | 67.8 SS, 60.5 TT, 59.5 FF | 67.8 SS, 60.5 TT, 59.5 FF | `make check-clock-slew` |
| Clock-pin slew | at most 60 ps at TT (registers) | 37.4 ps | 44.7 ps | 44.7 ps | 44.7 ps | `signoff run` (clocks) |
| Port-register skew | within 5% of the period | 12.5 ps on `clk` at SS | 18.4 ps | 18.4 ps | 18.3 ps | same |
| Clock skew, SRAM pins included | at most 56 ps (5%) | 47.8 ps slow, 34.5 ps fast | 43.1 ps slow, 27.3 ps fast | 43.1 ps slow, 27.4 ps fast | 43.1 ps slow, 27.4 ps fast | `make check-clock-tree` |
| Clock insertion delay | at most 333 ps (30%) | 293.3 ps slow, 181.4 ps fast | 296.5 ps slow, 181.3 ps fast | 296.5 ps slow, 181.4 ps fast | 296.5 ps slow, 181.4 ps fast | same |
| SLVT share | at most 28% of cells | 1.28% | 1.48% | 1.48% | 1.48% | `make check-slvt` |
| Idle power | at most 15% of full load | 6.83% | 6.78% | 6.81% | 6.81% | `make check-idle-power` |
| Four-state reset | no control output unknown | pass | pass (same RTL) | pass (patched RTL) | pass (twice-patched RTL) | `make check-reset-x` |
| Scan shift | every chain shifts | 8 chains, pass | 8 chains, pass (the base's chains; 48 spare flops left out) | 8 chains, pass (chain 2 at 541 flops; 48 spare flops left out) | 8 chains, pass (as the ECO's; 48 spare flops left out) | `make check-scan-shift` |
| Static IR drop | 2.5% per rail | VDD 0.92%, VSS 1.28%, 35.5 mW | VDD 0.84%, VSS 1.30%, 35.6 mW | VDD 0.84%, VSS 1.30%, 35.6 mW | VDD 0.84%, VSS 1.30%, 35.6 mW | `signoff run` (power, ir) |
| Router markers | 0 after the main route and after the ECO's | 0 and 0 | 0 after the main route (7 passes); the timing ECO had nothing to route | 0 after the ECO's route (4 passes) | 0 after the ECO's route (3 passes) | `make signoff` (logs of 5_2_route and 6_1_eco) |
| Routing, DRC, LVS, antennas | clean | clean (ASAP7 has no antenna rules) | clean | clean | clean | `signoff run` (routing, drc, lvs, antenna) |
| Whole `signoff run` | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks, `--record`; 31 with `--release`) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (30 checks, `--record`; 31 with `--release`) | `runs/release_1_2.rst`, `runs/release_1_3.rst` |

The plan estimated 48,000 cells. The first synthesis gave 17,140 cells with a 16-entry coalescing file and 21,824 with 32, the largest accepted size, so `COAL_ENTRIES` is 32 and the planned size is corrected to about 22,000 cells. Nothing was added to reach the estimate.

This is a flat block, so flat timing across a hierarchy does not apply.

## Release 1.0.1

Release 1.0.1 is commit 0324892. It changes no RTL and no stage before the clock tree: the base's `3_1_global.odb`, rebuilt from an empty build folder, is identical to release 1.0's, and so is the scan-stitched netlist that the narrow outline keeps. It changes the following, each recorded in `runs/release_1_0_1.rst`:

* Both modes' SDC carry `set_max_transition -clock_path 80` (60 ps at TT, derived in the specification), and the clock tree is built to it. The SRAM clock legs, which reached 97 ps, run on M5 or from a repeater beside the pin, and `make check-clock-slew` judges the limit at every pin of both trees at three corners, with a planted fault.
* The tree's non-default rule (double spacing) applies only from M4 up, on trunk nets and SRAM legs. Release 1.0's narrow ECO route, which ended with 261 markers of that rule beside the rails and met `DRT-1231`, is replaced by routes that end clean in their first pass; the ECO's retry is taken out.
* The scan enable's leaves hold at most 24 pins each, and its worst pin fell from 311 ps to 118 ps.
* `make signoff` builds both outlines in about two hours (release 1.0's took more than five and a half): the router's work fell with the rule, and the two outlines route side by side on eight and seven threads. Each outline's own checks have their own folder.

`signoff run --release` at commit 0324892 on the release build's layouts gave `SIGNOFF PASS` for `hosta_tra-base` (30 checks) and for `hosta_tra-narrow` (31 checks, `frozen` included). `make signoff` on a clean clone of commit 8e308cc (release 1.0.1 and its records) took 2 h 09 min and gave `SIGNOFF PASS` for both outlines in its own sign-off runs, with every own check passing and the release build's databases repeated exactly.

Release 1.0 is commit 2662fee.

## Release 1.1

Release 1.1 adds `INT_STATUS` bit 6 `ABORTED` and its enable in `INT_ENABLE` bit 6 (`doc/interface.rst`), so that software can tell an aborted reallocation from a completed one by the interrupt alone. It is a functional ECO on the narrow outline's final database, and the frozen RTL, scripts and databases of both outlines stay as they are, so `make` still rebuilds release 1.0.1. Nothing changes at the ports. Its record is `runs/release_1_1.rst`.

* The RTL and bench change is `eco/rtl.patch` and `eco/tb.patch`, applied by make to a copy in `build/eco/src`. The new run `abort_interrupt` aborts in each pass, with a start and with nothing running, and checks clearing, `INT_ENABLE` gating `irq`, and both resets. The unit bench `tests/unit/apb_tb.sv` checks the cycles that the ports cannot reach.
* `eco/abort_interrupt.tcl` adds two scan flops and sixteen gates in free sites beside the register block, stitches the flops into chain 2 (now 541 flops), and routes only the 34 nets of the new cells. Its route ended clean after four passes.
* `make signoff` builds the ECO after the narrow outline and judges it with `signoff run -D outline=eco`, which keeps the narrow limits, holds the ECO to the narrow final database (`[frozen]`: ports, pins, pin order, outline, clock tree and placement, with the two flops excepted as new clock sinks), and proves it against the patched RTL and its synthesis. `views/eco/` holds its LEF and Liberty models.
* `signoff run -D outline=eco --release` on that build's ECO layout gave `SIGNOFF PASS` (31 checks), from a checkout of commit eee0a06, whose configuration and flow are the release commit's.

![ECO cells (red) beside the register block in the routed narrow outline](runs/eco_detail.png)

## Release 1.2

Release 1.2 places 48 clusters of spare cells in the narrow outline, the tapeout database, in a stage of its own after global placement (`flow/spares.tcl`, `build/narrow/3_1_spares.odb`). A cluster holds seventeen LVT gates and one scan flop at the smallest drives that the flow allows, with a tie cell of each level, and the clusters stand on tiles of at most 19 um over every row region and half that over the control logic (specification, "Spare cells", where the count is derived). Inputs are tied, outputs are open, gates are `dont_touch`, and the flops are free for the tree builder and on no chain or clock net. `make check-spares` holds every cluster to that and to the distance figure on the narrow and ECO final databases, and fails on two planted faults. The scan shift check leaves the spare flops out by name and says how many. Release 1.1's ECO runs on the new database by its own script, which now keeps the spares' `dont_touch` (`eco/README.rst`). The base outline and its databases are release 1.0.1's. Its record is `runs/release_1_2.rst`.

`signoff run -D outline=eco --release` at commit 54fccc4 on that build's ECO layout gave `SIGNOFF PASS` (31 checks). The same with `-D outline=narrow` gave `SIGNOFF FAIL` with 30 checks passed and `frozen` failed on the spare flops, since the release bars take no pending row. Release 1.2's flow is commit 5b6c866, and its views and records are at 54fccc4.

![The narrow outline after the clock tree, spare clusters in green](runs/narrow_placed.png)

## Release 1.3

Release 1.3 masks `upd_ready` and `alw_valid` with the core's synchronised reset and `apb_pready` and `irq` with the APB side's. Each of these outputs comes from a register that the synchronised reset clears only at the second clock edge after the pin falls, so at that edge an update or an allowance word could still be handed over, an APB transfer could complete, and `irq` was still high. With the masks the four outputs are low at every edge from the second after a reset falls (`doc/interface.rst`, "Reset and initialisation"). Only release 1.3's layout carries this: the base outline, the narrow outline and release 1.1's ECO do not. Its record is `runs/release_1_3.rst`.

* The RTL and bench change is `eco/reset_rtl.patch` and `eco/reset_tb.patch`, applied by make after release 1.1's patches to a copy in `build/reset_eco/src`. The new run `reset_outputs` sweeps both resets over 32 phases of their clocks with updates offered back to back, a word offered, a transfer held and `irq` high, and checks the four outputs at every edge from the second after the fall. On release 1.1's sources it fails at edge 2 on all four outputs.
* `eco/reset_outputs.tcl` makes the change on the tapeout database, release 1.1's ECO on the narrow outline with spares, in eight spare cells and metal alone. For each output an inverter and a NOR2 of one cluster take the net that fed the port buffer and the nearest net of the reset's tree, and the port buffer takes the NOR2's output. The script proves each tapped net by walking from the port buffer to the register, and only the 18 nets whose pins changed are routed again.
* `make signoff` builds it after release 1.1's ECO and judges it with `signoff run -D outline=reset_eco`, with the narrow limits, `[frozen]` against release 1.1's final database (ports, pins, pin order, outline, clock tree, placement and base layers), goals of no cell added, removed, moved or resized, and `equiv` and `rtl` against the twice-patched RTL and its synthesis. `views/reset_eco/` holds its LEF and Liberty models, and its pins are held to release 1.1's.

Every ECO script and patch in `eco/` is still part of the build, since release 1.3 starts from release 1.1's final database.

![Release 1.3's spare cells (red) at the upd_ready port buffer on the west edge, and their routing](runs/reset_eco_upd_ready.png)

## RTL freeze

The RTL is frozen at commit c330bcc (`Set COAL_ENTRIES to 32`). From there on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Neither outline's closure changed it. The changes of releases 1.1 and 1.3 are patches in `eco/`, outside the frozen RTL.

## Open items

* The cause of release 1.0's `DRT-1231` is inferred from the order of the router's messages, not traced; it has not come back in four ECO routes since the rule left M1 to M3.
* The tree stage's slew estimate of the SRAM legs and of long trunk nets differs from extraction by up to 13 ps either way, so only the final check judges them. The narrow outline's clock skew at SS is 52.2 ps (limit 56) and its worst hold is +5.8 ps at FF.
* An ECO's detailed route walks the whole block however small the change. In the release 1.2 build, release 1.1's ECO (34 nets) took 20 min 12 s in it, 3 min 49 s of pin access and 16 min 23 s of routing, on eight threads beside another sign-off run (`build/eco/logs/6_1_eco.log`), and the router rewrote 519 nets where 34 had lost their wires.
* The supply sources are an assumed regular bump array, not the chip's bump plan (specification, "Supply sources"). Over the narrow die the VDD pads at 160.96 um overhang its east edge by 1.3 um.
* A `TENANT_SUM` read can be taken while the second place of the merge queue is full. `+test=merge_tail` reaches that state during the first pass and checks the read against the model, and `tb/inside.sh` counts one such read in that run. The SymbiYosys read proof in `tests/formal/` (abc pdr, narrowed) did not end within 20 minutes, and cannot hold since the bench reaches the state; `tests/formal/README.rst` gives the runs.
* Mutant survivors, none of which changes anything the specification defines at the ports or registers (arguments from reading the RTL, not from a proof unless stated):
  * 15 holds a start while a PARAM or TENANT_DEMAND read is between request and acknowledge. The specification gives no start cycle for a held start, so a read that meets a start may return either snapshot.
  * 27 drops the second place from the sum banks' busy term. `tests/formal/queue_order.sby` proves by k-induction that the second place is never full while the head is empty, so the term equals the head's valid bit in every reachable state and the mutant is equivalent.
  * 91 clears `apb_prdata` on an idle `pclk` edge after a transfer. The value differs only while no read completes, where APB4 leaves it undefined.
  * 108 reloads `op_data` from the pending register while a pending write waits outside a reallocation, when it already holds that value or is unused.
  * 109 loads `address_q` at every gated `pclk` edge while `request` and the synchronised acknowledge are low. The core copies it only while the synchronised request is high, which ends before the next such edge, so the copied address is the same.
* The stale-demand guard after an abort rests on the sweep's fence (8 cycles) being longer than the sum banks' latency (3 cycles). The bound checker `tb/tra_tb_inside.sv`, run by `tb/inside.sh` in `make ci`, fails when pass 1 takes a demand of an earlier reallocation. With the fence cut to 1 cycle it fails on `+test=abort` while the ports' bench still passes (`[[fault]] fence_below_latency`). A fence of 2 cycles passed seeds 1 to 6 in a copy, so "longer than the latency" is a sufficient condition and not the exact one. The fence's branch for a request left over from the aborted pass (`rtl/tra_sweep.v`, lines 217 and 218) is reached by no run.
* The RTL also holds a start while a parameter read is in the parameter banks; the specification names only writes.
* Release 1.3: at the first edge after a reset falls, a register behind one of the four outputs can change as the synchronised reset rises, so the output can pulse for a moment. Receivers on the same clock do not see it; a receiver of `irq` on another clock could. A transfer whose setup phase comes at the first `pclk` edge after `prst_n` falls is answered with `apb_pslverr` after the reset (interface document).
* Release 1.3: the bench's update driver does not count an update as taken while `rst_n` is low, so on an earlier layout the update handed over at edge 2 is offered again, and only the `upd_ready` check of `reset_outputs` shows the fault. Its core resets all fall in the output pass, never in the first pass or with the coalescing file full. The masks add an inverter and a NOR2 to each output, and the worst clock-to-output arc grows to 777.9 ps at SS (`upd_ready`); the port budgets are still met.
* Release 1.2: the setup repair after the clock tree took 2,707 s on the narrow outline with spares, against 578 s without, with 1,200 moves against 606. The cause was not traced.
* The LEF abstract lists the implant layers (LVTN, LVTP, SLVTN, SLVTP) among its obstructions, as OpenROAD's `write_abstract_lef` writes them.
* The SRAMs have a typical timing view only, so every figure through an SRAM at SS and FF is an estimate.

* Release 1.1: the rule that a set of `ABORTED` wins over a clear in the same cycle cannot be reached from the ports, and is checked only by the unit bench, which sign-off's coverage and mutants do not count. No mutant of sign-off's draw fell in the new lines. The ECO's gates were written by hand, found by simulating signatures of the frozen netlist's nets, and are proved by `equiv` and `rtl` with `scan_en` at 0; their shift mode rests on the scan shift check.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, allocation, resets: what a user of the block sees |
| [doc/specification.rst](doc/specification.rst) | units, pipeline, coalescing file, drain, sweep, clocks, resets, gating, size, floorplan of both outlines, scan |
| [doc/integration.rst](doc/integration.rst) | what the chip's owner needs: outlines and pins by edge, port budgets, clocks and insertion delays, resets, scan, supplies and the assumed bumps, views |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [eco/](eco/README.rst) | the ECOs of releases 1.1 and 1.3: the RTL and bench patches, the layout scripts and their make targets |
| [views/](views/) | LEF abstract and Liberty models at SS, TT and FF of each outline and of each ECO (`make views-commit`) |
| [runs/pins.csv](runs/pins.csv) | every pin of both outlines side by side (`make OUTLINE=narrow pin-report`) |
| [model/](model/) | Python reference model (`REFERENCE.rst`) and Murphi protocol models (`README.rst`) |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with pytest, rumur for `make model`, and `signoff`, the sign-off command, which judges every result. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, run by CI (`.ci/run`), is

    make ci

It runs `signoff run signoff/hosta_tra.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the bench with the bound stale-demand checker (`tb/inside.sh`), the same sign-off checks, unit benches and model tests on the release 1.1 sources (`make ci-eco`) and on the release 1.3 sources (`make ci-reset-eco`), the flow through global placement with its checks of constraints, macros, supplies and floorplan targets, and `signoff run --early` on the placed database.

Each target builds the base outline in `build/flow`; with `OUTLINE=narrow` it builds the narrow outline in `build/narrow`, from the base's `build/flow/3_1_global.odb`, with `OUTLINE=eco` release 1.1's ECO in `build/eco`, from the narrow outline's `build/narrow/6_final.odb`, and with `OUTLINE=reset_eco` release 1.3's in `build/reset_eco`, from the ECO's `build/eco/6_final.odb`.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `global`, `place` | synthesis, floorplan with scan flops and grid, global placement with scan chains, placement with timing repair (the narrow outline starts at its floorplan, and places its spare cells between global placement and repair) |
| `make cts`, `route`, `gds` | clock tree with its repair; global and detailed route; fill, extraction, ECO, final database and GDS |
| `make checks` | the project's own checks (utilisation, SLVT share, idle power, four-state reset, scan shift, clock tree, clock slew, and the spares on the narrow outline and the ECO), logs in `build/checks` or `build/checks-OUTLINE` |
| `make views` | hand-off views of the final layout in the build folder's `views/`: LEF abstract, netlist, standalone SDC by mode, SPEF and a Liberty model at SS, TT and FF, each read back; `make views-commit` copies the LEF and Liberty files to `views/OUTLINE/` |
| `make OUTLINE=narrow check-pins`, `pin-report` | the narrow outline's pins held to the base's, and `runs/pins.csv` |
| `make signoff` | both outlines from a clean checkout to GDS, the narrow one beside the base from the base's global placement, release 1.1's ECO on the narrow one and release 1.3's on that, then for each its views, the whole `signoff run` and the own checks, and the pin checks of the narrow outline and both ECOs and the pin report |
| `make OUTLINE=eco gds`, `views`, `checks`, `check-pins` | the release 1.1 ECO on the narrow final database, its views, own checks, and its pins held to the narrow outline's |
| `make OUTLINE=reset_eco gds`, `views`, `checks`, `check-pins` | the release 1.3 ECO on release 1.1's final database, its views, own checks, and its pins held to those of its start |
| `make eco-src`, `eco-synth`, `eco-bench`, `ci-eco` | the patched copy of the sources, its synthesis (the ECO's equivalence reference), and its benches (`eco/README.rst`); `reset-eco-src`, `reset-eco-synth`, `reset-eco-bench` and `ci-reset-eco` do the same for release 1.3 |
| `make eco-trial` | the timing ECO stage at a 20 ps hold margin, in a folder of its own |
| `make model` | the two Murphi models (outside CI) |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes, not their dates.
