Closure of the base outline
===========================

The first whole sign-off run (``signoff.rst``) failed ``slack``,
``electrical``, ``clocks`` and ``ir``, and missed the block's own skew and
insertion-delay targets. Each class below was fixed at the stage where it
arises and judged there before the build went on.

Static IR drop
--------------

Sign-off's ``ir`` check on the first layout read::

  fail drop/VSS: 3.47 % (at most 2.5), 24.3 mV at u_flow_table.ft[0].u_sram.u_macro (16.52, 23.4)
  pass drop/VDD: 1.66 %

The drop map, as the maximum in each cell of a 6 x 4 grid over the die
(mV, north up), shows a slope across the whole block towards the
south-west corner, on both rails:

.. code-block:: text

   VSS, M8/M9 at 21.6 um              VSS, M8/M9 at 7.2 um
   17.2 13.0 11.2  7.9  9.3  6.5       8.3  6.6  5.8  4.0  5.6  3.7
   16.3 14.1 11.1  8.7  8.3  8.1       6.1  5.2  4.0  4.0  3.5  2.8
   20.1 18.6 16.2 14.9 14.9 11.7       6.5  5.5  4.2  3.2  3.3  2.8
   24.3 22.8 21.1 17.6 18.5 15.0       9.0  7.4  6.6  4.7  6.3  4.4

VSS has eight bumps against VDD's twelve (specification, "Supply
sources"), and the nearest VSS bump to the south-west flow-table SRAM is
33 um east and 14 um north of it. A slope over the whole die is a spreading
problem of the top straps, not of the rails or of the SRAM pins, so the
M8 and M9 straps went from a 21.6 um to a 7.2 um pitch at the same width
(1.6 um) and spacing (2 um). Every strap of the old grid is still there, so
each source point stays on a strap.

The change was judged first on the first routed layout itself, with only
its supply grid rebuilt (``pdngen -ripup`` and ``flow/pdn.tcl``; signals
never use M8 or M9), by ``signoff run --only power,ir``:

======  ======================  ======================  =====================
rail    first layout            grid rebuilt, 7.2 um    final layout (below)
======  ======================  ======================  =====================
VSS     3.47%, 24.3 mV          1.28%, 8.96 mV          see the table at end
VDD     1.66%, 11.6 mV          0.92%, 6.44 mV          see the table at end
======  ======================  ======================  =====================

The worst point is still the south-west SRAM's VSS pin, and the SRAM rows
on the north and south edges now carry most of what remains (6 to 9 mV
against 3 to 4 mV for the cells in the middle band). That part sits in the
SRAMs' M4 supply pins and the M5 to M7 straps over them. It was left as it
is, since the rail is at half its limit. The supply sources did not change.

The flow's pdngen reports 110 missing M4 to M5 vias on VSS (PDN-0110), all
at x = 137.4 um, where one M5 strap overlaps a parameter bank's M4 pins by
only 32 nm. The other M5 straps over the bank connect, and the drop over
the parameter banks is among the lowest of the block, so this was not
changed.

Clock tree
----------

Sign-off's ``clocks`` check and the block's own ``make check-clock-tree``
on the first layout read::

  fail slew: 37 of 3,872 register clock pins over 60 ps at TT, worst 76.0 ps at u_coal_file.delta[0][72]
  check-clock-tree: clk slow: 3788 sinks (12 macros), insertion delay 309.8 to 379.0 ps, skew 69.2 ps

Three causes showed in the clock paths of that layout at SS:

* The tree builder moves clock gates towards their sinks, and it hung the
  three ``clk`` root gates three ``BUFx12f`` levels down the ungated
  registers' tree, 57 um from the clock pin. The clock spent 135 ps
  before a root gate's output, 83 ps of it in those three buffers.
* The delay chains that balance early leaf nets ended on a ``BUFx4``
  that took over the whole leaf load (15 registers on
  ``clock_delay_187_1``). Those registers had 90 to 97 ps of clock slew
  at SS and were the latest sinks of the block (374 to 379 ps), and at TT
  the same pins broke sign-off's 60 ps limit.
* Each SRAM hung on a ``BUFx4`` beside its clock pin, at the end of a
  wire of up to 145 um from the tree net chosen for its latency. The
  buffer's input had 133 ps of slew, and the SRAMs' latency spread over
  52 ps (309.8 to 361.6 ps).

The tree stage (``flow/cts.tcl``) now does the following, judged on
placement estimates after each change:

* The root gates are held at the pin (placement status ``FIRM``) while
  the tree is built. Driven by the port alone, the three ``clk`` gates
  then saw 178 ps of slew, and the registers' mean latency was still
  328.8 ps. One ``BUFx16f`` at the pin now drives the three ``clk`` gates
  and the ungated tree, the gates are ``ICGx8DC``, and the tree builder's
  buffers above them are removed. Mean latency of the registers behind
  leaf gates: 337.5 ps on the first layout's tree, 284.5 ps now.
* The last buffer of each delay chain has the size of the leaf driver
  whose load it takes over.
* Each SRAM hangs on the nearest net of its root gate's tree whose
  branch can arrive by the target, through ``BUFx12f`` repeaters at most
  30 um apart along the middle band and down the channel to the pin, with
  ``BUFx4`` delay buffers ahead of the branch. A first version took long
  single-buffer branches for their wire delay, and global route then read
  those SRAMs 50 ps earlier than the placement estimate had.

Slew and capacitance
--------------------

Sign-off's ``electrical`` check on the first layout found 107 pins at SS
over Liberty's 320 ps limit, by up to 37 ps, on a few high-fanout nets,
``scan_en`` among them. Global route had repaired them on estimated wires
with no margin. The closure flow repairs slew and capacitance with a 20%
slew and 10% capacitance margin at placement, after the tree and at
global route, each time in the ``shift`` mode, which holds nothing
constant and so reaches the scan enable's tree too.

On the first closure build that left one net over the limit, ``net1637``
(a ``BUFx6f``, 37 loads, 43 x 30 um), at 378.5 ps at SS on 21 pins::

  fail slew/func/SS: 21 pins over; worst _35936_/B 0.3785 ns (at most 0.32)

The same pin read 160 ps on placement estimates and 303 ps on global-route
estimates of that database, after the hold repair at global route (1,832
buffers), which comes after the slew repair there. The ECO's
``repair_design`` did report one slew violation, but with only the SPEF
and no estimate of its own (``EST-0027``) it changed nothing. Run on the
global route's estimates instead, it stopped with ``RSZ-0074`` on routes
that no longer reach every pin of the routed database. The ECO therefore
reads slew from the extracted wires and steps the buffer that drives a
pin over 288 ps (90% of the limit) up to a ``BUFx16f``::

  eco: _35925_/B at 350.5 ps, place1637 from BUFx6f_ASAP7_75t_L to BUFx16f
  eco: _27850_/B at 292.4 ps, place2019 from BUFx6f_ASAP7_75t_L to BUFx16f
  eco: _35435_/B at 289.2 ps, place1643 from BUFx6f_ASAP7_75t_L to BUFx16f

Setup
-----

The first layout missed setup at SS by 1.4 ps at one endpoint of the
coalescing file's merge (``merge_tenant[3]`` to
``u_coal_file.delta[1][68]``), after the ECO's 5 ps margin had been spent
by the difference between the flow's extraction and sign-off's. The
closure flow keeps a 20 ps setup margin at placement, after the tree and
at global route. Repair reached it at placement (+20.9 ps) and after the
tree (+20.3 ps), and stopped at +12.1 ps at global route. Extracted wires
then read better than the global route's estimate, +21.2 ps at the ECO's
input, so the ECO had no setup to repair.

The ten worst setup endpoints at SS in the ``func`` mode after each stage
(``scripts/worst_paths.tcl`` on each stage's database, with that stage's
parasitics) show the merge family near the top only after the tree:

=========  ======  ==================================================================
stage      slack   endpoints (start to end)
=========  ======  ==================================================================
3_2_place  +20.9   ``init_busy`` to ``u_coal_file.delta`` (9), ``u_sum_banks.engine_read[1]``
                   to ``engine_word[0][8]`` (+21.3)
4_cts      +20.3   ``merge_tenant[0]`` to ``u_coal_file.delta`` (9), ``entry_bank[8]`` to
                   ``u_sum_banks.engine_d0[0][41]`` (+22.7)
5_1_grt    +12.1   ``u_sum_banks.engine_read[1]`` to ``engine_word[0][11]``, then
                   ``init_busy`` to ``u_coal_file.delta`` (9, +13.4 to +15.3)
6_final    +15.1   ``u_sum_banks.engine_read`` to ``engine_d0`` and ``engine_word`` (8, up
                   to +23.6), ``init_busy`` to ``u_coal_file.delta`` (2, +23.0 and +23.6)
=========  ======  ==================================================================

At 6_final the parasitics are the flow's own extraction, and sign-off read
the same +15.1 ps at the same endpoint.

The merge's placement next to the file's entries was not changed. With
the margins it was no longer the worst path at any stage, so no evidence
called for it. Repair used SLVT on few cells (1.13% of the cells, against
28% allowed).

ECO on the routed database
--------------------------

With the repairs ahead of detailed route, the ECO stage adds hold
buffers and the last few fixes only. Its route rips up and routes again
the nets of new, resized and moved cells.

==================  ==================  ==================  ==================
figure              first layout        closure trial       closure
==================  ==================  ==================  ==================
setup at input      +0.8 ps             -5.4 ps             +21.2 ps
hold at input       -1.4 ps             -3.9 ps             +7.9 ps
cells changed       53 hold buffers     72 hold buffers,    1 hold buffer,
                                        2 clock buffers     3 drivers upsized
nets routed again   109                 175                 8
route passes        5, clean            stopped             see the table below
==================  ==================  ==================  ==================

The first three passes of every ECO route report about 420 metal-spacing
markers on M1 and M2 between clock nets and the supply rails (416 on the
closure's first ECO, 521 on the first layout's), which the fourth pass
clears. Each pass walks the whole block, 8 to 11 minutes on eight
threads.

The closure trial's ECO route stopped with ``DRT-1231`` (a pin without an
access point) on ``u_alw_out.entry[5][30]/D`` and ``share[6]/SE``, and a
first closure build, with the SRAMs' earlier clock branches, met it
again on ``entry_bank[23]/SE``. A probe on the trial's database, placed
as its ECO placed it, found no new, resized or moved cell within 0.6 um
of the named flops in their row or the rows beside, and none of their
nets was among those routed again, so the cause is not where the new
cells were placed. It was not found. The retry that the ECO keeps
(destroying the named net's wires and routing again) went from 425 to
853 markers over three passes on that build, which was stopped. The
closure's ECO did not meet the error.

Slew after global route
-----------------------

The three fixes above left ``net1637`` over the limit, so the cause was
looked for at global route, where the net's estimate had jumped. A copy of
the global-route stage with a probe after each step, on the closure's tree
database, read the net's worst pin and the pins over 256 ps (the limit
less the 20% margin) in the ``shift`` mode at SS:

==========================================  ================  ===============
step                                        ``net1637``       pins over 256
==========================================  ================  ===============
first global route                          204.5 ps          350
slew, setup and hold repair (in place)      204.5 ps          8
incremental route of the repairs            302.8 ps          80
every net routed again from the start       195.1 ps          51
second round of repairs, incremental route  195.1 ps          0
==========================================  ================  ===============

The repairs themselves did not touch the net. The incremental route after
1,832 hold buffers and the legalisation around them routed the net again
with a detour, and the detailed router then followed that guide (378 ps
once extracted). The global-route stage now routes every net again after
the first round of repairs and runs a second, small round on that route:
62 slew buffers with a 30% margin (the net's extracted slew was 1.25
times its estimate), 121 hold buffers and 12 resized cells. The trial
ended at +20.3 ps setup at SS and +19.1 ps hold at FF, and the stage in
``make signoff`` at commit 1268b20 gave the same figures.

Detailed route was clean after eight passes (7,917, 1,104, 745, 47, 5,
2, 2, 0 markers, 64 minutes on ten threads). The ECO then found nothing to
do: no pin over 288 ps, no setup or hold miss, and no net to route again,
so the DRT-1231 question did not arise. Sign-off read the worst slew at
267.4 ps (SS), against 329.9 ps before, and ``electrical`` failed only on
the pending row that no longer had anything under it, which was removed.

Final layout
------------

The final layout is the one that ``make signoff`` built at commit 1268b20
(stages up to the tree from commit ef89afb, whose scripts for them are the
same and whose content keys matched). That run ended in ``SIGNOFF FAIL``
on one item alone, the pending slew row with nothing left under it. With
the row removed and the base views committed, ``signoff run --record`` on
the same layout at commit ad2bc4d gave ``SIGNOFF PASS`` (30 checks passed,
``frozen``, ``antenna``, ``levels`` and ``record`` not applicable), and
the own checks of that ``make signoff`` run all passed. The middle column
is the previous closure build (commit b5d3232), the left one the first
layout of ``signoff.rst``.

==================================  ======================  ======================  ======================
figure                              first layout            closure, b5d3232        final, 1268b20
==================================  ======================  ======================  ======================
setup, func, SS / TT / FF (ps)      -1.4 / +261.1 / +364.5  +15.1 / +265.4 / +387.3  +17.0 / +265.9 / +382.9
setup, shift, SS (ps)               +6,057                  +6,165                  +6,111
hold, func, SS / TT / FF (ps)       +7.5 / +3.9 / +5.3      +33.3 / +22.4 / +11.9   +37.7 / +23.2 / +9.2
hold, shift, SS / TT / FF (ps)      +7.0 / +3.9 / +5.3      +17.8 / +15.0 / +11.9   +17.1 / +15.8 / +9.2
slew over 320 ps, SS / TT / FF      107 / 62 / 91 pins      6 / 6 / 9 pins, one net  none
worst slew, SS / FF (ps)            357                     329.9 / 340.6           267.4 / 266.7
register clock-pin slew, TT (ps)    76.0, 37 pins over 60   48.0                    48.4
clk skew, slow / fast (ps)          69.2 / 47.7             47.3 / 43.3             48.2 / 43.0
clk insertion, slow / fast (ps)     379.0 / 229.0           301.4 / 193.7           301.7 / 194.1
IR drop VDD / VSS                   1.66% / 3.47%           0.92% / 1.28%           0.92% / 1.28%
workload power                      35.3 mW                 35.5 mW                 35.5 mW
standard-cell area                  3,894.9 um2             4,053.4 um2             4,079.4 um2
SLVT share                          1.19%                   1.13%                   1.16%
idle power                          7.41%                   6.82%                   6.82%
signoff verdict                     SIGNOFF OPEN (4)        SIGNOFF OPEN (1)        SIGNOFF PASS
==================================  ======================  ======================  ======================

The worst hold at FF (+9.2 ps, both modes) is the flow table's read
enable into an SRAM's ``ce_in``, a path that the SRAM's typical-only view
makes an estimate. The scan-stitched netlist that the narrow outline
starts from is ``build/flow/3_1_global.odb`` of this build (commit
ef89afb's scripts, unchanged since).

Not checked here: timing with the top level's flat view.
