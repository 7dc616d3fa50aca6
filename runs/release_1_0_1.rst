Release 1.0.1
=============

Release 1.0 passed sign-off on both outlines, but four points of it would
not stand at hand-off: the clock-slew check judged nothing, the narrow
outline's ECO route ended with router markers, the scan enable's east end
sat at the ECO's own slew threshold, and the release had not been built
by one ``make signoff``. This record gives the cause and the fix of each,
and the builds of both outlines by one ``make signoff`` from a clean
checkout.

Two such builds were run, each in a fresh clone with ``build/`` an empty
link under ``/var/cache``:

* The first build, on commit b32e431, took 2 h 03 min. Both outlines were
  routed and judged, but the SRAM clock pins stayed over the new limit,
  the narrow outline's routes ended with 12 markers, and three faults
  could not run (below).
* The release build, on commit 6408593, took 2 h 02 min. Both outlines
  routed clean and every own check passed; their sign-off runs failed
  only ``rebuilt`` (the views were not yet committed) and ``faults`` (the
  clock-slew fault was too weak).

The release build's own sign-off runs failed two items on each outline,
both outside the layouts. ``rebuilt`` compares the committed views with
the rebuilt ones, so it fails on any build that changes the layout until
its views are committed, as they were at commit 7338187. The planted
fault ``clock_leaf_downsized`` swapped a ``clk`` leaf buffer with 20
registers to a ``BUFx2``, which still drove them under 80 ps (61.2 ps was
the worst pin with and without it), so the check passed on the damaged
copy and the fault failed. Commit cc75dcc swaps it to ``HB1xp67``
instead, and a copy of the base's final database so damaged reads::

  check-clock-slew: FAIL, clk func slow: 6527 pins, worst slew 163.3 ps at clkbuf_2_2__f__20535_/Y, parasitics extracted, 21 pins over the limit of 80 ps

Neither change reaches a stage of the flow, so ``signoff run --record``
and ``--release`` judged the release build's layouts, from checkouts of
the later commits with ``build/`` linked to that build's folder:

======================  ========  ===============  ===========================================
run                     commit    outline          verdict
======================  ========  ===============  ===========================================
``--record``            7338187   base             SIGNOFF PASS, 29 checks
``--record``            7338187   narrow           SIGNOFF PASS, 30 checks (``frozen`` included)
``--release``           0324892   base             SIGNOFF PASS, 30 checks
``--release``           0324892   narrow           SIGNOFF PASS, 31 checks
======================  ========  ===============  ===========================================

Release 1.0.1 is commit 0324892, which adds the recorded figures to
``runs/signoff.csv``.

Clock-path slew
---------------

The SDC set no ``set_max_transition -clock_path``, so ``make
check-clock-slew`` measured the tree and passed whatever it read. Both
modes' SDC now set 80 ps on every clock (specification, "Clock-path
slew": 60 ps at TT times the leaf driver's SS-to-TT transition ratio of
1.33), and the check fails where the SDC has no such limit.

With the limit, the check failed on both release 1.0 layouts, at the
SRAM clock pins, in the ``func`` mode::

  check-clock-slew: FAIL, clk func slow: 6523 pins, worst slew 95.5 ps at u_flow_table.ft\[6\].u_sram.u_macro/clk, parasitics extracted, 7 pins over the limit of 80 ps
  check-clock-slew: FAIL, clk func typical: 6523 pins, worst slew 90.0 ps at u_flow_table.ft\[6\].u_sram.u_macro/clk, parasitics extracted, 3 pins over the limit of 80 ps
  check-clock-slew: FAIL, clk func fast: 6523 pins, worst slew 87.2 ps at u_flow_table.ft\[6\].u_sram.u_macro/clk, parasitics extracted, 2 pins over the limit of 80 ps

(the base; the narrow outline read 95.5, 91.8 and 89.0 ps). The next
worst pins, at 76.7 ps, were the 18 leaf gates on
``clknet_3_5_0_clk_upd``, one ``BUFx12f`` whose estimate in the tree
stage read 63.2 ps.

Each SRAM clock pin sits at the far end of its macro and takes 25 fF.
The router takes the branch's last net, which reaches that pin, for a
leaf net and routes it on the signal layers (M2 to M7) rather than the
clock's (M4 to M7). On release 1.0's narrow layout eight of the twelve
legs ran the 45 um on M3 (extracted 1.51 to 1.55 kohm) and read 81 to 97
ps at SS, and four ran on M5 (0.96 to 1.00 kohm) and read 59 to 69 ps.
The tree stage had not seen it: its estimator also takes these legs for
signal nets, and it reported nothing about slew.

The first build of this release split the 63.2 ps leaf net in two and
gave the legs a double-width rule on M5 to M7. The legs stayed on M3,
where the rule gave no width, and read 77 to 92 ps at SS. Two trials on
that build's routed databases ruled width out:

- Five times the width on M3 and M5 to M7 (the first widths that the
  technology's width tables allow) routed clean, and the GDS held 90 nm
  M3 wires, but the extraction gave the legs 1.7 to 1.8 kohm and the
  pins 89 to 93 ps at SS.
- The kit's deck refuses M5 and M7 widths that are even multiples of
  the minimum (``M5.W.3``, ``M7.W.3``), so double width is not an option
  on the layers that the clock uses.

The fix works on the leg's length and layer instead. Where rows run
beside the clock pin (the sum and parameter banks), the tree stage
places the branch's last repeater, now a ``BUFx16f``, in the row nearest
the pin, 3.7 um away. The channels beside the flow-table macros hold no
rows, so global route closes M2 and M3 there (``flow/route_layers.tcl``),
and the eight long legs run on M5. A global route of the base with the
channels closed kept 0 overflow and moved every one of those legs to M5
(42.8 to 46.7 um of it each).

The tree stage now reports the tree's slew on its own estimate, aiming
at 60 ps, since extraction added 13 to 18 ps at the leaf sinks:

::

  base:   clknet_3_5_0_clk_upd: 18 sinks at 63.2 ps, split in two
          tree slew at the slow corner: worst 55.0 ps at _38441_/CLK, 0 pins over 60 ps, 1 leaf nets split
          macro legs at the slow corner: worst 59.6 ps at u_flow_table.ft\[7\].u_sram.u_macro/clk, 0 pins over 60 ps
  narrow: clknet_3_5_0_clk_upd: 14 sinks at 64.5 ps, split in two
          clknet_3_4_0_clk_upd: 20 sinks at 61.3 ps, split in two
          tree slew at the slow corner: worst 67.9 ps at clkbuf_0_clk_upd/A, 1 pins over 60 ps, 2 leaf nets split
          macro legs at the slow corner: worst 59.5 ps at u_flow_table.ft\[3\].u_sram.u_macro/clk, 0 pins over 60 ps

The one pin over the aim, on the narrow outline, is the input of the
``clk_upd`` tree's first buffer, 100 um from its root gate, on a trunk
net that the stage estimates on M5; release 1.0's layout extracted it at
54.5 ps against an estimate of 67.9 ps. On the base the last repeaters
of the sum and parameter banks moved to 3.7 um from their pins; on the
narrow outline those of the sum banks did, and the parameter banks'
pins, at the narrower die's east edge, have no rows beside them.

The check on the final layouts of the release build:

==========  ======  =============================  =============================
outline     corner  release 1.0 (``func``)         release 1.0.1 (both modes)
==========  ======  =============================  =============================
base        SS      95.5 ps, 7 pins over 80        61.2 ps (ft[2] SRAM clock pin)
base        TT      90.0 ps, 3 pins over           56.9 ps
base        FF      87.2 ps, 2 pins over           54.9 ps
narrow      SS      95.5 ps, 4 pins over           72.8 ps (parameter bank 1)
narrow      TT      91.8 ps, 6 pins over           68.9 ps
narrow      FF      89.0 ps, 2 pins over           67.0 ps
==========  ======  =============================  =============================

``pclk``'s tree is at most 45.5 ps. Sign-off's own clock-pin slew at TT
(register pins, limit 60 ps) is 37.4 ps on the base and 45.1 ps on the
narrow outline (48.4 and 41.5 ps in release 1.0).

A planted fault, ``clock_leaf_downsized`` (the ``clk`` leaf buffer with
the most registers swapped to a ``BUFx2`` on a copy of the final
database), makes ``make check-clock-slew`` fail in the sign-off runs'
``faults`` check: in the release runs it reported on both outlines that the command "exited with 2 and printed 'pins over the limit of 80 ps'".

Non-default rules and the ECO route
-----------------------------------

Release 1.0's narrow ECO route, for two nets, stopped in its first pass::

  [ERROR DRT-1231] Pin u_coal_file.delta\[1\]\[98\]$_DFF_P_/SE does not have access point

and, once the nets of every cell within a micron had been routed again,
ended at its eight-pass limit (1,194, 676, 670, 269, then 261 markers).
Every one of the 261 was a ``Metal Spacing`` marker on M1 (68) or M2
(193); 197 of them paired a clock net with ``VDD`` or ``VSS``. The clock
nets were the trunks that the tree builder had given its own rule
(``CTS_NDR_*``, 252 nets: the root gates' outputs and the first level
under them), which doubled the spacing on every layer from M1 to M9 (on
M1, 36 nm against the default 18). The clock is routed on M4 to M7, so
the rule mattered only where the trunks drop to the buffers' pins on M1
and M2, beside the rails, where double spacing cannot be met. The main
route had ended with no markers, but in the ECO route's first pass the
markers appeared across the block (148 at 30% of the pass, 261 at 60%),
on nets that the ECO had not touched, and ``DRT-1231`` came in the same
pass, on a pin that the ECO had not touched either. We take the router's
repair of those markers to have taken the scan-enable pin's access
points; this is inferred from the order of the messages, not traced.

The tree is now built with ``-apply_ndr none``, and the tree stage sets
its own rule: double spacing on M4 to M7 for every trunk net (a tree net
with no register on it) and for the SRAM legs, and the default rule on
M1 to M3 and on the leaf nets. The ECO's retry, which routed again every
net within a micron of a pin without access, is taken out.

The release build's main routes, markers after each pass and the pass's
time on eight (base) and seven (narrow) threads, beside each other:

============  ========================================================  ======  ===========
route         markers per pass                                          passes  peak memory
============  ========================================================  ======  ===========
base 1.0      7,917, 1,104, 745, 47, 5, 2, 2, 0                         8       16.4 GB
base 1.0.1    7,986 (7 min), 1,000 (9 min), 662 (6 min), 26, 1, 1, 0    7       7.3 GB
narrow 1.0    7,919, 1,093, 678, 20, 2, 2, 4, 0                         8       (2)
narrow 1.0.1  7,960 (9 min), 929 (10 min), 665 (7 min), 30, 5, 4, 4, 0  8       6.8 GB
============  ========================================================  ======  ===========

(2) not kept. The first build of this release, with double width on the
SRAM legs, ended the narrow route with 12 ``Rect Only`` markers on those
legs' M5 and routed the base clean.

Release 1.0's base route ran alone on ten threads, 11 and 16 minutes for
its first two passes. On eight threads beside the narrow route, the
release build's took 7 and 9 minutes and less than half the memory,
which we attribute to the trunks' rule no longer reaching M1 and M2.

Each ECO made a real change. On both outlines its hold repair found one
endpoint and inserted one buffer, and its route took the two nets of
that buffer:

=======  ===============================  ===================================  ===========
outline  repair                           route                                stage time
=======  ===============================  ===================================  ===========
base     1 hold buffer, no slew upsizing  pin access 3 min, pass 0: 0 markers  10 min 22 s
narrow   1 hold buffer, no slew upsizing  pin access 4 min, pass 0: 0 markers  10 min 58 s
=======  ===============================  ===================================  ===========

No ``DRT-1231`` came, so the retry is not needed. In the first build of
this release the base's ECO upsized one slew driver and routed two nets
(35 markers, then 0 in the second pass); the narrow one inserted two
hold buffers and, with the double-width legs, stopped at 12 markers. A
pass of the ECO route still walks the whole block (about 6 minutes), so
an ECO costs about 10 minutes however small.

``make eco-trial`` runs the same stage at a 20 ps hold margin into a
folder of its own, for a larger change; it was not run for this record.

Scan enable
-----------

Release 1.0's narrow ECO listed seven scan-enable pins at 288.5 to 290.4
ps in its slow ``shift`` view, all behind one ``BUFx24``::

  eco: u_sweep.r_weight[5]$_DFF_P_/SE at 290.4 ps, driven by wire4653 (BUFx24_ASAP7_75t_L), which is not upsized

and sign-off read 311.0 ps at FF. ``repair_design`` had built the tree
to Liberty's limit with a 20% margin and left 59 to 86 pins on each
``BUFx24`` leaf. Its estimate of ``net4653`` (86 pins) read 102 ps, and
the routed net read 290 ps, because it runs from pin to pin through the
M1 and M2 vias, which the estimate does not see. The placement stage now
cuts every scan-enable net with more than 24 pins into groups of at most
24 by location, each on a ``BUFx12f`` at its centre (234 leaf buffers on the base and 227 on the narrow outline, each of which places its own).

Worst slew on the scan-enable tree (every input pin reached from
``scan_en`` through buffers), ``shift`` mode, on the final layouts with
the flow's extraction:

========  ======  =============================================  ==================================
outline   corner  release 1.0                                    release 1.0.1
========  ======  =============================================  ==================================
base      SS      251.3 ps (``u_coal_file.delta[1][55]``/SE)     73.9 ps (``g_upd.u_icg``/SE)
base      TT      254.5 ps                                       67.1 ps
base      FF      266.7 ps                                       64.3 ps
narrow    SS      290.4 ps (``u_sweep.r_weight[5]``/SE)          117.5 ps (``g_upd.u_icg``/SE)
narrow    TT      294.5 ps                                       109.2 ps
narrow    FF      311.0 ps                                       105.6 ps
========  ======  =============================================  ==================================

Every pin of the tree is now under 37% of Liberty's 320 ps at every
corner; the ECO's 288 ps threshold is not approached. The worst pin of
the whole block (sign-off's ``electrical``) is 256.4 ps on the base and
284.2 ps at FF on the narrow outline, at ``_33403_/A``, a data pin off
the scan-enable tree.

Netlist
-------

The base's scan-stitched netlist is unchanged. ``3_1_global.odb``,
rebuilt from an empty build folder with the new SDC, has the md5 of
release 1.0's (76e89a25), and the Verilog that ``write_verilog`` gives of
it is identical to release 1.0's (md5 ee22f01c). The release build reproduced that md5. The SDC change
reaches the stages before the tree through their content keys only. The
narrow outline's ``[frozen]`` start is that database.

Build time
----------

Time of each stage in the release build (``make signoff`` on a clean
clone of 6408593, 15 cores), base and narrow side by side after the
shared synthesis, floorplan and global placement (4 min 12 s):

=============================  =========  =========
stage                          base       narrow
=============================  =========  =========
floorplan, global placement    (shared)   3 min 4 s
3_2_place                      1 min 15   1 min 6
4_1_cts                        2 min 23   2 min 51
4_cts (repair)                 11 min 11  11 min 39
5_1_grt                        19 min 47  14 min 42
5_2_route                      30 min 8   37 min 8
fill, extraction               42 s       41 s
6_1_eco                        10 min 22  10 min 58
6_final, GDS                   1 min 23   1 min 36
views                          4 min      4 min 27
``signoff run``                20 min 44  20 min 2
own checks                     10 min 24  9 min 36
pin check and report           --         4 s
total                          1 h 57     2 h 02
=============================  =========  =========

The narrow outline's chain limits the total: its detailed route on seven
threads (37 min), the sign-off run (20 min), global route with its
repairs (15 min) and the repair after the tree (12 min). Release 1.0's
route took 2 h 07 min (base, ten threads) and 2 h 55 min (narrow, five),
and its ECO route about 22 minutes a pass; the first build of this
release took 2 h 03 min. The thread count of every stage is fixed in the
Makefile, so a build repeats exactly; the base and the first build of
this release gave the same ``3_1_global.odb`` twice.

The release commit, rebuilt
---------------------------

One more ``make signoff`` ran on a clean clone of commit 8e308cc (the
release commit 0324892 and its records), with ``build/`` an empty link
under ``/var/cache``, on 15 cores. It took 2 h 09 min and ended with rc 0:

=============================  ==========================================
Item                           Result
=============================  ==========================================
``hosta_tra-base``             ``SIGNOFF PASS``, 30 passed (``lock``,
                               ``frozen``, ``antenna``, ``levels`` n/a)
``hosta_tra-narrow``           ``SIGNOFF PASS``, 31 passed (``lock``,
                               ``antenna``, ``levels`` n/a)
own checks, both outlines      all seven pass
narrow pin check               pass (42 west, 110 north, 42 east pins)
main and ECO routes            0 markers on both outlines
``6_final.odb``                md5 57e4aa94 (base) and 4b831357 (narrow),
                               the same as the release build's
``3_1_global.odb``             md5 76e89a25, release 1.0's
=============================  ==========================================

``lock`` is not applicable in a clone outside the project folder, where
``../shared/lock`` does not exist. Every figure equals the release
build's, so the tables above stand for both builds. The stage times
differ by a few minutes (detailed route 41 min base and 48 min narrow,
beside a functional ECO's trial run on the same machine).

Not checked
-----------

* The cause of ``DRT-1231`` in release 1.0 is inferred from the order of
  the router's messages, not traced through its access-point data. With
  the rule off M1 to M3 it has not come back, in four ECO routes.
* The tree stage's estimate of the SRAM legs and of the long trunk nets
  differs from extraction by up to 13 ps either way; only the final
  check judges them.
* ``make eco-trial`` was not run.
* The worst hold of the narrow outline is +5.8 ps at FF (``upd_valid`` to
  ``upd_ready``), under release 1.0's +12.3 ps; it meets the target.
