Release 1.2: spare cells in the narrow outline
==============================================

The narrow outline is the tapeout database. Release 1.2 places 48
clusters of spare cells in its own flow, in the stage
``build/narrow/3_1_spares.odb`` (``flow/spares.tcl``) between global
placement and placement repair, and applies release 1.1's ECO on top of
the new narrow database. The specification's section "Spare cells"
derives the cluster, the ties, the tiles and the count. The base
outline is release 1.0.1's.

The build is ``make signoff`` on a clean clone of commit 5b6c866, with
``build/`` an empty link under ``/var/cache``, on 15 cores. It took
2 h 54 min (10,424 s) and ended with status 2, because the narrow
outline and the ECO failed the items that follow from a new database
until its records are committed, and the narrow outline one more
(below). Every own check passed on all three levels, and both pin
checks passed. The base's ``3_1_global.odb`` and ``6_final.odb`` have
release 1.0.1's md5 (76e89a25 and 57e4aa94), and its own ``signoff
run`` gave ``SIGNOFF PASS`` (30 checks). The narrow outline's final database is md5 269478cf and the ECO's 1e47a4bd.
The figures in this record come from that build unless a line says
otherwise.

Verdicts
--------

The first run's own ``signoff run`` on each level:

=========================  ============================================
Level                      Result
=========================  ============================================
``hosta_tra-base``         ``SIGNOFF PASS``, 30 passed
``hosta_tra-narrow``       ``SIGNOFF FAIL``, 27 passed; failed
                           ``frozen``, ``rebuilt``, ``faults``,
                           ``record``
``hosta_tra-eco``          ``SIGNOFF FAIL``, 28 passed; failed
                           ``rebuilt``, ``faults``, ``record``
own checks                 all pass on each of the three, ``check-spares``
                           on the narrow outline and the ECO
pin checks                 narrow against the base, and the ECO against
                           the narrow outline: pass, no pin moved by
                           the ECO
=========================  ============================================

The narrow views were committed in 0befd50 and the ECO's in ba8da87.
``signoff run --record`` on the narrow outline and on the ECO, from
checkouts of 0befd50 and ba8da87 on the same build, gave ``SIGNOFF OPEN`` (29
passed, ``frozen`` open) and ``SIGNOFF PASS`` (30 passed), and their
rows are committed in 54fccc4. ``make signoff`` then ran again in the
clean clone, pulled to 54fccc4, where every stage was up to date (no
stage's script changed after 5b6c866), in 41 min 47 s with status 0:

=========================  ============================================
Level                      Result
=========================  ============================================
``hosta_tra-base``         ``SIGNOFF PASS``, 30 passed
``hosta_tra-narrow``       ``SIGNOFF OPEN``, 30 passed, ``frozen`` open
                           (the ``tool:`` row below)
``hosta_tra-eco``          ``SIGNOFF PASS``, 31 passed
own checks, pin checks     every own check passes on each of the three, both pin checks pass
=========================  ============================================

``signoff run --release`` at 54fccc4 on the same layouts gave
``SIGNOFF PASS`` for the ECO (31 passed) and ``SIGNOFF FAIL`` for the
narrow outline (30 passed, ``frozen`` failed on the spare flops), since
the release bars take no pending row.
``lock`` is not applicable in a clone outside the project folder.

The spares
----------

``check-spares`` on the narrow final database:

.. code-block:: text

   check-spares: build/narrow/6_final.odb, 48 clusters from build/narrow/spares.txt, 912 spare cells
     (48 TIEHIx1, 48 TIELOx1, 96 NAND2x1, 96 NOR2x1, 96 INVx1, 48 AND2x2, 48 OR2x2, 48 AND3x1,
      48 OR3x1, 48 OA21x2, 48 OAI21x1, 48 AO22x1, 48 XOR2x1, 48 XNOR2x1, 48 BUFx4f, 48 SDFHx1)
   check-spares: worst distance 12.0 um over the logic (place3571, limit 15.0), 6.1 um over the control
     logic (_33378_, limit 7.5), 28820 cells
   check-spares: spare cells 98.7 um2, 0.50% of the core
   check-spares: PASS

The clusters stand in three row regions. 24 stand one to a tile over
the logic and 24 in the quarters of six tiles over the control logic
(three in the band's east end under the output stage and the sweep's
control, three in the north column under the register block,
``tra_ctrl`` and the bridge). ``build/narrow/spares.txt`` lists each
with its tile. The starting utilisation stays 56.25% (the floorplan
has no spares), and the spares add 0.50% of the core, 56.75% with
them.

The scan shift check leaves them out by name:

.. code-block:: text

   check-scan-shift: 48 spare scan flops (spare_*) left out of 3913
   check-scan-shift: PASS, 8 chains shift a 667-bit pattern from scan_in to scan_out

``check-spares`` fails on both planted faults, and the scan fault still
fails for its own reason (sign-off's ``faults``, narrow run):

.. code-block:: text

   pass spare_cluster_removed the command exited with 2 and printed 'spare_10 has no spare_10_'
   pass spare_input_cut the command exited with 2 and printed 'spare_20_nand2_0/A is open, not tied'
   pass scan_chain_cut the command exited with 2 and printed 'a chain does not shift its pattern to scan_out'

Sign-off counts the spare flops as added logic
----------------------------------------------

The narrow outline keeps ``logic`` under ``[frozen]``, against the
base's scan-stitched ``3_1_global.odb``. ``signoff help closing`` says
that spares need no entry, but the check printed::

   FAIL  frozen       2 of 3 items passed, 170 s
           fail logic: 48 changes: spare_00_flop (added), spare_01_flop (added), spare_02_flop (added), spare_03_flop (added), spare_04_flop (added) and 43 more

It names only the 48 spare flops, none of the 816 spare gates and
ties, and ports and pin order pass. The spares stay, and ``keep`` and
``except`` are as they were. The item stands in ``signoff/pending``
with a reason that starts with ``tool:``, and ``make check-spares``
stands in for it: every spare input on its own cluster's tie, every
output open, no spare on a chain or a clock net. The narrow outline's
verdict is therefore ``SIGNOFF OPEN`` at best, and ``--release``, which
allows nothing open, cannot pass it.

Other items of the first run
----------------------------

* ``rebuilt`` and ``record`` failed on the narrow outline and the ECO,
  because the committed views and ``runs/signoff.csv`` were release
  1.1's. The cell area rose by the spares (4,230.5 against 4,132.5
  um2). The views are committed in 0befd50 and ba8da87, and the records
  by ``--record`` (below).
* The planted fault ``slvt_third`` stopped in its own build
  (``ODB-0368``, it tried to change the master of a ``dont_touch``
  spare). It now leaves ``dont_touch`` cells alone
  (``tests/checks/damage.tcl``).

The narrow outline before and after the spares
----------------------------------------------

Before: release 1.1's build (clean clone of 68297a7). After: this
build. Slack in ps, from ``signoff run``; clock figures from the own
checks.

=================================  ====================  ====================
Figure                             before                after
=================================  ====================  ====================
setup ``func`` SS / TT / FF        +14.8 / +269.9 /      +20.4 / +267.4 /
                                   +362.6                +365.6
setup ``shift`` SS / TT / FF       +6,608 / +6,811 /     +6,604 / +6,805 /
                                   +6,920                +6,914
hold ``func`` SS / TT / FF         +27.8 / +11.9 / +5.8  +37.1 / +24.1 / +12.5
hold ``shift`` SS / TT / FF        +18.5 / +11.9 / +5.8  +23.0 / +18.6 / +12.5
worst slew SS / FF                 258.9 / 284.2         249.5 / 257.1
clock-path slew SS / TT / FF       72.8 / 68.9 / 67.0    67.7 / 60.5 / 59.5
clk skew slow / fast               52.2 / 33.9           43.1 / 27.3
clk insertion slow / fast          301.1 / 186.3         296.5 / 181.3
pclk skew slow                     9.4                   12.3
port-register skew (``clk``, SS)   25.3                  18.4
register clock-pin slew (TT)       45.1                  44.7
IR drop VDD / VSS                  0.84% / 1.30%         0.84% / 1.30%
workload power                     35.6 mW               35.6 mW
SLVT share                         1.20%                 1.48%
idle power                         6.80%                 6.78%
utilisation                        56.25%                56.25%, 56.75% with
                                                         the spares
cell area (sign-off)               4,132.5 um2           4,230.5 um2
main route markers by pass         7960, 929, 665, 30,   8277, 986, 748, 18,
                                   5, 4, 4, 0            4, 4, 0
timing ECO                         nothing to repair     nothing to repair
=================================  ====================  ====================

Hold and skew came out better with the spares, and the setup repair
after the tree worked harder. Its log shows 436 endpoints under the
margin against 415, 1,200 moves against 606, and 308 cells resized
against 178 (276 of them to SLVT, which is where the SLVT share rose).
The stage took 2,707 s against 578 s. We have not traced why each of
its moves took longer. The ``scan_en`` pins are inside the worst slew
above, so they meet their 288 ps target at every corner.

The ECO on the new database
---------------------------

``eco/abort_interrupt.tcl`` ran on the new narrow final database with
one change: it used to set ``dont_touch`` on every old cell and net for
its hold repair and clear it afterwards, which would have cleared it on
the spare gates. It now leaves out what is ``dont_touch`` already. Every
net that it taps was still driven as it expects (it stops otherwise).
It added the same 18 cells, in free sites beside the register block,
and none of them is a spare. Sign-off's ``frozen`` (ports, pins, pin
order, outline, clock tree, placement) passed with the two new flops
excepted, and its goals read 18 added, 0 removed, moved or resized.

.. code-block:: text

   eco: 18 cells added, 34 nets to route again: _01055_ _01066_ _01285_ ...
   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 1,311 s, 20 min 12 s of it in the detailed route (3 min
49 s of pin access, 16 min 23 s of routing) on eight threads beside the
narrow outline's sign-off run. Sign-off counts 519 nets rerouted, where
release 1.1's ECO had 43: the router moved neighbours of the 34 nets
that had lost their wires.

=================================  ====================  ====================
Figure                             ECO of release 1.1    ECO of release 1.2
=================================  ====================  ====================
setup ``func`` SS / TT / FF        +14.8 / +269.9 /      +20.5 / +267.4 /
                                   +362.4                +365.6
setup ``shift`` SS / TT / FF       +6,607 / +6,812 /     +6,600 / +6,805 /
                                   +6,919                +6,914
hold ``func`` SS / TT / FF         +26.3 / +13.6 / +5.7  +37.1 / +24.1 / +12.4
hold ``shift`` SS / TT / FF        +18.5 / +13.6 / +5.7  +23.0 / +18.5 / +12.4
worst slew SS / FF                 259.1 / 284.2         249.5 / 257.1
clock-path slew SS / TT / FF       72.8 / 68.9 / 67.0    67.8 / 60.5 / 59.5
clk skew slow / fast               52.2 / 33.9           43.1 / 27.4
clk insertion slow / fast          301.2 / 186.3         296.5 / 181.4
IR drop VDD / VSS                  0.84% / 1.30%         0.84% / 1.30%
workload power                     35.6 mW               35.6 mW
SLVT share / idle power            1.20% / 6.84%         1.48% / 6.81%
ECO route markers by pass          133, 15, 14, 0        139, 13, 12, 0
=================================  ====================  ====================

The scan shift check passed through all eight chains with chain 2 at
541 flops and the 48 spare flops left out, ``check-spares`` passed on
the ECO's final database (12.0 and 6.1 um), and the ECO's pins equal
the narrow outline's.

What went unchecked
-------------------

* Why the setup repair after the tree took 4.7 times as long.
* The spares are placed by their tiles and legalised by detailed
  placement, so a cluster's cells can stand a few rows apart. The
  distance figure is taken from each cluster's centroid.
* No spare has been used yet. Release 1.3 is the first metal-only
  change on them.
