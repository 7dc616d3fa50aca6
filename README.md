# Hosta-TRA

Hosta-TRA is the tenant aggregate rate allocator of a 400G SmartNIC. It keeps the exact sum of the congestion-control rates of each of 512 tenants' flows, and on every reallocation it gives each tenant its demand up to its cap plus a weighted water-filling share of the capacity that the caps leave unused. It is one flat block on ASAP7 at 900 MHz, with twelve single-port SRAMs (fakeram), a rate-update port on the west edge, an allowance port on the east edge and APB4 on the north edge.

![Routed block, signal metal: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan; the wide bands are supply straps](runs/routed.png)

**The block is not signed off.** The RTL is frozen, and the block has been built to a routed GDS. The whole `signoff run` on it (runs/signoff.rst) ended in `SIGNOFF OPEN`: 25 checks passed, and four failed, each listed in `signoff/pending` (one setup endpoint 1.4 ps short, slew on a few high-fanout nets, clock-pin slew at 37 registers, and the static drop on VSS).

## Targets and results

Each figure names the run that gave it. The function figures come from `signoff run --only lock,design,bench,coverage,mutants` on the frozen RTL (commit c330bcc) with the bench of commit 71fb1cc. The layout figures come from the whole `signoff run` on the final layout of the flow at commit fe0c617 (`runs/signoff.rst`, `runs/signoff.csv`), and the own checks from `make checks CHECKS_DB=build/flow/6_final.odb` on that layout. `make signoff` on a clean clone of commit ffc67ef rebuilt the same layout and gave the same figures. `runs/README.rst` holds the table of layout runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained update rate | at most 200 cycles per 100 updates | 200 | `signoff --only bench`, `+test=workload` |
| Longest reallocation | at most 2,600 cycles | 2,144 | same |
| One-bank stream in the first pass | stated in the specification (at most 300) | 263.2 | `+test=coalesce` |
| Bench runs | all pass | 12 of 12, and on both netlists | `signoff run` (bench, gatesim) |
| Line and branch coverage | at least 90% | 99.5% and 98.8% | `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff run` (mutants) |
| Cell count | planned about 22,000 (see below) | 21,812 synthesised with 12 SRAMs, 27,090 standard cells in the final layout | `signoff run` (size, placement) |
| Starting utilisation | 51% | 50.84% | `make check-utilisation` |
| Outline | 1.5:1, wide east-west | 184.5 x 124.2 um die, core 180.1 x 119.9 um | `signoff run` (placement) |
| Setup, `func` | 0 ps or better at SS | -1.4 ps at SS (one endpoint, missed), +261.1 ps at TT, +364.5 ps at FF | `signoff run` (slack) |
| Setup, `shift` | 0 ps or better | +6,057 ps at SS | same |
| Hold, both modes | 0 ps or better at SS and FF | +7.0 ps at SS, +3.9 ps at TT, +5.3 ps at FF | same |
| Slew, capacitance | Liberty's and the SDC's limits | slew over 320 ps at 107 pins (SS) by up to 37 ps (missed); capacitance met | `signoff run` (electrical) |
| Clock-pin slew | at most 60 ps at TT | 76.0 ps at 37 of 3,872 pins (missed) | `signoff run` (clocks) |
| Port-register skew | within 5% of the period | 10.4 ps on `clk` | same |
| Clock skew, SRAM pins included | at most 56 ps (5%) | 69.2 ps slow (missed), 47.7 ps fast | `make check-clock-tree` |
| Clock insertion delay | at most 333 ps (30%) | 379.0 ps slow (missed), 229.0 ps fast | same |
| SLVT share | at most 28% of cells | 1.19% | `make check-slvt` |
| Idle power | at most 15% of full load | 7.41% (0.521 mW against 7.030 mW, typical corner, extracted parasitics) | `make check-idle-power` |
| Four-state reset | no control output unknown | pass | `make check-reset-x` |
| Scan shift | every chain shifts | 8 chains, 3,865 flops, pass | `make check-scan-shift` |
| Static IR drop | 2.5% per rail | VDD 1.66%, VSS 3.47% (missed), 35.3 mW workload power | `signoff run` (power, ir) |
| Routing, DRC, LVS, antennas | clean | clean (ASAP7 has no antenna rules) | `signoff run` (routing, drc, lvs, antenna) |
| Whole `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: slack, electrical, clocks, ir fail and are listed as pending | `runs/signoff.rst` |

The plan estimated 48,000 cells. The first synthesis gave 17,140 cells with a 16-entry coalescing file and 21,824 with 32, the largest accepted size, so `COAL_ENTRIES` is 32 and the planned size is corrected to about 22,000 cells. Nothing was added to reach the estimate.

This is a flat block, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c330bcc (`Set COAL_ENTRIES to 32`). From there on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Open items

* Four sign-off checks fail on the first routed layout (`runs/signoff.rst`, `signoff/pending`). One setup endpoint in the coalescing file's merge misses by 1.4 ps at SS. 107 pins on a few high-fanout nets, the scan enable among them, are up to 37 ps over the 320 ps slew limit, because global route repaired them on estimated wires. 37 register clock pins have up to 76 ps of slew at TT, against 60. VSS drops 3.47% at the south-west SRAMs, against 2.5%, where the grid is farthest from the VSS bumps.
* A build with a fix for each of the four failures (denser M8 and M9 straps, which an OpenROAD drop estimate put at 1.40% on VSS, larger clock buffers at the end of the tree's delay chains, slew and setup margins) routed clean but its ECO route did not converge, so none of the fixes is in the flow yet (`runs/closure_trial.rst`).
* The clock tree misses the block's own skew and insertion-delay targets at the slow corner (`signoff/pending`). The worst clock slew, 132.9 ps at the slow corner in both modes, is at the input of the buffer that feeds a flow-table SRAM's clock pin.
* The clock-tree checks have no planted fault yet, because they pass only on a database whose tree meets its targets.
* The ECO stage's route walks the whole block on every pass (about 11 minutes a pass on eight threads), however few nets it routes again.
* The second place of the merge queue is filled only by `+test=merge_tail`, during the first pass, where the snapshot reads it. No test has a `TENANT_SUM` read taken while it is full. The SymbiYosys harness in `tests/formal/` asks whether that can happen, and neither its proof nor its cover finished, so the question is open. The mutant that drops the second place from the sum banks' busy term (27) survives.
* Mutant survivors that no test catches: a start held a cycle by a parameter read (15, where the specification gives no exact start cycle), the second place in the sum banks' busy term (27, above), `apb_prdata` between transfers (91, undefined by APB4), and two that reload registers with the value they already hold (108, 109).
* The stale-demand guard after an abort rests on the sweep's fence (8 cycles) being longer than the sum banks' latency (3 cycles); the sweep does not compare the returned tenant.
* The outline is still computed from each synthesis, and is to be fixed in `flow/hosta_tra/floorplan.tcl` before the narrow outline is derived from it.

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

It runs `signoff run signoff/hosta_tra.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement with its checks of constraints, macros, supplies and floorplan targets, and `signoff run --early` on the placed database.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `global`, `place` | synthesis, floorplan with scan flops and grid, global placement with scan chains, placement with timing repair |
| `make cts`, `route`, `gds` | clock tree with its repair; global and detailed route; fill, extraction, ECO, final database and GDS |
| `make checks` | the project's own checks (utilisation, SLVT share, idle power, four-state reset, scan shift, clock tree, clock slew) |
| `make signoff` | everything from a clean checkout to GDS (about three hours on eight cores, most of it in detailed route and the ECO's route), then the whole `signoff run` and the own checks |
| `make model` | the two Murphi models (outside CI) |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes, not their dates.
