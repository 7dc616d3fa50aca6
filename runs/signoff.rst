First whole sign-off run
========================

``signoff run signoff/hosta_tra.toml -j 8 --record`` ran on the routed
layout of the flow at commit fe0c617 (global and detailed route of
9782354, then fill, extraction, the ECO stage, the final database and the
GDS), in both modes and at the SS, TT and FF corners. The verdict was
``SIGNOFF FAIL``: 25 checks passed, four failed (``slack``,
``electrical``, ``clocks`` and ``ir``), and ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``record`` had nothing to judge. The figures
are in ``signoff.csv``.

Layout
------

The die is 184.5 x 124.2 um (22,910 um2) with a core of 180.1 x 119.9 um.
Starting utilisation is 50.84%. The final netlist has 27,090 standard
cells and 12 SRAMs, 3,894.9 um2 of cell area, 224,604 um of signal wire
and 1.19% SLVT cells. Routing, placement, macros, grid, DRC (50 of 247
windows, 258 rules, 23,120 markers in the 18 rules that stock blocks
break too) and LVS passed.

The ECO stage started from setup +0.8 ps and hold -1.4 ps (own
extraction), resized one cell and added 53 hold buffers. Its route left
521 markers after the first pass, because the unlocked legaliser had moved
neighbours, so the cells that repair left alone are now locked while it
runs (commit fe0c617). With that, 109 nets were routed again and the
route was clean after pass 4, in 38 minutes.

Timing
------

Worst slack from sign-off, in ps:

=======  ======  =======  =====
mode     corner  setup    hold
=======  ======  =======  =====
func     SS      -1.4     +7.5
func     TT      +261.1   +3.9
func     FF      +364.5   +5.3
shift    SS      +6,057   +7.0
shift    TT      +6,262   +3.9
shift    FF      +6,362   +5.3
=======  ======  =======  =====

One endpoint misses setup at SS::

    setup/func/SS: -0.001374 ns, merge_tenant[3]$_DFF_P_/QN to
    u_coal_file.delta[1][68]$_DFF_P_/D; 1 of 8659 endpoints miss

It is the merge of the coalescing file, the second-worst path family at
placement. The ECO's repair used a setup margin of 5 ps on its own
extraction, and that margin was not enough.

Before and after routing (func, worst setup at the slow corner and hold
at the fast one):

=================================  =======  =====
run                                setup    hold
=================================  =======  =====
global route, estimated, 9782354   +5.6     +10.2
routed, own extraction (ECO in)    +0.8     -1.4
final, sign-off SS and FF          -1.4     +5.3
=================================  =======  =====

Failing checks
--------------

``electrical``: 107 pins at SS, 62 at TT and 91 at FF are over the
320 ps slew limit, by up to 37 ps. They sit on a few nets with many
loads, for example ``net1637`` (a ``BUFx6f`` driving 38 pins),
``net2019`` (``BUFx6f``, 84 pins), ``net2464`` (a ``BUFx24`` on the scan
enable, 67 flops' ``SE`` pins) and three 12- to 16-pin nets driven by x1 gates
(``_16836_``, ``_17067_``, ``_13678_``). Global route repaired slew on its
own estimates, which fell short of the extracted wires::

    slew/func/SS: 107 pins over; worst _35972_/B 0.3573 ns (at most 0.32)
    slew/func/FF: 91 pins over; worst _38349_/SE 0.3525 ns (at most 0.32)

``clocks``: 37 of 3,872 register clock pins have more than 60 ps of slew
at TT, the worst 76.0 ps at ``u_coal_file.delta[0][72]$_DFF_P_/CLK``.
Port skew passed at every corner (10.4 ps worst against 55.6 ps on
``clk``).

``ir``: VDD drops 1.66% (11.6 mV, at the south sum bank), VSS 3.47%
(24.3 mV, at the south-west flow-table SRAM) against 2.5%. VSS is fed at
24 points (eight bumps) and VDD at 36 (twelve bumps), and the VSS drop
rises steadily towards the south-west corner, from 4 mV near the
north-east bumps to 24 mV there. Total power in the workload run is
35.3 mW at TT, with 1.8 mW for each SRAM.

The project's own checks on the final database (``make checks
CHECKS_DB=build/flow/6_final.odb``): utilisation, SLVT share (1.19%),
idle power (7.41%, 0.521 mW idle against 7.030 mW at full load),
four-state reset, scan shift (8 chains) and clock-pin slew passed. The
clock-tree check failed at the slow corner (skew 69.2 ps against 56 ps,
insertion 309.8 to 379.0 ps against 333 ps) and passed at the fast one
(skew 47.7 ps, insertion 181.3 to 229.0 ps).

Rebuilt from a clean checkout
-----------------------------

``make signoff`` ran on a fresh clone of commit ffc67ef with an empty
build folder. It rebuilt the layout to GDS in 2 h 53 min (detailed route
106 min and the ECO 37 min, with a second flow run on the same machine),
and every stage repeated the first build: 7,599 markers after the first
detailed-route pass and none after the sixth, 109 nets routed again by the
ECO, and the same figures from the whole sign-off run. With the pending
rows of ``signoff/pending`` in place its verdict was ``SIGNOFF OPEN``.
The own checks gave the figures above, but make stopped after the
clock-tree check failed, so the clock-slew check was run by hand on the
same database (it passed). The ``signoff`` target now runs the checks
with ``make -k`` (commit 4fa5392).

Not checked
-----------

The DRC deck ran on 50 of the 247 windows of the die (sign-off's own
sample). The SRAMs are black boxes, so their timing uses typical views at
every corner and their power is the 1.8 mW per macro of the
specification. Paths along the scan chains were not searched in the
``func`` mode, and the scan chains' shift timing comes from the ``shift``
mode alone. Glitch power is not counted.
