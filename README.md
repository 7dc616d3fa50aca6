# Hosta-TRA

Hosta-TRA is the tenant aggregate rate allocator of a 400G SmartNIC. It keeps the exact sum of the congestion-control rates of each of 512 tenants' flows, and on every reallocation it gives each tenant its demand up to its cap plus a weighted water-filling share of the capacity that the caps leave unused. It is one flat block on ASAP7 at 900 MHz, with twelve single-port SRAMs (fakeram), a rate-update port on the west edge, an allowance port on the east edge and APB4 on the north edge.

![Placed block after the clock tree: SRAMs grey, registers dark blue, logic light blue, buffers orange, clock tree red](runs/placed.png)

**The block is not signed off.** The RTL is frozen, and the block has been built through the clock tree and global route, where it meets setup and hold with estimated parasitics. Detailed routing, the GDS and the whole sign-off run have not finished yet (see Open items).

## Targets and results

Each figure names the run that gave it. The function figures come from `signoff run --only design,bench,coverage,mutants` on the frozen RTL (commit c330bcc, bench of commit fba6a6d), the layout figures from the flow at commit 45c77da, and the own checks from `make checks` on those databases. `runs/README.rst` holds the table of layout runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained update rate | at most 200 cycles per 100 updates | 200 | `signoff --only bench`, `+test=workload` |
| Longest reallocation | at most 2,600 cycles | 2,144 | same |
| One-bank stream in the first pass | stated in the specification (at most 300) | 263.2 | `+test=coalesce` |
| Bench runs | all pass | 12 of 12 | `signoff --only design,bench` |
| Line and branch coverage | at least 90% | 98.7% and 98.1% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants` |
| Cell count | planned about 22,000 (see below) | 21,824 with 12 SRAMs | `make synth` |
| Starting utilisation | 51% | 50.84% | `make check-utilisation` |
| Outline | 1.5:1, wide east-west | 184.5 x 124.2 um die, core 180.1 x 119.9 um | `make floorplan` |
| Setup, `func`, slow corner | 0 ps or better | +5.2 ps (global route, estimated parasitics) | `make route` (global-route stage) |
| Setup, `shift`, slow corner | 0 ps or better | +1,100 ps (global route) | `make route` (global-route stage) |
| Hold, fast corner, both modes | 0 ps or better | +7.6 ps (global route) | `make route` (global-route stage) |
| Clock skew, SRAM pins included | at most 56 ps (5%) | 88.3 ps slow, 82.3 ps fast (missed) | `make check-clock-tree`, global route |
| Clock insertion delay | at most 333 ps (30%) | 427.1 ps slow (missed) | same |
| SLVT share | at most 28% of cells | 0.06% (placed) | `make check-slvt` |
| Idle power | at most 15% of full load | 3.05% (0.142 mW against 4.670 mW, placed, typical corner, estimated parasitics) | `make check-idle-power` |
| Four-state reset | no control output unknown | pass | `make check-reset-x` |
| Scan shift | every chain shifts | 8 chains, 3,865 flops, pass | `make check-scan-shift` |
| Static IR drop | 2.5% per rail | not yet measured | |
| DRC, LVS, antennas | clean | not yet measured; the detailed router was at 119 markers after its seventh pass | `make route`, `runs/detailed_route.rst` |
| Whole `signoff run` | SIGNOFF PASS | not yet run | |

The plan estimated 48,000 cells. The first synthesis gave 17,140 cells with a 16-entry coalescing file and 21,824 with 32, the largest accepted size, so `COAL_ENTRIES` is 32 and the planned size is corrected to about 22,000 cells. Nothing was added to reach the estimate.

This is a flat block, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c330bcc (`Set COAL_ENTRIES to 32`). From there on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Open items

* Detailed routing had not converged when this state was recorded: 12,067 markers after the initial pass, 119 after the seventh, with 11 to 17 minutes a pass (`runs/detailed_route.rst`). Fill, extraction, the timing ECO, the GDS and the whole sign-off run in both modes follow it in `make signoff`, and none of them has run yet, so `signoff/pending` lists no sign-off check yet.
* The clock tree misses the block's own skew and insertion-delay targets (`signoff/pending`). The worst clock slew, 183 ps at the slow corner, is at the input of the buffer that feeds a flow-table SRAM's clock pin, which also sets the latest sink.
* The clock-tree checks have no planted fault yet, because they pass only on a database whose tree meets its targets.
* The second place of the merge queue was never filled by any test. No stimulus reached it, and it has not been proved unreachable, so three mutants there and lines of `tra_upd_pipe.v` and `tra_sum_banks.v` stay uncovered.
* Mutant survivors that no test catches, each explained in the bench's record: a start delayed a cycle by a parameter read, `apb_prdata` between transfers (undefined by APB4), and three that reload registers with the value they already hold.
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
| `make checks` | the project's own checks (utilisation, SLVT share, idle power, four-state reset, scan shift, clock tree) |
| `make signoff` | everything from a clean checkout to GDS, then the whole `signoff run` and the own checks |
| `make model` | the two Murphi models (outside CI) |

`build/` may be a link to a cache folder. Each stage is redone when the content of its inputs changes, not their dates.
