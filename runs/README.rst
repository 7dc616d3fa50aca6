Runs
====

Each row is one build of the stage named, on the commit given (a working
copy is named by the commit that followed it). Slack is the worst at the
slow corner for setup and at the fast corner for hold, in the functional
mode unless a note says otherwise, in ps. Timing before routing uses
placement or global-route estimates, and from the ECO on it uses
parasitics extracted by OpenRCX. Area is the standard-cell area without
taps and fill, with the utilisation of the core (cells, taps and macros).

The placed block after the clock tree (``make pictures``) has the macros
in grey, registers in dark blue, other logic in light blue, buffers in
orange, the clock tree's buffers in red and the clock gates in dark red:

.. image:: placed.png

Records of the runs that decided something:

* `placement.rst <placement.rst>`_: the first placement, worst paths, cell count and utilisation
* `clock_tree.rst <clock_tree.rst>`_: balance of the gated tree and port
  budgets after the tree
* `detailed_route.rst <detailed_route.rst>`_: detailed route, why the
  first one did not converge and the layer settings that fixed it
* `signoff.rst <signoff.rst>`_: the ECO stage and the first whole
  sign-off run, with its failing checks
* `signoff.csv <signoff.csv>`_: the figures of that run (``--record``)
* `closure_trial.rst <closure_trial.rst>`_: a build with a fix for each
  sign-off failure, whose ECO route did not converge
* `base_closure.rst <base_closure.rst>`_: the closure of the base outline,
  class by class, and the final sign-off run
* `narrow.rst <narrow.rst>`_: the narrow outline from the frozen netlist,
  against the base
* `release.rst <release.rst>`_: the release runs of both outlines
  (release 1.0)
* `release_1_0_1.rst <release_1_0_1.rst>`_: release 1.0.1, the
  clock-path slew limit, the tree's rule, the scan enable and the build
  time, class by class
* `pins.csv <pins.csv>`_: every pin of both outlines (``make OUTLINE=narrow
  pin-report``)

The routed block (``make pictures``), signal metal only, with M2 blue,
M3 red, M4 green, M5 orange, M6 purple and M7 cyan. The SRAMs are grey,
and the M8 and M9 supply straps are outlined in grey; the supplies on M1
to M7 are left out:

.. image:: routed.png

The narrow outline after the tree and routed, drawn the same way:

.. image:: narrow_placed.png

.. image:: narrow_routed.png

=========  ==========  ==========  =======  ==========  ========  =======  ===============
commit     stage       setup WNS   TNS      hold WNS    overflow  DRC      cell area
=========  ==========  ==========  =======  ==========  ========  =======  ===============
8339087    3_2_place   +1.9        0        +0.2        0 (1)     --       3,335 um2, 51.5%
45c77da    4_1_cts     -334        -131.7n  -319        --        --       first tree (2)
45c77da    4_cts       +10.6       0        +14.5       --        --       3,887 um2, 54.1%
45c77da    5_1_grt     +5.2        0        +7.6        0         --       3,912 um2, 54.2%
(3)        5_2_route   --          --       --          --        133      after pass 6
9782354    5_1_grt     +5.6        0        +10.2       0         --       clocks on M4-M7 (4)
9782354    5_2_route   --          --       --          --        0        after pass 6 (4)
fe0c617    6_1_eco     +0.8        0        -1.4        --        0        ECO input (5)
fe0c617    signoff     -1.4        -1.4     +3.9        --        0        3,894.9 um2 (6)
ffc67ef    signoff     -1.4        -1.4     +3.9        --        0        clean clone (7)
(8)        5_1_grt     +7.6        0        +7.6        0         --       closure trial
(8)        6_1_eco     -5.4        -10.8    --          --        1,618    stopped
062cc4f    5_1_grt     +8.7        0        +14.4       0         --       first closure build (9)
062cc4f    6_1_eco     +18.2       0        +5.3        --        853      DRT-1231, stopped (9)
4cf5244    3_2_place   +20.9       0        --          --        --       closure (10)
4cf5244    4_cts       +20.3       0        +14.7       --        --       closure (10)
4cf5244    5_1_grt     +12.1       0        +19.4       0         --       closure (10)
4cf5244    5_2_route   --          --       --          --        0        after pass 6 (10)
4cf5244    6_1_eco     +21.2       0        +7.9        --        0        after pass 4 (10)
b5d3232    signoff     +15.1       0        +11.9       --        0        4,053.4 um2 (11)
1268b20    5_1_grt     +20.3       0        +19.1       0         --       second route (12)
1268b20    5_2_route   --          --       --          --        0        after pass 8 (12)
1268b20    6_1_eco     +20.9       0        +9.9        --        0        nothing to repair (12)
ad2bc4d    signoff     +17.0       0        +9.2        --        0        4,079.4 um2, PASS (13)
46a0ed1    3_2_place   +21.0       0        --          --        --       narrow (14)
46a0ed1    4_cts       +10.5       0        +14.4       --        --       narrow (14)
46a0ed1    5_1_grt     +9.9        0        +19.9       0         --       narrow (14)
46a0ed1    5_2_route   --          --       --          --        0        narrow, pass 8 (14)
6fa42af    6_1_eco     +23.8       0        +5.5        --        261      narrow (15)
9ea845a    signoff     +20.6       0        +7.6        --        0        4,084.3 um2, narrow (16)
b32e431    5_1_grt     +20.0       0        +19.4       0         --       base (17)
b32e431    5_2_route   --          --       --          --        0        base, 7 passes (17)
b32e431    6_1_eco     --          --       --          --        0        base, 2 passes (17)
b32e431    signoff     +19.9       0        +8.5        --        0        4,140.5 um2, base (17)
b32e431    5_1_grt     +13.6       0        +18.1       0         --       narrow (17)
b32e431    5_2_route   --          --       --          --        12       narrow, 11 passes (17)
b32e431    6_1_eco     --          --       --          --        12       narrow, 6 passes (17)
b32e431    signoff     +12.6       0        +0.3        --        12       4,145.2 um2, narrow (17)
6408593    4_cts       +1.3        0        +14.6       --        --       base (18)
6408593    5_1_grt     +20.0       0        +18.5       0         --       base (18)
6408593    5_2_route   --          --       --          --        0        base, 7 passes (18)
6408593    6_1_eco     +26.8       0        +13.1       --        0        base, 1 pass (18)
6408593    signoff     +19.8       0        +13.3       --        0        4,121.8 um2, base (18)
6408593    4_cts       +8.9        0        +14.9       --        --       narrow (18)
6408593    5_1_grt     +20.2       0        +20.0       0         --       narrow (18)
6408593    5_2_route   --          --       --          --        0        narrow, 8 passes (18)
6408593    6_1_eco     +17.8       0        +9.8        --        0        narrow, 1 pass (18)
6408593    signoff     +14.8       0        +5.8        --        0        4,132.5 um2, narrow (18)
7338187    signoff     +19.8       0        +13.3       --        0        base, PASS (19)
7338187    signoff     +14.8       0        +5.8        --        0        narrow, PASS (19)
8e308cc    signoff     +19.8       0        +13.3       --        0        base, PASS (20)
8e308cc    signoff     +14.8       0        +5.8        --        0        narrow, PASS (20)
68297a7    6_1_eco     --          --       --          --        0        ECO trial, 4 passes (21)
68297a7    signoff     +14.8       0        +5.7        --        0        4,134.8 um2, ECO (21)
68297a7    signoff     +19.8       0        +13.3       --        0        base, PASS (22)
68297a7    signoff     +14.8       0        +5.8        --        0        narrow, PASS (22)
68297a7    6_1_eco     --          --       --          --        0        ECO, 4 passes (22)
68297a7    signoff     +14.8       0        +5.7        --        0        4,134.8 um2, ECO, PASS (22)
5b6c866    signoff     +19.8       0        +13.3       --        0        base, PASS (23)
5b6c866    4_cts       +13.4       0        +14.9       --        --       narrow, spares (23)
5b6c866    5_1_grt     +11.3       0        +20.0       0         --       narrow, spares (23)
5b6c866    5_2_route   --          --       --          --        0        narrow, 7 passes (23)
5b6c866    6_1_eco     +26.0       0        +12.7       --        0        narrow, nothing to route (23)
5b6c866    signoff     +20.4       0        +12.5       --        0        4,230.5 um2, narrow, FAIL (23)
5b6c866    6_1_eco     --          --       --          --        0        ECO, 4 passes (23)
5b6c866    signoff     +20.5       0        +12.4       --        0        4,232.7 um2, ECO, FAIL (23)
54fccc4    signoff     +19.8       0        +13.3       --        0        base, PASS (24)
54fccc4    signoff     +20.4       0        +12.5       --        0        narrow, OPEN (24)
54fccc4    signoff     +20.5       0        +12.4       --        0        ECO, PASS (24)
e25b37a    signoff     +19.8       0        +13.3       --        0        base, PASS (25)
e25b37a    signoff     +20.4       0        +12.5       --        0        narrow, OPEN (25)
e25b37a    signoff     +20.5       0        +12.4       --        0        ECO, PASS (25)
10839f1    6_1_eco     --          --       --          --        0        reset ECO, 3 passes (26)
0e3edfa    signoff     +20.5       0        +12.3       --        0        reset ECO, PASS (26)
ffb238b    signoff     +20.4       0        +12.5       --        0        narrow, PASS (27)
ffb238b    signoff     +20.5       0        +12.3       --        0        reset ECO, release (27)
ffb238b    signoff     +19.8       0        +13.3       --        0        base, PASS (28)
ffb238b    signoff     +20.4       0        +12.5       --        0        narrow, PASS (28)
ffb238b    signoff     +20.5       0        +12.4       --        0        ECO, PASS (28)
ffb238b    signoff     +20.5       0        +12.3       --        0        reset ECO, PASS (28)
=========  ==========  ==========  =======  ==========  ========  =======  ===============

(1) Trial global route on the placed database, ideal clocks.
(2) The tree builder's own delay chains, before the fix in
``clock_tree.rst``; not kept.
(3) Commits 1d11d2d and 09f2274, on the database of 45c77da. The DRC
column is the detailed router's marker count after its sixth pass; the
route had not finished (``detailed_route.rst``).
(4) Global-route layer settings of ``detailed_route.rst``; the database of
45c77da's tree, six threads.
(5) The routed and filled database timed on its own extraction before the
ECO's repair; the ECO's route was clean after its pass 4.
(6) ``signoff run`` on the final layout: setup at SS, hold the worst of
SS, TT and FF (TT). ``signoff.rst`` has every corner.
(7) ``make signoff`` on a fresh clone with an empty build folder, to GDS
and through the whole sign-off run; every figure repeated row (6).
(8) The build of ``closure_trial.rst``: commit 17b284b with changes that
are not in the flow. The ECO row gives its input timing and the markers after the
third pass of its second route.
(9) A first build of the closure flow, with the SRAMs hung on single
long branches. Its ECO route met ``DRT-1231``, and routing the named net
again went from 425 to 853 markers, so it was stopped
(``base_closure.rst``).
(10) The closure flow (``base_closure.rst``), built in a clone of commit
4cf5244 from the stages up to the tree of the same scripts. Hold is the
worst of both modes at the fast corner.
(11) ``signoff run --record`` on the final layout, whose ECO comes from
commit dbdb672 (three slew drivers upsized, one hold buffer, clean after
pass 4): setup at SS, hold the worst of every mode and corner.
(12) ``make signoff`` on a clone of commit 1268b20: global route routes
every net again after the first round of repairs and repairs a second
time (``base_closure.rst``, "Slew after global route"). Stages up to the
tree from commit ef89afb in the same folder, with the same content keys.
(13) ``signoff run --record`` on that layout, with the stale pending row
removed and the base views committed: ``SIGNOFF PASS``.
(14) The narrow outline (``narrow.rst``), from the base's global placement
at commit ef89afb, five threads for its routes. Its floorplan starts at
56.25%.
(15) Input timing on the flow's extraction, hold in the ``shift`` mode.
The route ended with 261 markers of the clock nets' non-default rule,
which sign-off's routing check, on the technology rules, did not find.
(16) ``signoff run -D outline=narrow --record`` on that layout.
(17) ``make signoff`` on a clean clone of commit b32e431, the first build
of release 1.0.1, with the clock-path slew limit and the tree's rule off
M1 to M3 (``release_1_0_1.rst``). The SRAM legs' double width gave the
narrow outline 12 ``Rect Only`` markers on M5, and the SRAM clock pins
stayed over the limit. The sign-off rows are that run's own ``signoff
run``; hold is the worst of every mode and corner.
(18) ``make signoff`` on a clean clone of commit 6408593, the release
build, 2 h 02 min. Setup at SS and hold at FF in the ``func`` mode from
the flow's own reports up to the ECO (the ECO row is its input timing);
the sign-off rows give hold as the worst of every mode and corner. Both
ECOs inserted one hold buffer and routed its two nets clean in one pass.
(19) ``signoff run --record`` at commit 7338187 on the layouts of row (18).
(20) ``make signoff`` on a clean clone of commit 8e308cc (release 1.0.1
and its records), 2 h 09 min, rc 0: every stage repeated row (18)'s
databases exactly, both outlines' own ``signoff run`` gave ``SIGNOFF
PASS`` and every own check passed.
(21) Release 1.1's ECO (``release_1_1.rst``) on the narrow final
database of row (20), from the working copy that became commit 68297a7,
eight threads, then the final stage, views and ``signoff run -D
outline=eco --record``. Every check passed but the free-running fault,
which was too weak on a routed database and was strengthened in that
commit.
(22) ``make signoff`` on a clean clone of commit 68297a7, 2 h 36 min, rc
0: both outlines, with release 1.0.1's databases exactly, and the ECO,
whose final database equals the trial's of row (21). Each of the three
own ``signoff run`` gave ``SIGNOFF PASS`` and every own check passed.
(23) ``make signoff`` on a clean clone of commit 5b6c866, release 1.2's
first build with 48 spare clusters in the narrow outline
(``release_1_2.rst``), 2 h 54 min, status 2. The base repeated release
1.0.1's databases and passed. The narrow outline and the ECO failed
``rebuilt``, ``record`` and one planted fault's build on the new
database, and the narrow outline ``frozen`` on the spare flops. Every
own check passed on all three.
(24) ``make signoff`` again in the clone of row (23), pulled to commit
54fccc4 with the new views and records, 41 min 47 s, status 0: no stage
ran again. The narrow outline is open only on ``frozen``, which counts
the 48 spare flops as added logic (a ``tool:`` row).
(25) ``make signoff`` on a clean clone of commit e25b37a (release 1.3's
build, ``release_1_3.rst``), 4 h 04 min, status 0: the base, the narrow
outline and release 1.1's ECO with release 1.2's databases exactly, with
the new size bound of 33,000 cells. The narrow outline stays open on
its ``tool:`` row.
(26) Release 1.3's reset ECO on the ECO's final database of row (25),
``make OUTLINE=reset_eco`` in that clone at 10839f1 (the second layout;
the first, at f6c58b7, failed ``electrical`` and was replaced), then
``signoff run -D outline=reset_eco --record`` at 0e3edfa.
(27) The narrow database of row (25), judged in that clone at ffb238b,
where the 48 spare flops are listed under ``frozen.except``: ``signoff
run -D outline=narrow --record`` gave ``SIGNOFF PASS`` (30 checks) and
``--release`` gave ``SIGNOFF PASS`` (31 checks) (``release_1_3.rst``).
In the same clone, ``signoff run -D outline=reset_eco --release`` on the
layout of row (26) gave ``SIGNOFF PASS`` (31 checks).
(28) ``make signoff`` on a clean clone of commit ffb238b, 5 h 10 min, status
0: all four levels, with the databases of rows (25) and (26)
exactly, each ``SIGNOFF PASS`` in its own ``signoff run``.
