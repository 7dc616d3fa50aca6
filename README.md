# Hosta-TRA

Hosta-TRA is the tenant aggregate rate allocator of a 400G SmartNIC. It keeps the exact sum of the congestion-control rates of each of 512 tenants' flows, and on every reallocation it gives each tenant its demand up to its cap plus a weighted water-filling share of the capacity that the caps leave unused. It is one flat block on ASAP7 at 900 MHz, with twelve single-port SRAMs (fakeram), a rate-update port on the west edge, an allowance port on the east edge and APB4 on the north edge.

![Routed block, signal metal: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan; SRAMs in grey, and the M8 and M9 supply straps outlined in grey](runs/routed.png)

**The block is not signed off.** The RTL is frozen, and the base outline (184.464 x 124.2 um) is built to a routed GDS by the committed flow. The whole `signoff run` on it (`runs/base_closure.rst`) ended in `SIGNOFF OPEN`: every check passed but `electrical`, where one net (37 loads) has 6 pins at SS and 9 at FF over the 320 ps slew limit, by up to 10 ps at SS and 21 ps at FF. That item is the one row in `signoff/pending`. Every own check passes.

## Targets and results

Each figure names the run that gave it. The layout figures come from the whole `signoff run --record` on the final layout of the base outline, built by the flow at commit b5d3232 (`runs/base_closure.rst`, `runs/signoff.csv`), and the own checks from `make checks CHECKS_DB=build/flow/6_final.odb` on that layout. The function figures come from the same run, with the frozen RTL of commit c330bcc and the bench of commit 558fcbb. `runs/README.rst` holds the table of layout runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained update rate | at most 200 cycles per 100 updates | 200 | `signoff run` (bench), `+test=workload` |
| Longest reallocation | at most 2,600 cycles | 2,144 | same |
| One-bank stream in the first pass | stated in the specification (at most 300) | 263.2 | `+test=coalesce` |
| Bench runs | all pass | 12 of 12, and on both netlists | `signoff run` (bench, gatesim) |
| Line and branch coverage | at least 90% | 99.5% and 98.8% | `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run` (mutants) |
| Cell count | planned about 22,000 (see below) | 21,812 synthesised with 12 SRAMs | `signoff run` (size) |
| Starting utilisation | 51% | 50.84% | `make check-utilisation` |
| Outline | die at most 22,911 um2 (locked) | 184.464 x 124.2 um die (22,911 um2), core 180.144 x 119.88 um | `signoff run` (goals, placement) |
| Setup, `func` | 0 ps or better | +15.1 ps at SS, +265.4 ps at TT, +387.3 ps at FF | `signoff run` (slack) |
| Setup, `shift` | 0 ps or better | +6,165 ps at SS | same |
| Hold, `func` | 0 ps or better at SS, TT and FF | +33.3 ps at SS, +22.4 ps at TT, +11.9 ps at FF | same |
| Hold, `shift` | same | +17.8 ps at SS, +15.0 ps at TT, +11.9 ps at FF | same |
| Slew, capacitance | Liberty's 320 ps and the SDC's limits | slew over 320 ps at 6 pins (SS, up to 329.9 ps) and 9 (FF, up to 340.6 ps), all on one net (missed, pending); capacitance met | `signoff run` (electrical) |
| Clock-pin slew | at most 60 ps at TT | 48.0 ps | `signoff run` (clocks) |
| Port-register skew | within 5% of the period | 12.5 ps on `clk` at SS | same |
| Clock skew, SRAM pins included | at most 56 ps (5%) | 47.3 ps slow, 43.3 ps fast | `make check-clock-tree` |
| Clock insertion delay | at most 333 ps (30%) | 301.4 ps slow, 193.7 ps fast | same |
| SLVT share | at most 28% of cells | 1.13% | `make check-slvt` |
| Idle power | at most 15% of full load | 6.82% (0.514 mW against 7.537 mW, typical corner, extracted parasitics) | `make check-idle-power` |
| Four-state reset | no control output unknown | pass | `make check-reset-x` |
| Scan shift | every chain shifts | 8 chains, pass | `make check-scan-shift` |
| Static IR drop | 2.5% per rail | VDD 0.92%, VSS 1.28%, 35.5 mW workload power | `signoff run` (power, ir) |
| Routing, DRC, LVS, antennas | clean | clean (ASAP7 has no antenna rules) | `signoff run` (routing, drc, lvs, antenna) |
| Whole `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: electrical fails and is listed as pending | `runs/base_closure.rst` |

The plan estimated 48,000 cells. The first synthesis gave 17,140 cells with a 16-entry coalescing file and 21,824 with 32, the largest accepted size, so `COAL_ENTRIES` is 32 and the planned size is corrected to about 22,000 cells. Nothing was added to reach the estimate.

This is a flat block, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c330bcc (`Set COAL_ENTRIES to 32`). From there on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Open items

* Slew on `net1637` (`signoff/pending`). Three fixes, each at its cause as far as it was found, left it over the limit (`runs/base_closure.rst`). Margins of 20% on slew at placement, after the tree and at global route took the first layout's 107 failing pins at SS to 21, all on this net. Its extracted slew is about twice its placement estimate (378 ps against 160 ps), and the resizer cannot repair on extracted wires: `repair_design` with the SPEF alone changed nothing (`EST-0027`), and on the global route's estimates it stopped with `RSZ-0074`. A `BUFx16f` driver in the ECO then took it to 330 ps at SS. Splitting the net's loads between two drivers before detailed route is the next step.
* The final layout was built by make in a clone of main, with the stages up to the clock tree taken from a build of the same scripts in the working checkout (their content keys match), and with the ECO and the stages after it built again once the ECO changed. `make signoff` on an empty build folder of the final commit has not been run yet.
* The narrow outline is not built yet. The hand-off views (`make views`) and the pin scripts were run on the first layout only.
* The ECO's route stopped with `DRT-1231` (a pin without an access point) in the closure trial and in one closure build, on flops whose cells and nets the ECO had not touched. The cause was not found. The final build's ECO did not meet it.
* The own `check-clock-slew` judges nothing, because the constraints set no `-clock_path` slew limit. Sign-off's `clocks` check holds register clock pins to 60 ps at TT. The clock-tree check has two planted faults (a delayed leaf branch, for skew and for insertion delay); the clock-slew check has none.
* Each pass of the ECO's route walks the whole block (8 to 11 minutes on eight threads), however few nets it routes again, and the first three passes always report about 420 metal-spacing markers between clock nets and supply rails, which the fourth clears.
* A `TENANT_SUM` read can be taken while the second place of the merge queue is full. `+test=merge_tail` reaches that state during the first pass and checks the read against the model, and `tb/inside.sh` counts one such read in that run. The SymbiYosys read proof in `tests/formal/` (abc pdr, narrowed) did not end within 20 minutes, and cannot hold since the bench reaches the state; `tests/formal/README.rst` gives the runs.
* Mutant survivors, none of which changes anything the specification defines at the ports or registers (arguments from reading the RTL, not from a proof unless stated):
  * 15 holds a start while a PARAM or TENANT_DEMAND read is between request and acknowledge. The specification gives no start cycle for a held start, so a read that meets a start may return either snapshot.
  * 27 drops the second place from the sum banks' busy term. `tests/formal/queue_order.sby` proves by k-induction that the second place is never full while the head is empty, so the term equals the head's valid bit in every reachable state and the mutant is equivalent.
  * 91 clears `apb_prdata` on an idle `pclk` edge after a transfer. The value differs only while no read completes, where APB4 leaves it undefined.
  * 108 reloads `op_data` from the pending register while a pending write waits outside a reallocation, when it already holds that value or is unused.
  * 109 loads `address_q` at every gated `pclk` edge while `request` and the synchronised acknowledge are low. The core copies it only while the synchronised request is high, which ends before the next such edge, so the copied address is the same.
* The stale-demand guard after an abort rests on the sweep's fence (8 cycles) being longer than the sum banks' latency (3 cycles). The bound checker `tb/tra_tb_inside.sv`, run by `tb/inside.sh` in `make ci`, fails when pass 1 takes a demand of an earlier reallocation. With the fence cut to 1 cycle it fails on `+test=abort` while the ports' bench still passes (`[[fault]] fence_below_latency`). A fence of 2 cycles passed seeds 1 to 6 in a copy, so "longer than the latency" is a sufficient condition and not the exact one. The fence's branch for a request left over from the aborted pass (`rtl/tra_sweep.v`, lines 217 and 218) is reached by no run.
* The RTL also holds a start while a parameter read is in the parameter banks; the specification names only writes.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, allocation, resets: what a user of the block sees |
| [doc/specification.rst](doc/specification.rst) | units, pipeline, coalescing file, drain, sweep, clocks, resets, gating, size, floorplan, scan |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [model/](model/) | Python reference model (`REFERENCE.rst`) and Murphi protocol models (`README.rst`) |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with pytest, rumur for `make model`, and `signoff`, the sign-off command, which judges every result. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, run by CI (`.ci/run`), is

    make ci

It runs `signoff run signoff/hosta_tra.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the bench with the bound stale-demand checker (`tb/inside.sh`), the flow through global placement with its checks of constraints, macros, supplies and floorplan targets, and `signoff run --early` on the placed database.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `global`, `place` | synthesis, floorplan with scan flops and grid, global placement with scan chains, placement with timing repair |
| `make cts`, `route`, `gds` | clock tree with its repair; global and detailed route; fill, extraction, ECO, final database and GDS |
| `make checks` | the project's own checks (utilisation, SLVT share, idle power, four-state reset, scan shift, clock tree, clock slew) |
| `make views` | hand-off views of the final layout: LEF abstract, netlist, standalone SDC by mode, SPEF and a Liberty model at SS, TT and FF |
| `make signoff` | everything from a clean checkout to GDS (about two and a half hours on eight to ten threads, most of it in detailed route and the ECO's route), then the whole `signoff run` and the own checks |
| `make model` | the two Murphi models (outside CI) |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes, not their dates.
