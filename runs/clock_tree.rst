Clock tree balance
==================

The block has four root gates at the clock entry (``g_upd``, ``g_sum``,
``g_sweep`` on ``clk`` and ``g_apb`` on ``pclk``), 124 leaf gates from
synthesis below them, about 60 registers on ungated ``clk`` and 11 on
ungated ``pclk``. Most registers (2,952 on ``clk``) sit behind a leaf
gate, so their tree is two gate levels deeper than the rest. The runs
below are ``make cts`` on the same placed database (commit 45c77da and
the working copies just before it), timed on placement parasitics with
clock wires on M5.

First tree: the tree builder's own balance
------------------------------------------

``clock_tree_synthesis -balance_levels`` (obsolete in this OpenROAD, so
ignored) let the tree builder add delay chains of its own. It treats the
leaf gates as macros and balances them against the register trees, and
it overshot. The ungated registers came out 130 ps after the gated ones::

    port:clk            61 min 581 mean 586 max 591
    root:g_upd.u_icg    39 min 505 mean 506 max 508
    leaf              3033 min 207 mean 423 max 563

Its worst setup path started at an ungated register and ended behind a
leaf gate, through 25 of its delay buffers (``delaybuf_106_clk`` to
``delaybuf_129_clk``). The macros, hung on the nearest register leaf,
were clocked 660 to 814 ps after the edge, because the nearest leaf of
``clk_upd`` lies in the middle band, up to 131 um from a flow-table macro.

Fix
---

The tree builder now builds no delay chains (``-no_insertion_delay``).
``flow/cts.tcl`` then measures the latency of every register leaf net,
and moves the registers of each net that arrives early onto a chain of
``BUFx4`` buffers hung on that net, in two rounds (24 ps and then 20 ps a
buffer). The target is the mean latency of the registers behind leaf
gates. Both clocks take the ``clk`` target, because the shift mode times
them as one clock. Each macro gets a buffer of its own beside its clock
pin, fed from the net of its root gate's tree whose latency plus about
0.6 ps a micron of wire lands nearest that target.

A second fault showed in the same runs. The SDC counts port budgets from
the registers' mean clock arrival (``at_mean_arrival``), which it can
measure only once the scenes exist, and ``flow/modes.tcl`` reads the SDC
before it defines them. Every port budget therefore counted from the
ideal edge after the tree, which gave 180 to 350 ps of false hold misses
at the inputs (``u_apb_bridge.address_q[11]``, ``u_upd_pipe.new_rate[9]``)
and hid as much setup. After the tree, the flow now reads each mode's
port constraints again (``constraints/hosta_tra.ports.sdc``, and
``constraints/hosta_tra.scan.sdc`` in the shift mode).

Results
-------

======================================  ============  ===============  ============
figure (slow corner unless noted)       first tree    own chains       after repair
======================================  ============  ===============  ============
register latency, clk (ps)              207 to 591    328 to 382       348 to 431
register latency, pclk (ps)             55 to 309     348 to 369
macro latency (ps)                      659 to 814    332 to 386
func setup WNS (ps)                     -334          -87              +10.6
func hold WNS (ps)                      -535          -46              +31.7
func hold WNS, fast (ps)                -319          -30              +14.5
shift hold WNS (ps)                     -555          -46              +27.6
delay buffers in the tree               130 or more   723
hold buffers                                                           1,762
======================================  ============  ===============  ============

The last column is after ``flow/cts_repair.tcl`` (setup, then hold with a
15 ps margin). The worst setup path left before repair was the enable of
a leaf gate (``_38436_/ENA``), which is captured at the gate's own clock
pin, about 110 ps ahead of the registers behind it.

Not checked here: clock slew against the SDC's limit, skew at the port
registers, and timing on routed parasitics; those come from the routed
runs and sign-off.
