Hosta-TRA integration
=====================

Hosta-TRA is one flat block on ASAP7, clocked at 900 MHz, with twelve single-port SRAMs (fakeram) standing along its north and south edges. Rate updates enter at the west edge and allowances leave at the east edge, both through a middle band of about 31 um between the two SRAM rows. APB4, the clocks, the resets and scan share the north edge, in a gap between the flow table and the sum banks, where the clock entry and the root clock gates also sit. The south edge has no pins. What the ports do is in the interface document (``doc/interface.rst``), and how the block works is in the specification (``doc/specification.rst``). This page is for the owner of the chip, who places the block and connects it.

Both outlines are built by one ``make signoff`` and judged by the whole ``signoff run``. Release 1.0.1 gave ``SIGNOFF PASS`` for the base and for the narrow outline, which is built from the base's frozen netlist (``runs/release_1_0_1.rst``). In release 1.3's build one ``make signoff`` gave ``SIGNOFF PASS`` for the base, the narrow outline, release 1.1's ECO and release 1.3's reset ECO (``runs/release_1_3.rst``). Release 1.0's runs are in ``runs/release.rst``.

Release 1.1
-----------

Release 1.1 adds one interrupt bit, ``INT_STATUS.ABORTED`` (bit 6), with its enable in ``INT_ENABLE`` bit 6 (``doc/interface.rst``). It is made as a functional ECO on the narrow outline's routed database, and the base outline is not changed. Nothing changes at the ports. The pins, their order and places, the port budgets, the clocks, the resets and scan are those given on this page. ``irq`` keeps its pin and its path, through a ``tra_sync`` to ``pclk``, and rises for the new bit only while ``INT_ENABLE`` bit 6 is set, so software that leaves that bit at 0 sees the block as before.

The views change. The ECO'd narrow outline has its own LEF abstract and Liberty models in ``views/eco/``, built from its final database as for the other outlines. A chip that takes release 1.1 uses those, and ``views/narrow/`` stays the view of release 1.0.1.

Release 1.2
-----------

Release 1.2 puts spare cells into the narrow outline, the database that goes to tapeout, so that a later fix can be made in metal alone, and applies release 1.1's ECO on top of it. The base outline is release 1.0.1's. Nothing changes at the ports, in the port budgets, clocks, resets or scan chains. The narrow netlist and the ECO's hold 48 spare clusters of 19 cells each (``spare_*``, specification "Spare cells"). Their inputs are on their own tie cells, their outputs are open, and the spare flops are on no chain and no clock net, so a netlist simulation or a scan pattern of the chip sees no difference. The spare flops' outputs are unknown in simulation, since nothing clocks them. ``views/narrow/`` and ``views/eco/`` are rebuilt from the new final databases. The clock tree was built again with the spares in, so the narrow outline's clock figures moved: ``clk`` reaches its sinks between 253.4 and 296.5 ps at the slow corner and between 154.0 and 181.3 ps at the fast corner, and ``pclk`` between 285.9 and 298.2 ps and between 162.3 and 170.8 ps (``make check-clock-tree`` in the release 1.2 build). The figures further down this page are release 1.0.1's.

Release 1.3
-----------

Release 1.3 masks ``upd_ready``, ``alw_valid``, ``apb_pready`` and ``irq`` with their domain's synchronised reset, so that nothing is handed over at the second clock edge after a reset falls (``doc/interface.rst``, "Reset and initialisation"). It is made in spare cells of release 1.2's ECO'd narrow outline and in metal alone: every cell keeps its master and place, the pins, ports, outline, clock tree and scan chains are unchanged, and the base outline is not changed. Eight spare cells are now in use, an inverter and a NOR2 for each output (``eco/README.rst``), so a netlist of release 1.3 shows them connected. The four outputs each pass one more inverter and a NOR2 before their port buffer, and the clock-to-output arcs of the views grow: at SS ``upd_ready`` is 777.9 ps and ``alw_valid`` 613.6 ps, against at most 534.5 ps for any output of release 1.2. The port budgets are unchanged and still met. ``views/reset_eco/`` holds its LEF abstract and Liberty models, and a chip that takes release 1.3 uses those.

Outlines
--------

The two outlines differ only at the east edge. The narrow outline keeps the base's west, south and north edges and its core height, and its east edge lies 16.848 um further west. In both the core sits 2.16 um inside the die on all four sides, and coordinates on this page count from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Die area
     - Starting utilisation
     - Built by
   * - base
     - 184.464 x 124.2
     - 180.144 x 119.88 (417 M5 pitches by 444 rows)
     - 22,910.4 um2 (``runs/signoff.csv``), limit 22,911 um2
     - 50.84% (``make check-utilisation``)
     - ``make``, in ``build/flow``
   * - narrow
     - 167.616 x 124.2
     - 163.296 x 119.88 (378 M5 pitches by 444 rows)
     - 20,817.9 um2, limit 20,850 um2
     - 56.25% on its floorplan (``make OUTLINE=narrow check-utilisation``)
     - ``make OUTLINE=narrow``, in ``build/narrow``

In the base the parameter banks stand in the east third with the sweep beside them at the east edge. In the narrow outline the sum banks move to x = 132.144 um and the parameter banks to x = 142.56 um, where their pins face east into a 6 um channel along the core edge. The sweep moves into the east end of the middle band. The flow table, the north gap and everything west of the sum banks stay where the base has them (``flow/hosta_tra/floorplan.tcl`` and ``flow/hosta_tra/floorplan_narrow.tcl``).

Pins
----

Each signal pin is a stub of 0.5 x 0.024 um on the die boundary, on M4 at the west and east edges and on M5 at the north edge. ``flow/pins.tcl`` spreads the pins of each edge evenly over a span that ``flow/hosta_tra/floorplan.tcl`` fixes, in the order of the tables below, and puts each centre on a routing track (0.012 um plus a multiple of 0.048 um along the edge). Bus bits run in index order, bit 0 first. Bit 0 is therefore the southernmost on the west and east edges and the westernmost on the north edge. The positions below are pin centres along the edge. We worked them out from the two scripts, and the pin report of the first routed layout gives the same place for all 194 signal pins.

West edge
~~~~~~~~~

The 42 rate-update pins fill the middle band, from y = 48.492 to 75.708 um at a pitch of about 0.66 um, with their centres at x = 0.25 um. Both outlines have them in the same place.

.. list-table::
   :header-rows: 1

   * - Order from the south
     - Ports
     - Dir
     - Layer
     - Centre y (um)
   * - 1
     - ``upd_ready``
     - out
     - M4
     - 48.492
   * - 2
     - ``upd_valid``
     - in
     - M4
     - 49.164
   * - 3 to 42
     - ``upd_data[0]`` to ``upd_data[39]``
     - in
     - M4
     - 49.788 to 75.708

North edge
~~~~~~~~~~

The 110 north pins run from x = 95.052 to 121.116 um at a pitch of about 0.24 um, with their centres at y = 123.95 um. They lie in the gap between the flow-table SRAM FT7 and the sum bank SB1, inside the west 70% of the base die, and the narrow outline keeps all of them in place. The clocks and resets sit mid-gap, above the root clock gates.

.. list-table::
   :header-rows: 1

   * - Order from the west
     - Ports
     - Dir
     - Layer
     - Centre x (um)
   * - 1 to 8
     - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - M5
     - 95.052 to 96.732
   * - 9
     - ``scan_en``
     - in
     - M5
     - 96.972
   * - 10 to 12
     - ``apb_penable``, ``apb_psel``, ``apb_pwrite``
     - in
     - M5
     - 97.212 to 97.692
   * - 13 to 24
     - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - in
     - M5
     - 97.932 to 100.524
   * - 25 to 27
     - ``apb_pprot[0]`` to ``apb_pprot[2]``
     - in
     - M5
     - 100.764 to 101.244
   * - 28 to 31
     - ``apb_pstrb[0]`` to ``apb_pstrb[3]``
     - in
     - M5
     - 101.484 to 102.204
   * - 32 to 63
     - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - in
     - M5
     - 102.444 to 109.884
   * - 64
     - ``clk``
     - in
     - M5
     - 110.124
   * - 65
     - ``pclk``
     - in
     - M5
     - 110.364
   * - 66
     - ``prst_n``
     - in
     - M5
     - 110.604
   * - 67
     - ``rst_n``
     - in
     - M5
     - 110.844
   * - 68, 69
     - ``apb_pready``, ``apb_pslverr``
     - out
     - M5
     - 111.084, 111.324
   * - 70 to 101
     - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - out
     - M5
     - 111.564 to 118.956
   * - 102
     - ``irq``
     - out
     - M5
     - 119.196
   * - 103 to 110
     - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - M5
     - 119.436 to 121.116

East edge
~~~~~~~~~

The 42 allowance pins mirror the west edge at the same heights. Their centres are at x = 184.214 um in the base and x = 167.366 um in the narrow outline, which moves them 16.848 um west with the edge and keeps their layer, heights and order.

.. list-table::
   :header-rows: 1

   * - Order from the south
     - Ports
     - Dir
     - Layer
     - Centre y (um)
   * - 1
     - ``alw_ready``
     - in
     - M4
     - 48.492
   * - 2
     - ``alw_valid``
     - out
     - M4
     - 49.164
   * - 3 to 42
     - ``alw_data[0]`` to ``alw_data[39]``
     - out
     - M4
     - 49.788 to 75.708

Pin report and pin check
~~~~~~~~~~~~~~~~~~~~~~~~

The full list, pin by pin with both outlines side by side, is ``runs/pins.csv``. ``make OUTLINE=narrow pin-report`` writes it with ``scripts/pin_report.tcl`` from the two final databases (``build/flow/6_final.odb`` and ``build/narrow/6_final.odb``). Each row is one pin shape with its direction, and for each outline its edge, layer, centre x and y and its order along the edge. The last column tells whether the shape stayed in place, moved with the east edge or moved in some other way.

``make OUTLINE=narrow check-pins`` (``scripts/compare_pins.tcl``) reads the same two databases and fails on any difference beyond the one we intend. Only the die's east edge may move. North, south and west pins must have the base's exact shapes. East pins must keep their order, layer and heights and move west by the same distance as the edge. All pins must keep their direction and edge, and the supply pins must stay on the same layers (their shapes follow each outline's grid and are not compared).

Port budgets
------------

``constraints/hosta_tra.ports.sdc`` gives each port a share of its clock's period outside the block, and the chip must deliver each input and take each output within that share. The budgets count from the clock as it arrives at the block's registers (a register near the mean arrival, named with ``-reference_pin`` in the standalone SDC), not from the clock pin. All minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay, max
     - Output delay, max
     - Share of the period
   * - ``upd_valid``, ``upd_data``
     - west
     - ``clk``
     - 445 ps
     -
     - 40%
   * - ``upd_ready``
     - west
     - ``clk``
     -
     - 445 ps
     - 40%
   * - ``alw_ready``
     - east
     - ``clk``
     - 500 ps
     -
     - 45%
   * - ``alw_valid``, ``alw_data``
     - east
     - ``clk``
     -
     - 500 ps
     - 45%
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - north
     - ``pclk``
     - 2,500 ps
     -
     - 50%
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - north
     - ``pclk``
     -
     - 2,500 ps
     - 50%
   * - ``scan_en``, ``scan_in[1]`` to ``scan_in[7]``, ``scan_out[1]`` to ``scan_out[7]``
     - north
     - ``clk``, ``shift`` mode only
     - 2,500 ps
     - 2,500 ps
     - 25% of 10 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - north
     - ``pclk``, ``shift`` mode only
     - 2,500 ps
     - 2,500 ps
     - 25% of 10 ns
   * - ``rst_n``, ``prst_n``
     - north
     - ``clk``, ``pclk``
     - 0 ps
     -
     - asynchronous, at most 1,111 ps to the synchroniser, no hold check

For example, the chip has 445 ps from its launching register to the ``upd_data`` pins, and the block takes the remaining 666 ps less uncertainty. Both figures are counted from the clock at the block's registers. A register in the chip clocked at the block's mean register arrival has the full 445 ps, and one clocked earlier or later gains or loses the difference (see Clocks below).

All inputs, the clocks and resets included, are driven by a ``BUFx2_ASAP7_75t_R`` in the SDC and at sign-off (``signoff/hosta_tra.toml``), and each output drives a 4 fF load. Each clock carries 33 ps of setup uncertainty and 8 ps of hold uncertainty, and on-chip variation is modelled as a derate of 0.95 early and 1.05 late, widened to 0.90 and 1.10 on the SRAMs' cell delays. The SDC is in ps and fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns (100 MHz)
   * - APB
     - ``pclk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz), from the same source as ``clk``

In functional use the chip can feed ``clk`` and ``pclk`` from unrelated sources, each at or below the frequency in the table, with ``clk`` at least as fast as ``pclk`` (``doc/interface.rst``). The crossings between them are all inside the APB bridge. Its request and acknowledge levels and the interrupt level pass through two-flop synchronisers (``tra_sync``), the payload and the response are held steady while the other side reads them, and the SDC bounds each crossing to one core period (1,111 ps) with no hold check. In the ``shift`` mode the tester drives both clocks from one 100 MHz source and the block times them as one clock, so the chip must deliver the two edges to the block's pins together in that mode. The block's tree balances ``pclk`` to the same target as ``clk`` for this reason (``runs/clock_tree.rst``).

Clock tree and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin drives one ``BUFx16f`` next to it, which feeds the three ``clk`` root gates and the tree of the ungated registers. ``pclk`` feeds the ``g_apb`` root gate and the ungated ``pclk`` flops. The twelve SRAM clock pins hang on the trees of the ``clk`` root gates. The figures below come from ``make check-clock-tree`` on each final layout (all sinks, the SRAM clock pins included, with the SDC's ``BUFx2_ASAP7_75t_R`` driving the pin) and from the ``clocks`` check of sign-off (``runs/release_1_0_1.rst``, release build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, slow
     - Base, fast
     - Narrow, slow
     - Narrow, fast
     - Limit
   * - ``clk`` insertion delay, from the source to the latest sink
     - 293.3 ps
     - 181.4 ps
     - 301.1 ps
     - 186.3 ps
     - 333 ps (30% of the period)
   * - ``clk`` skew over all sinks
     - 47.8 ps
     - 34.5 ps
     - 52.2 ps
     - 33.9 ps
     - 56 ps (5% of the period)
   * - skew at the port registers, ``clk`` at SS
     - 12.5 ps
     -
     - 25.3 ps
     -
     - 5% of the period
   * - register clock-pin slew at TT
     - 37.4 ps
     -
     - 45.1 ps
     -
     - 60 ps
   * - slew at every pin of both trees, SRAM clock pins included
     - 61.2 ps
     - 54.9 ps
     - 72.8 ps
     - 67.0 ps
     - 80 ps (``set_max_transition -clock_path`` in both modes)

In the base, the sinks of ``clk`` therefore see the edge between 245.6 and 293.3 ps after the source at the slow corner, and between 146.9 and 181.4 ps at the fast corner. In the narrow outline they are 248.9 to 301.1 ps and 152.3 to 186.3 ps. The chip's tree must treat the ``clk`` pin as one sink with this delay behind it. To keep the port budgets above as they are, the chip's registers that talk to the block should be clocked at the block's mean register arrival. The chip's tree then delivers the edge to the ``clk`` pin about one mean register arrival ahead of those registers. Note that the delay behind the pin is 112 to 115 ps shorter at the fast corner than at the slow one, so a chip tree balanced at one corner must be checked at the other. The header of each standalone SDC gives the mean register arrival of ``clk`` and ``pclk`` at the slow and fast corners. The Liberty models carry the insertion delay of both clocks as clock-tree-path arcs, which a tree builder that reads the models can balance against.

``pclk`` reaches its 96 sinks between 285.2 and 293.3 ps at the slow corner and between 162.1 and 168.1 ps at the fast corner in the base, and between 286.4 and 295.8 ps at the slow corner and 162.8 and 169.7 ps at the fast corner in the narrow outline (``make check-clock-tree`` in the release build).

Resets
------

Both resets are active low and asserted asynchronously. Each enters through a ``tra_reset_sync`` on its clock, which asserts the internal reset at the first clock edge after the pin falls and releases it at the third edge after the pin rises. Each clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum assertion
     - What it does alone
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - clears the registers of the core, then writes zero to all words of the twelve SRAMs in a 256-cycle initialisation. ``upd_ready`` and ``alw_valid`` are low at every rising edge of ``clk`` from the second after ``rst_n`` falls until initialisation ends, at most 270 cycles after ``rst_n`` rises. An APB transfer that the core has taken but not answered completes with ``apb_pslverr``. The APB side of the bridge is not reset
   * - ``prst_n``
     - ``pclk``
     - 4 ``pclk`` cycles
     - clears the APB side of the clock-domain bridge and the ``irq`` flop. ``apb_pready`` and ``irq`` are low at every rising edge of ``pclk`` from the second after ``prst_n`` falls for as long as ``prst_n`` is low. A transfer in its access phase when ``prst_n`` falls is carried out in the core whole or not at all, and completes with ``apb_pslverr`` if ``apb_penable`` is still high afterwards. The core's registers, memories and the update and allowance traffic are not affected

These edges are those of release 1.3's layout, the reset ECO on release 1.1's ECO of the narrow outline. In the base outline, the narrow outline and release 1.1's ECO these four outputs are low only from the third edge (``doc/interface.rst``).

Both resets together act as each alone, so the chip needs no order between them. The SDC treats both pins as asynchronous inputs, bounded by one core period to their synchronisers and with no hold check.

Scan
----

All functional flops are scan flops (``SDFHx1``), except the flops with an asynchronous clear in the reset synchronisers and the first stage of each synchroniser. The flow stitches them into eight chains by location after global placement, one clock to a chain, so no chain needs a lockup latch. The narrow outline starts from the base's globally placed database and stitches nothing again, and both outlines therefore have the same chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Clock
     - Length
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``pclk``
     - 92 flops
   * - 1 to 7
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``
     - ``clk``
     - 539 flops each

The lengths come from ``build/flow/scan_chains.txt``, which ``flow/scan_chains.tcl`` writes at global placement and ``make check-scan-shift`` shifts a pattern through (8 chains, pass, in the README's table). ``SDFHx1`` has only an inverted output, and each stage inverts. A bit shifted through one of the 539-flop chains therefore comes out inverted, and one shifted through chain 0 comes out true.

Release 1.1 adds the two flops of ``INT_STATUS`` and ``INT_ENABLE`` bit 6 to chain 2, between ``INT_ENABLE[1]`` and ``INT_STATUS[0]``, which are placed beside them. In the ECO'd narrow outline chain 2 is therefore 541 flops long, and the other chains keep the lengths above. The ECO writes the grown list to ``build/eco/scan_chains.txt``, and ``make OUTLINE=eco check-scan-shift`` shifts through it. A bit still comes out of chain 2 inverted, since its length stays odd.

``scan_en`` selects shift. It is also the test enable of all clock gates, and the gated domains are clocked while it is high. Each ``scan_out`` is the last flop of its chain ANDed with ``scan_en``, which keeps it low whenever ``scan_en`` is low. In functional use ``scan_en`` and ``scan_in`` must be held low, and the functional SDC holds them at 0.

The ``shift`` mode (``constraints/hosta_tra.shift.sdc``) runs both clocks at 10 ns and times ``scan_en`` as an input, so both shift and capture paths are timed. Its setup and hold slacks on each final layout, as sign-off reports them now, are in the rows "Setup, ``shift``" and "Hold, ``shift``" of the README's targets table.

Supplies
--------

Supply pins
~~~~~~~~~~~

The block has one power domain, and its supply pins ``VDD`` and ``VSS`` are the M9 straps of its grid (``flow/pdn.tcl``). The M9 straps run north to south over the whole core, 1.6 um wide, with the straps of each rail 7.2 um apart and 2.0 um of space between a ``VDD`` strap and the ``VSS`` strap beside it. ``VSS`` straps are centred at x = 6.16 um plus a multiple of 7.2 um, and each ``VDD`` strap lies 3.6 um east of a ``VSS`` strap. M8 carries straps of the same width and pitch running east to west. Below them the grid has M7 straps at 21.6 um, M5 and M6 straps at 5.4 um, and M1 and M2 rails.

Signals inside the block route on M2 to M7 only. The LEF abstract therefore obstructs M1 to M7 and leaves M8 and M9 open, with both layers' straps given as shapes of the ``VDD`` and ``VSS`` pins, so the chip's grid can connect to any of them.

Supply sources
~~~~~~~~~~~~~~

The chip's bump plan was not fixed when the block was built, so the static IR analysis assumes a regular flip-chip array over the block. Each rail has 16 um pads on a grid of 43.2 um in x and 50 um in y, and the ``VSS`` array is offset from the ``VDD`` array by 18 um in x and 25 um in y, so that each pad column stands over an M9 strap of its rail. Each bump is modelled as three points on that strap, at the pad centre and 6 um either side of it along the strap. The sources are listed in ``signoff/outline_base.toml`` and ``signoff/outline_narrow.toml``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y of the pad centre, um)
     - Bumps, base
     - Bumps, narrow
   * - ``VDD``
     - 31.36, 74.56, 117.76, 160.96
     - 12, 62, 112
     - 12
     - 12
   * - ``VSS``
     - 49.36, 92.56, 135.76, 178.96
     - 37, 87
     - 8
     - 6

``VSS`` has fewer bumps than ``VDD`` because its third row would fall at 137 um, beyond the 124.2 um die. The narrow die loses the ``VSS`` column at 178.96 um, which lies beyond its east edge at 167.616 um, and keeps all twelve ``VDD`` bumps. The pads of the ``VDD`` column at 160.96 um reach 168.96 um, 1.344 um past the narrow die's edge, while the three points that model each of them lie inside it. If the chip's bump plan differs from these arrays, the drop must be analysed again with the real sources. The sources are not moved to meet the drop limit.

Static drop
~~~~~~~~~~~

The block's share of the chip's static drop budget is 2.5% of the supply on each rail, from the bump points above to the cells and SRAM pins inside the block (``signoff/hosta_tra.limits.toml``). The drop from the package to the bumps is outside this figure and comes on top of it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Base
     - Narrow
   * - ``VDD``
     - 2.5%
     - 0.92%
     - 0.84%
   * - ``VSS``
     - 2.5%
     - 1.28%
     - 1.30%

The figures come from the whole ``signoff run`` on each final layout, with 35.5 mW of workload power in the base and 35.6 mW in the narrow outline (``runs/base_closure.rst``, ``runs/narrow.rst``). In both the worst point is the ``VSS`` pin of the south-west flow-table SRAM, which the narrow outline does not move, and the narrow's six ``VSS`` bumps against the base's eight add only 0.02 points there.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner or mode
     - How it is made
   * - layout
     - ``6_final.gds`` in the build folder
     -
     - ``make gds``. KLayout streams the final DEF with the kit's standard-cell layouts, keeping cells as instances. The fakeram SRAMs have an abstract only, so their two masters are empty cells in the GDS
   * - abstract
     - ``hosta_tra.lef``
     -
     - ``flow/views.tcl`` writes it with ``write_abstract_lef``, obstructs M1 to M7 and gives the M8 and M9 straps as supply pin shapes
   * - timing models
     - ``hosta_tra_func_ss.lib``, ``hosta_tra_func_tt.lib``, ``hosta_tra_func_ff.lib``
     - SS, TT and FF, ``func`` mode
     - ``flow/views_liberty.tcl``, one OpenROAD session a corner running OpenSTA's ``write_timing_model``. Each session loads only its corner's libraries, because with several corners the model takes the latest arc of any
   * - netlist
     - ``hosta_tra.v``
     -
     - ``flow/views.tcl``, without the fill and tap cells, which have no Liberty view
   * - parasitics
     - ``hosta_tra_ss.spef``, ``hosta_tra_tt.spef``, ``hosta_tra_ff.spef``
     - SS, TT and FF
     - the flow's OpenRCX extraction (``flow/extract.tcl``), run once. Because ASAP7 has one set of extraction rules, the three files are that one extraction under each corner's name
   * - constraints
     - ``hosta_tra.func.sdc``, ``hosta_tra.shift.sdc``
     - ``func`` and ``shift``
     - ``flow/views.tcl`` writes each mode's SDC as read on the routed layout with its SPEF, standalone, with the mean register arrival of both clocks and the worst slack at the slow corner in its header. Both carry the clock-path slew limit (``set_max_transition -clock_path 80``), so the chip's tree can be held to it up to the block's pins

The timing models are made from ``hosta_tra.func.model.sdc``, which is the functional SDC without ``set_driving_cell`` on ``clk`` and ``pclk``. With a driving cell on the clock ports, ``write_timing_model`` would fold that driver's delay into each arc. The ``func`` mode holds ``scan_en`` and ``scan_in`` at 0, and the models therefore carry no scan timing. Scan timing in the chip comes from the netlist, the SPEF and the ``shift`` SDC.

``make views`` builds the set from the final database of the base, and ``make OUTLINE=narrow views`` from that of the narrow outline. It then reads each view back in a fresh session and fails on any difference. The LEF is compared with the final database (size, each pin shape and direction, obstructions on M1 to M7 and none on M8 or M9). Each SDC is read in a bare OpenSTA session with the netlist and the SS SPEF, and must give the flow's setup and hold slack within 0.15 ps without a warning. Each model must have clock-to-output arcs, and each of these must be faster at TT and FF than at SS. The LEF abstract and the three Liberty models of each outline are committed under ``views/base/`` and ``views/narrow/``, those of the ECO'd narrow outline of release 1.1 under ``views/eco/``, and those of release 1.3 under ``views/reset_eco/``. The other views are rebuilt from the final database.

Estimates and open figures
--------------------------

The kit's SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) have a typical timing view only. The flow and sign-off time them from that view at all three corners, with a derate of 0.90 early and 1.10 late, so every figure through an SRAM at SS and FF is an estimate. That covers setup and hold slack at SS and FF on paths that start or end at an SRAM, and any arc of the SS and FF models that passes through one. The power analysis counts each active SRAM at 1.8 mW (``signoff/hosta_tra.limits.toml``), which is also an assumption.

These figures are not measured:

* timing of the block in the chip's flat view, which was not run,
* the static drop with the chip's real bump plan.
