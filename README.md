# Hosta-TRA

Hosta-TRA is the tenant aggregate rate allocator of a 400G SmartNIC. It keeps the exact sum of the congestion-control rates of each of 512 tenants' flows, and on every reallocation it gives each tenant its demand up to its cap plus a weighted water-filling share of the capacity that the caps leave unused. It is one flat block on ASAP7 at 900 MHz, with twelve single-port SRAMs (fakeram), a rate-update port on the west edge, an allowance port on the east edge and APB4 on the north edge. It is delivered in two outlines: the base outline for the first chip-level trial, and the narrow outline for tapeout, whose east edge is 16.848 um further west and which is built from the base's frozen, scan-stitched netlist.

![Narrow outline, routed, signal metal: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan; SRAMs in grey, and the M8 and M9 supply straps outlined in grey](runs/narrow_routed.png)

**Both outlines are signed off.** The RTL is frozen, and the committed flow builds both outlines to a routed GDS. The base outline (184.464 x 124.2 um) gave `SIGNOFF PASS` in `signoff run --record` on the layout of `make signoff` at commit 1268b20 (`runs/base_closure.rst`), and again with `--release` (`runs/release.rst`). The narrow outline (167.616 x 124.2 um), built from the base's frozen scan-stitched netlist, gave `SIGNOFF PASS` with `--release` at commit 2662fee (`runs/narrow.rst`, `runs/release.rst`). Every own check passes on both, and `signoff/pending` is empty.

## Targets and results

Each figure names the run that gave it. Base: `signoff run --record` at commit ad2bc4d on the layout that `make signoff` built at commit 1268b20, and the own checks of that `make signoff` run. Narrow: `signoff run -D outline=narrow --record` at commit 9ea845a on the layout that `make OUTLINE=narrow` built (stages to fill at commit 46a0ed1, the ECO at commit 6fa42af, whose script commit 04b8681 restored), and `make OUTLINE=narrow checks` on it. The function figures are the same for both outlines (frozen RTL of commit c330bcc, bench of commit 558fcbb). `runs/README.rst` holds the table of layout runs.

| Target | Limit | Base | Narrow | Run |
|---|---|---|---|---|
| Sustained update rate | at most 200 cycles per 100 updates | 200 | same RTL | `signoff run` (bench), `+test=workload` |
| Longest reallocation | at most 2,600 cycles | 2,144 | same RTL | same |
| One-bank stream in the first pass | stated in the specification (at most 300) | 263.2 | same RTL | `+test=coalesce` |
| Bench runs | all pass | 12 of 12, and on both netlists | 12 of 12, and on both netlists | `signoff run` (bench, gatesim) |
| Line and branch coverage | at least 90% | 99.5% and 98.8% | same RTL | `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | same RTL | `signoff run` (mutants) |
| Cell count | planned about 22,000 (see below) | 21,812 synthesised with 12 SRAMs | the base's netlist, frozen | `signoff run` (size, frozen) |
| Frozen netlist | logic, ports and pin order of the base's scan-stitched netlist | (start) | 0 changes to logic, ports and pin order | `signoff run` (frozen) |
| Starting utilisation | 51% base, 56% narrow | 50.84% | 56.25% | `make check-utilisation` |
| Outline | die at most 22,911 um2 base, 20,850 um2 narrow (locked) | 184.464 x 124.2 um (22,910 um2) | 167.616 x 124.2 um (20,818 um2) | `signoff run` (goals) |
| Pins | north, south, west unchanged; east moved with the edge, same order | (reference) | 194 signal pins checked: north, west in place (no south pins), 42 east pins 16.848 um west in order; pass | `make OUTLINE=narrow check-pins` |
| Setup, `func` | 0 ps or better | +17.0 SS, +265.9 TT, +382.9 FF | +20.6 SS, +261.3 TT, +362.8 FF | `signoff run` (slack) |
| Setup, `shift` | 0 ps or better | +6,111 SS | +5,926 SS | same |
| Hold, `func` | 0 ps or better at SS, TT and FF | +37.7 SS, +23.2 TT, +9.2 FF | +35.6 SS, +22.1 TT, +12.3 FF | same |
| Hold, `shift` | same | +17.1 SS, +15.8 TT, +9.2 FF | +8.3 SS, +10.1 TT, +7.6 FF | same |
| Slew, capacitance | Liberty's 320 ps and the SDC's limits | met, worst slew 267.4 ps (SS) | met, worst slew 290.4 ps (SS), 311.0 ps (FF) | `signoff run` (electrical) |
| Clock-pin slew | at most 60 ps at TT | 48.4 ps | 41.5 ps | `signoff run` (clocks) |
| Port-register skew | within 5% of the period | 12.8 ps on `clk` at SS | 17.2 ps | same |
| Clock skew, SRAM pins included | at most 56 ps (5%) | 48.2 ps slow, 43.0 ps fast | 47.0 ps slow, 34.5 ps fast | `make check-clock-tree` |
| Clock insertion delay | at most 333 ps (30%) | 301.7 ps slow, 194.1 ps fast | 301.8 ps slow, 187.7 ps fast | same |
| SLVT share | at most 28% of cells | 1.16% | 1.22% | `make check-slvt` |
| Idle power | at most 15% of full load | 6.82% | 6.85% | `make check-idle-power` |
| Four-state reset | no control output unknown | pass | pass (same RTL) | `make check-reset-x` |
| Scan shift | every chain shifts | 8 chains, pass | 8 chains, pass (the base's chains) | `make check-scan-shift` |
| Static IR drop | 2.5% per rail | VDD 0.92%, VSS 1.28%, 35.5 mW | VDD 0.84%, VSS 1.30%, 35.6 mW | `signoff run` (power, ir) |
| Routing, DRC, LVS, antennas | clean | clean (ASAP7 has no antenna rules) | clean | `signoff run` (routing, drc, lvs, antenna) |
| Whole `signoff run` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `runs/base_closure.rst`, `runs/narrow.rst`, `runs/release.rst` |

The plan estimated 48,000 cells. The first synthesis gave 17,140 cells with a 16-entry coalescing file and 21,824 with 32, the largest accepted size, so `COAL_ENTRIES` is 32 and the planned size is corrected to about 22,000 cells. Nothing was added to reach the estimate.

This is a flat block, so flat timing across a hierarchy does not apply.

## Release 1.0

Release 1.0 is commit 2662fee. Its layouts are the base's from `make signoff` at commit 1268b20 and the narrow outline's from `make OUTLINE=narrow` (stages to fill at commit 46a0ed1, the ECO at commit 6fa42af). The release commit's flow gives the same content keys for every stage of both, so `make gds` and `make OUTLINE=narrow gds` on it rebuilt nothing. `signoff run --release` on the release commit gave `SIGNOFF PASS` for `hosta_tra-base` (31 checks) and for `hosta_tra-narrow` (32 checks) (`runs/release.rst`). `signoff/pending` is empty.

`make signoff` was not run end to end on the release commit. The two outlines were built by the same targets in separate folders, the narrow one beside the base's route, and the whole `make signoff` (about three and a half hours) has been run only for the base, at commit 1268b20.

## RTL freeze

The RTL is frozen at commit c330bcc (`Set COAL_ENTRIES to 32`). From there on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message. Neither outline's closure changed it.

## Open items

* The ECO stage's route walks the whole block for a few nets (about an hour on ten threads for the narrow outline's two), and both problems that it met on the narrow outline are worked around rather than understood. It stopped with `DRT-1231` on `u_coal_file.delta[1][98]/SE`, 55 um from the one new cell, and cleared only once the nets of every cell within a micron had been routed again. It then ended at its eight-pass limit with 261 markers of the clock nets' non-default rule (double spacing against the rails on M1 and M2), which sign-off's routing check, on the technology rules, and its drc passed (`runs/narrow.rst`).
* The narrow outline's worst slew, 311.0 ps at FF on the scan enable's tree at the east end, is 9 ps under Liberty's 320 ps limit; its worst `shift` hold at FF is +7.6 ps.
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
* The own `check-clock-slew` judges nothing, because the constraints set no `-clock_path` slew limit. Sign-off's `clocks` check holds register clock pins to 60 ps at TT. The clock-tree check has two planted faults (a delayed leaf branch, for skew and for insertion delay); the clock-slew check has none.
* The LEF abstract lists the implant layers (LVTN, LVTP, SLVTN, SLVTP) among its obstructions, as OpenROAD's `write_abstract_lef` writes them.
* The SRAMs have a typical timing view only, so every figure through an SRAM at SS and FF is an estimate; the base's worst hold at FF (+9.2 ps, the flow table's read enable into an SRAM) is such a path.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, allocation, resets: what a user of the block sees |
| [doc/specification.rst](doc/specification.rst) | units, pipeline, coalescing file, drain, sweep, clocks, resets, gating, size, floorplan of both outlines, scan |
| [doc/integration.rst](doc/integration.rst) | what the chip's owner needs: outlines and pins by edge, port budgets, clocks and insertion delays, resets, scan, supplies and the assumed bumps, views |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [views/](views/) | LEF abstract and Liberty models at SS, TT and FF of each outline (`make views-commit`) |
| [runs/pins.csv](runs/pins.csv) | every pin of both outlines side by side (`make OUTLINE=narrow pin-report`) |
| [model/](model/) | Python reference model (`REFERENCE.rst`) and Murphi protocol models (`README.rst`) |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with pytest, rumur for `make model`, and `signoff`, the sign-off command, which judges every result. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, run by CI (`.ci/run`), is

    make ci

It runs `signoff run signoff/hosta_tra.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the bench with the bound stale-demand checker (`tb/inside.sh`), the flow through global placement with its checks of constraints, macros, supplies and floorplan targets, and `signoff run --early` on the placed database.

Each target builds the base outline in `build/flow`; with `OUTLINE=narrow` it builds the narrow outline in `build/narrow`, from the base's `build/flow/3_1_global.odb`.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `global`, `place` | synthesis, floorplan with scan flops and grid, global placement with scan chains, placement with timing repair (the narrow outline starts at its floorplan) |
| `make cts`, `route`, `gds` | clock tree with its repair; global and detailed route; fill, extraction, ECO, final database and GDS |
| `make checks` | the project's own checks (utilisation, SLVT share, idle power, four-state reset, scan shift, clock tree, clock slew), logs in `build/checks` or `build/checks-narrow` |
| `make views` | hand-off views of the final layout in the build folder's `views/`: LEF abstract, netlist, standalone SDC by mode, SPEF and a Liberty model at SS, TT and FF, each read back; `make views-commit` copies the LEF and Liberty files to `views/OUTLINE/` |
| `make OUTLINE=narrow check-pins`, `pin-report` | the narrow outline's pins held to the base's, and `runs/pins.csv` |
| `make signoff` | both outlines from a clean checkout to GDS, the narrow one beside the base from the base's global placement (about three hours), then for each its views, the whole `signoff run` and the own checks, and for the narrow one its pin check and pin report |
| `make model` | the two Murphi models (outside CI) |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes, not their dates.
