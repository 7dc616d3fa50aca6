Release 1.1 ECO
===============

Release 1.1 adds ``INT_STATUS.ABORTED`` (bit 6) and its enable, ``INT_ENABLE`` bit 6, to the narrow outline as a functional ECO on its routed database. The bit is set when a running reallocation is aborted and is cleared like the other bits. ``doc/interface.rst`` defines it. The RTL in ``rtl/`` stays frozen and the bench in ``tb/`` stays as released. The change to each is kept here as a patch, which make applies to a copy of the sources in ``build/eco/src``.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - ``rtl/tra_apb_regs.v``: ``int_status`` and ``int_enable`` seven bits wide, and bit 6 set where ``STATUS.BUSY`` falls with ``STATUS.ABORTED`` high
   * - ``tb.patch``
     - the bench's register model, the run ``abort_interrupt`` chained behind ``abort`` in ``design.json``, abort counts by pass in ``tb/tra_tb_inside.sv``, the cycle cases in ``tests/unit/apb_tb.sv``, and the reference model, its replay scenario and its tests
   * - ``design_json.py``
     - writes ``build/eco/design.json``, the copy's design file with its paths into the copy
   * - ``eco.mk``
     - the make targets below, included by the ``Makefile``
   * - ``abort_interrupt.tcl``
     - the layout change on the narrow outline's final database (``make OUTLINE=eco``)
   * - ``reset_rtl.patch``
     - release 1.3: ``rtl/hosta_tra.v`` masks ``upd_ready`` and ``alw_valid`` with the core's synchronised reset, and ``apb_pready`` and ``irq`` with the APB side's, which ``rtl/tra_apb_bridge.v`` now brings out as ``apb_reset``
   * - ``reset_tb.patch``
     - release 1.3: the bench's reset-output run and its place in ``design.json``
   * - ``reset_outputs.tcl``
     - release 1.3's layout change, four spare inverters and four spare NOR2 gates wired into release 1.1's final database (``make OUTLINE=reset_eco``)
   * - ``cell_marks.tcl``
     - boxes of the ECO cells, or of the cells in a list, for the layout pictures

Each patch applies with ``patch -p1`` from the repository root on top of the ones before it, and make applies them with no fuzz. Release 1.1's sources take ``rtl.patch`` and ``tb.patch``, and release 1.3's take all four.

Make targets
------------

Each target is redone when the content of its inputs changes, and its logs are in ``build/eco/logs``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-src``
     - ``build/eco/src`` holds copies of ``rtl``, ``tb``, ``tests``, ``model``, ``flow``, ``constraints`` and ``design.json`` with both patches applied and ``tests/cases/model_replay.hex`` written again by the patched model, and ``build/eco/design.json`` points into it
   * - ``make eco-synth``
     - ``build/eco/synth/1_synth.v``, the patched RTL synthesised by ``flow/synth.tcl`` inside the copy. It serves only as the reference of the ECO's equivalence check
   * - ``make eco-bench``
     - ``signoff run`` of ``design``, ``bench``, ``coverage`` and ``mutants`` on the patched sources (``build/signoff/eco-function``), ``tb/inside.sh``, the unit benches and the model's tests, all in the copy
   * - ``make ci-eco``
     - what CI runs for the ECO: the same sign-off checks (``build/signoff/ci-eco``), the unit benches and the model's tests
   * - ``make reset-eco-src``, ``reset-eco-synth``, ``reset-eco-bench``, ``ci-reset-eco``
     - the same for release 1.3's sources, in ``build/reset_eco`` (``build/signoff/reset_eco-function``, ``build/signoff/ci-reset_eco``)

The bench allows twelve runs and the design file already has twelve, so ``abort_interrupt`` runs behind ``abort`` in the run ``+test=abort,abort_interrupt``. It starts with a core reset and does not depend on what ran before it.

What the benches reach
----------------------

The run ``abort_interrupt`` aborts in passes 1, 2 and 3 and in the output pass, aborts with a start held, writes ``START`` with ``ABORT`` while one runs and from idle, aborts with nothing running, and checks that a completion sets ``DONE`` alone. It clears the bit with and without the strobe of byte 0, gates ``irq`` with ``INT_ENABLE`` bit 6, and checks that an APB reset keeps the bit and a core reset clears both bits. The passes are told apart at the ports by the cycle budget of the specification, and ``tb/inside.sh`` prints where each abort landed (4, 2, 1 and 1 aborts in passes 1, 2, 3 and the output pass, and 2 with nothing running).

An abort sets the bit two ``clk`` cycles after the core takes the ``CTRL`` write, and the write completes several ``pclk`` cycles later. The nearest read at the ports is therefore the one that follows the write, and the bench requires it to show ``DONE`` and ``ABORTED``. For the same reason no APB write can meet the setting of ``ABORTED``, so the rule that the set wins over a clear in one cycle cannot be reached from the ports, by the bench or by software. Two changes pass the port bench: a clear that wins, and a set one cycle late.

``tests/unit/apb_tb.sv`` drives ``sweep_busy`` and ``aborted`` of ``tra_apb_regs`` directly. It checks the edge at which the bit is set and the edge at which ``irq_level`` follows, a read taken at the setting edge (it returns the value from before that edge), and a clear taken at the setting edge (the bit stays set). It fails on both changes above. The unit benches are not part of sign-off's bench, so ``coverage`` and ``mutants`` do not count them.

An abort that meets the taking of the last word in one cycle counts as an abort. The port bench does not aim at that cycle.

On the narrow outline with spares
---------------------------------

From release 1.2 the narrow outline carries spare cells, and ``abort_interrupt.tcl`` runs on that database. It needed one change. Before its hold repair it sets ``dont_touch`` on every old cell and net and clears it afterwards, which would have cleared it on the spare gates too. It now leaves out cells and nets that are ``dont_touch`` already, so the spares keep it. The ECO's eighteen cells still go into free sites beside the register block, and none of them is a spare, because the change is made before tapeout.

Release 1.3: reset masks in spare gates
---------------------------------------

``upd_ready``, ``alw_valid``, ``apb_pready`` and ``irq`` are each a register behind a port buffer. The synchronised reset is itself a register set at the first edge after the pin falls, so it clears these registers only at the second edge, and at that edge they still show their old value. ``reset_rtl.patch`` masks each port with its domain's synchronised reset in ``rtl/hosta_tra.v``. The registers keep feeding the logic inside, which the same reset clears, so only the ports change.

The tapeout database already holds release 1.1's ECO, so ``reset_outputs.tcl`` makes the change in spare gates and metal alone. For each port it walks back from the port buffer through one inverter to the register's ``QN`` and stops unless it arrives there with the right sense. Each mask is two spare gates of one cluster: an inverter of the net that the port buffer took, and a NOR2 of the inverter's output and the reset, so that the NOR2 gives the register's value while the reset is low and 0 while it is high. The script takes the cluster nearest the port buffer that still has a spare inverter and a spare NOR2 free, and the net of the reset's tree nearest that NOR2, found through the buffers and inverters below the reset flop with their polarity. It cuts both spares' inputs from the cluster's tie, joins them to these nets, and moves the port buffer's input onto the NOR2's output. The register's output keeps its other loads, and the spares stay ``dont_touch``. The script stops if any cell has been added, removed, moved or resized, fill included. Only the nets whose pins changed lose their wires, and the router fills them in again around the rest. The spares used are written to ``build/reset_eco/spares_used.txt``, which ``make check-spares`` reads so that it holds every other spare to its tie.
