Release 1.3: reset masks in spare gates
=======================================

``upd_ready``, ``alw_valid``, ``apb_pready`` and ``irq`` each come from
a register that its domain's synchronised reset clears. That reset is
itself a register, set at the first edge after the pin falls, so the
four registers fall only at the second edge and still show their old
values as sampled there. An update or an allowance word could be handed
over at that edge, and an APB transfer could complete with ``irq``
still high. Release 1.3 masks each port with the reset
(``eco/reset_rtl.patch``), and makes the change on the tapeout database,
release 1.2's narrow outline with spares and release 1.1's ECO, in spare
cells and metal alone (``eco/reset_outputs.tcl``). The base outline is
not changed.

Bench
-----

The run ``reset_outputs`` (``eco/reset_tb.patch``, chained behind
``reset_both``) sweeps the fall of ``rst_n`` over 32 phases of ``clk``
with installs offered back to back and a word offered in the output
pass, and the fall of ``prst_n`` over 32 phases and three points of a
``CAPACITY`` read held in its access phase with ``irq`` high, 192 APB
resets in all. It reads the four outputs 2 ps before every edge from
the second after the fall, and checks that the update held through the
reset is the one taken when initialisation ends and that its sum shows
it, and that the held read is answered with ``apb_pslverr`` after the
reset. On release 1.1's sources, which every earlier layout carries, it
fails, and every miss is at edge 2:

==============  ======================
Output          resets with a miss
==============  ======================
``upd_ready``   16 of 32
``alw_valid``   32 of 32
``apb_pready``  64 of 192
``irq``         192 of 192
==============  ======================

With the masks every count is 0 and all twelve runs pass
(``tb/inside.sh``), and ``make ci-reset-eco`` passed sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` on the twice-patched
sources in 258 s.

Build
-----

``make signoff`` ran on a clean clone of e25b37a, with ``build/`` an
empty link under ``/var/cache``, on 15 cores. It built the base, the
narrow outline and release 1.1's ECO in 4 h 04 min (14,646 s) and ended
with status 0. Their final databases have release 1.2's md5 (base
57e4aa94, narrow 269478cf, ECO 1e47a4bd), and their own ``signoff run``
gave ``SIGNOFF PASS`` for ``hosta_tra-base`` (30) and ``hosta_tra-eco``
(31) and ``SIGNOFF OPEN`` for ``hosta_tra-narrow`` (30 passed,
``frozen`` open, below). Every own check and both pin checks passed.
The build took an hour longer than release 1.2's, mostly in the narrow
outline's setup repair after the tree (3,633 s against 2,707 s) while
other work shared the machine.

That clone was then pulled to the release 1.3 commits, and ``make
OUTLINE=reset_eco`` built the reset ECO from ``build/eco/6_final.odb``
(stage ``6_1_eco``, eight threads), its views, pictures and own
checks, and its pins against the ECO's, and ``signoff run -D
outline=reset_eco --record`` judged it. ``make signoff`` as one command
with the new level in it did not run.

The first layout and the second
-------------------------------

The first layout fed each NOR2 from the register's ``QN``. Its sign-off
run failed ``electrical`` at SS:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst _27444_/B 0.3455 ns (at most 0.32), spare_29_nor2_1/A 0.3425 ns (at most 0.32)

All seven pins are on the ``QN`` net of ``alw_valid``'s register, an
``SDFHx1`` that already drove six loads there, to which the NOR2 added a
seventh at the end of a wire towards the east edge. The run was stopped.
In the second layout each NOR2 reads a spare inverter of the net that
the port buffer took, so the inverter replaces the buffer as a load and
no register output gains one. The inverter and the NOR2 come from one
cluster:

.. code-block:: text

   eco: upd_ready  spare_06_inv_0 and spare_06_nor2_0 (13.7 um from output4503), NOR2 of NOT net4503 and net4207 (place4207) into eco_upd_ready_mask
   eco: alw_valid  spare_29_inv_0 and spare_29_nor2_0 (6.1 um from output4459), NOR2 of NOT net4459 and _07828_ (_24474_) into eco_alw_valid_mask
   eco: apb_pready spare_47_inv_0 and spare_47_nor2_0 (10.3 um from output4492), NOR2 of NOT net4492 and u_apb_bridge.preset (_27422_) into eco_apb_pready_mask
   eco: irq        spare_47_inv_1 and spare_47_nor2_1 (8.1 um from output4494), NOR2 of NOT net4494 and u_apb_bridge.preset (_27422_) into eco_irq_mask
   eco: 8 spares used: spare_06_inv_0 spare_06_nor2_0 spare_29_inv_0 spare_29_nor2_0 spare_47_inv_0 spare_47_nor2_0 spare_47_inv_1 spare_47_nor2_1
   eco: 18 nets to route again: _07828_ eco_alw_valid_mask eco_alw_valid_n ...
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Each tapped net was proved by the walk from the port buffer to the
register (``_20723_/Y < upd_ready$_SDFF_PP0_/QN`` and so on) and by the
polarity of the reset tree from its flop. The stage took 1,800 s, 22
min 19 s of it in the detailed route, which walks the whole block.
Sign-off counts 18 nets rerouted, exactly the nets that lost their
wires, so the router moved no neighbour this time. The final database
is md5 8254a7e6.

Verdict
-------

``signoff run -D outline=reset_eco --record`` on the second layout, in
the clone at 0e3edfa (views committed), took 26 min and gave ``SIGNOFF
PASS hosta_tra-reset_eco: 30 passed; not applicable: lock, antenna,
levels, record``. ``lock`` has nothing to compare in a clone outside
the project folder, and ``record`` is written by the run itself. Its
row is committed in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  rtl          6 of 6 items passed, 902 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 645 s
   size cells: 19802 cells (at most 33000), buffers and ties aside; 22000 planned

``frozen`` held ports, pins, pin order, outline, clock tree, placement
and base layers to release 1.1's final database with no exception, and
the goals read 0 cells added, removed, moved and resized. ``equiv`` and
``rtl`` compare with ``scan_en`` at 0. Every own check passed
(``make OUTLINE=reset_eco checks``), ``check-spares`` with the eight used
spares named from ``build/reset_eco/spares_used.txt`` and every other
spare on its tie, and ``make OUTLINE=reset_eco check-pins`` found no pin
moved.

``signoff run -D outline=reset_eco --release`` on the same layout, in
the clone pulled to ffb238b (-j 4, 44 min), gave ``SIGNOFF PASS
hosta_tra-reset_eco: 31 passed; not applicable: lock, antenna, levels``,
with ``record`` passing on 20 of 20 items against the committed row.

Release 1.1's ECO against the reset ECO, both from this build (ps unless
stated):

=================================  ====================  ====================
Figure                             ECO (release 1.2)     reset ECO
=================================  ====================  ====================
setup ``func`` SS / TT / FF        +20.5 / +267.4 /      +20.5 / +206.4 /
                                   +365.6                +274.8
setup ``shift`` SS                 +1,097                +1,097
hold ``func`` SS / TT / FF         +37.1 / +24.1 / +12.4 +37.1 / +24.1 / +12.3
worst slew SS / FF                 249.5 / 257.1         259.5 / 257.1
worst clock-to-output (views, SS)  534.5 (``alw_valid``) 777.9 (``upd_ready``)
clock-path slew SS / TT / FF       67.8 / 60.5 / 59.5    67.8 / 60.5 / 59.5
clk skew slow / fast               43.1 / 27.4           43.1 / 27.4
port-register skew                 18.4                  18.3
IR drop VDD / VSS                  0.84% / 1.30%         0.84% / 1.30%
SLVT share / idle power            1.48% / 6.81%         1.48% / 6.81%
route markers by pass              139, 13, 12, 0        85, 1, 0
nets rerouted (sign-off)           519                   18
=================================  ====================  ====================

Setup at TT and FF now ends on the reset paths into ``upd_ready`` and
``alw_valid``, which run from the reset flop through its tree and the
two new gates. The worst slew at SS is the reset net ``_07828_`` at the
pin of ``spare_29_nor2_0``, 259.5 ps against 320.

The ``shift`` setup slack reads +1,094 to +1,097 ps at SS on every
level in this build, where release 1.2's records give +6,600 to +6,692;
the databases are the same, and sign-off 1.6d reports the figure
differently. Its ``record`` check passed on the three earlier levels.

The narrow outline's frozen check
---------------------------------

In the build above, and in release 1.2's, the narrow outline was
``SIGNOFF OPEN`` on one item, ``frozen`` ``logic``, which counted the
spare clusters' 48 flops as added registers, with the ``tool:`` row
``hosta_tra-narrow:frozen:logic`` in ``signoff/pending``. ``signoff help
closing`` gives the answer for an added flop: list it under ``except``.
Commit ffb238b adds ``except = ["spare_*_flop"]`` to the narrow
outline's ``[frozen]`` section, with the reason in ``reason`` and in the
comment above it, and removes ``signoff/pending``, which held only that
row. The spares are unchanged, and ``make check-spares`` still holds
each spare flop to its cluster's tie, with its output open and on no
chain and no clock net.

All runs below are in the clone of this build, pulled to ffb238b, on
the narrow database of the build (md5 269478cf, release 1.2's):

* ``signoff run -D outline=narrow --only frozen`` before the change
  (signoff/pending still in place): ``OPEN frozen 2 of 3 items
  passed``, ``48 changes: spare_00_flop (added) ...``.
* The same with the ``except`` line: ``PASS frozen 4 of 4 items
  passed``, ``logic: 0 changes``, ``listed: 0 frozen.except names that
  match no change``, and the note ``frozen.except allows 48 changes``.
* ``signoff run -D outline=narrow --record`` (-j 8, 31 min): ``SIGNOFF
  PASS hosta_tra-narrow: 30 passed; not applicable: lock, antenna,
  levels, record``. The figures it wrote equal the row already in
  ``runs/signoff.csv``, which is unchanged.
* ``signoff run -D outline=narrow --release`` (-j 4, 42 min):
  ``SIGNOFF PASS hosta_tra-narrow: 31 passed; not applicable: lock,
  antenna, levels``, ``record`` passing on 20 of 20 items.

Its figures are those of the README's narrow column: setup ``func``
+20.4 ps at SS, hold ``func`` +12.5 ps at FF, 35.6 mW.

One build of all four levels
----------------------------

``make signoff`` ran on a clean clone of ffb238b, with ``build/`` an
empty link under ``/var/cache``, on 15 cores, beside the two
``--release`` runs above for its first hour. It took 5 h 10 min (18577 s)
and ended with status 0. It built the base, the narrow outline,
release 1.1's ECO and the reset ECO, and each level's own ``signoff
run`` gave:

.. code-block:: text

   SIGNOFF PASS hosta_tra-base: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS hosta_tra-narrow: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS hosta_tra-eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS hosta_tra-reset_eco: 31 passed; not applicable: lock, antenna, levels

Every own check passed on each level, and ``check-pins`` passed for the
narrow outline, the ECO and the reset ECO. The final databases equal the
earlier build's: base 57e4aa94, narrow 269478cf, ECO 1e47a4bd, reset
ECO 8254a7e6. The narrow outline's setup repair after the tree took
4,670 s in this build.

What went unchecked
-------------------

* At the first edge after a reset falls, a register behind one of the
  four outputs can change while the synchronised reset rises, so the
  output can pulse for a moment. A receiver on the same clock does not
  see it; a receiver of ``irq`` on another clock could. No timed gate
  simulation was run.
* The bench's update driver does not count an update as taken while
  ``rst_n`` is low, so on the old layouts the update handed over at edge
  2 is offered again and only the ``upd_ready`` check catches the fault.
  The core resets of ``reset_outputs`` all fall in the output pass.
* A transfer whose setup phase comes at the first ``pclk`` edge after
  ``prst_n`` falls is answered with ``apb_pslverr`` after the reset, as
  the interface document now says.

