Narrow outline
==============

The narrow outline moves the east edge in until the starting utilisation
reaches 56%, from the base's frozen netlist. ``make OUTLINE=narrow``
builds it in ``build/narrow`` from ``build/flow/3_1_global.odb``, the
base's globally placed database with its scan flops, its eight stitched
chains and its pins, as ``make signoff`` at commit 1268b20 built it
(identical, byte for byte, to the database of commit ef89afb's scripts).
Nothing is synthesised, swapped or stitched again. The narrow build below
ran in a clone of main with the flow of commits 46a0ed1 (floorplan to
detailed route) and 6fa42af (ECO), five threads for global and detailed
route beside the base's build, and ten for the ECO.

Floorplan
---------

The floorplan stage removes the base's taps, grid and cell places, draws
the new outline and moves the 42 east pins 16.848 um west::

  east pins: 42 moved 16.848 um west
  check-utilisation: PASS, starting utilisation 56.25% (cells 3285.9 um2 with 3865 scan flops,
    macros 7724.6 um2, core 19575.9 um2) in build/narrow/2_floorplan.odb, target 56% +- 1

The core is 163.296 x 119.88 um (378 track pitches, the widest that
keeps the die under 20,850 um2) and the die 167.616 x 124.2 um
(20,817.9 um2). The flow table and everything west of the sum banks keep
their base places. The parameter banks stand against the east edge with
their pins east in a 6 um channel, and the sum banks 2 um west of them
(specification, "Narrow outline"). The sweep, divider and output queue
move from the base's east strip into the east end of the middle band.
pdngen reports 110 missing M4 to M5 vias (PDN-0110) at x = 159.192 um on
VDD, where one M5 strap meets a parameter bank's pins edge on, the same
count as the base's at x = 137.4 um on VSS.

Stages
------

Slack in ps, setup at SS and hold at FF in the ``func`` mode, on each
stage's own parasitics (estimates to global route, the flow's extraction
at the ECO's input):

==================  ======================  ======================
stage               base (1268b20)          narrow
==================  ======================  ======================
3_2_place           +20.9                   +21.0
4_cts               +20.3 / +14.7           +10.5 / +14.4
5_1_grt             +20.3 / +19.1           +9.9 / +19.9
GRT wire length     278,475 um, 16.7%       288,159 um, 19.6%
GRT overflow        0                       0
route markers       7,917 to 0, 8 passes    7,919 to 0, 8 passes
route time          64 min, 10 threads      86 min, 5 threads
ECO input           +20.9 / +11.8           +23.8 / +12.9
ECO input, shift    +9.9 hold at FF         +5.5 hold at FF
ECO changes         none                    1 hold buffer, 2 nets
==================  ======================  ======================

After the tree the ten worst setup endpoints all run from ``init_busy``
to the sum banks' engine registers (``engine_word[0]``, ``engine_d0[0]``,
+10.5 to +16.3 ps). ``init_busy`` sits on an early leaf with five delay
buffers ahead of it, and its output goes through a hold buffer from the
tree's repair before it fans out, so the path is long on both ends. The
sum banks stand 3 um further east than in the base and the engine
registers follow them. Repair stopped at +10.5 ps against its 20 ps
margin. Extracted wires then read +23.8 ps at the ECO's input, better
than the global route's estimate, as on the base.

The clock tree came out like the base's: register latency 274.8 to
314.1 ps at placement estimates (base 268.3 to 318.0 ps), SRAM clock
pins 278.9 to 306.9 ps.

ECO
---

The ECO added one hold buffer (``hold10335``, for a shift-mode hold of
+5.5 ps against its 8 ps margin) and routed its two nets again. Its
route stopped in the first pass with::

  [ERROR DRT-1231] Pin u_coal_file.delta\[1\]\[98\]$_DFF_P_/SE does not have access point

The hold buffer stands at (104.1, 98.0) um and the flop at (103.5,
42.9) um, 55 um apart, so the new cell did not block the pin. The
ECO's retry, which routes the named pin's net again, met the same error
twice more. The retry now also routes again the nets of every cell within
a micron of the named cell, whose wires are taken to block the pin's
access points.

With that retry (commit 6fa42af, ten threads) the route got past the
error after routing 98 nets again, and its passes read 1,194, 676, 670,
269 and then 261 markers for five passes up to its limit of eight (the
stage took 62 minutes). The 261 are all metal spacing, 68 on M1 and 193
on M2, between clock nets and the supply rails, for example::

  violation type: Metal Spacing
    srcs: net:_20510_ net:VSS
    bbox = (31.5360, 64.7730) - (31.5720, 64.7910) on Layer M1

``_20510_`` joins a clock gate's output (``_38438_``, ``ICGx1``) to the
root buffer beside it, and like the other 172 nets named it carries the
tree's non-default rule (``CTS_NDR_*``, double spacing). None of them was
among the nets that the ECO gave the router. Sign-off's ``routing``
check, which runs the router's checker afresh with the technology LEF's
rules, passed this layout, and so did ``drc``, so the markers are the
non-default rule's extra spacing alone. A second route of those 173 nets
(commit 44d77ca) raised the markers to 966 after its first pass, and was
taken out again (commit 04b8681). The base's ECO routes showed the same
kind of marker in their first passes and cleared them. This stays listed
as a weakness of the ECO stage: its router cannot tell its own rule from
the kit's, and the stage's route takes about an hour for two nets.

Final layout
------------

``signoff run -D outline=narrow --record`` on this layout at commit
9ea845a, and ``make OUTLINE=narrow checks`` on it. That run passed 30
checks and failed ``faults`` alone: the project had grown past 3 GB with
earlier runs' folders, so the copies in which four faults are planted
lacked the databases that they damage, and their checks failed on the
clean copy too. Those faults now name the databases in ``needs``, and
the release run (``release.rst``) judged every check. The base column is
the base's final layout (``base_closure.rst``).

==================================  ========================  ========================
figure                              base                      narrow
==================================  ========================  ========================
die                                 184.464 x 124.2 um        167.616 x 124.2 um
starting utilisation                50.84%                    56.25%
setup, func, SS / TT / FF (ps)      +17.0 / +265.9 / +382.9   +20.6 / +261.3 / +362.8
setup, shift, SS (ps)               +6,111                    +5,926
hold, func, SS / TT / FF (ps)       +37.7 / +23.2 / +9.2      +35.6 / +22.1 / +12.3
hold, shift, SS / TT / FF (ps)      +17.1 / +15.8 / +9.2      +8.3 / +10.1 / +7.6
worst slew, SS / FF (ps)            267.4 / 266.7             290.4 / 311.0
register clock-pin slew, TT (ps)    48.4                      41.5
port skew, clk at SS (ps)           12.8                      17.2
clk skew, slow / fast (ps)          48.2 / 43.0               47.0 / 34.5
clk insertion, slow / fast (ps)     301.7 / 194.1             301.8 / 187.7
IR drop VDD / VSS                   0.92% / 1.28%             0.84% / 1.30%
workload power                      35.5 mW                   35.6 mW
standard-cell area                  4,079.4 um2               4,084.3 um2
SLVT share                          1.16%                     1.22%
idle power                          6.82%                     6.85%
frozen logic, ports, pin order      (start)                   0 changes
pins                                (reference)               194 signal pins checked, 42 moved with the east edge
signoff verdict                     SIGNOFF PASS              SIGNOFF PASS (release)
==================================  ========================  ========================

The worst slew is on the scan enable's tree, a ``BUFx24`` (``wire4653``)
driving flops of the sum banks, the parameter banks and the sweep at the
east end, where the narrow outline packs them closer to the edge. It
stays 9 ps under the limit at FF. The worst hold in the ``shift`` mode,
+7.6 ps at FF, is ``scan_in[1]`` into the first flop of its chain. VSS
has six bumps over the narrow die against eight over the base, and its
worst point is still the south-west flow-table SRAM's pin, which did not
move, so the drop there barely changed.

Not checked here: timing with the top level's flat view, and a ``make
signoff`` run of both outlines end to end.

