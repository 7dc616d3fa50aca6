Detailed route
==============

First attempt
-------------

The first detailed route ran on the globally routed database of commit
45c77da (``make route``, eight threads, signals and clocks on M2 to M7,
global-route adjustment 0.25 on every layer). Global route had no
overflow and used 25% of M2 and 27% of M3. The router's first pass left
12,067 markers, most of them on M2 (3,417 end-of-line keep-out, 1,226
shorts, 885 spacing), and every pass took 10 to 17 minutes:

=====  =======  ========  =====  =======  ========
pass   markers  minutes   pass   markers  minutes
=====  =======  ========  =====  =======  ========
0      12,067   12        5      177      13
1      2,211    17        6      133      11
2      1,794    13        7      119      12
3      458      15        8      114      9
4      235      12
=====  =======  ========  =====  =======  ========

The run ended with the session before it finished, so it left no
database.

Cause
-----

A second run of the same database, this time writing the markers of
every pass, showed where they gather. After pass 1 the four worst 10 um
bins were all in the south end of the centre gap, where it meets the
middle band (x 90 to 130 um, y 40 to 60 um), with 715 of the 2,211
markers::

    bins (10 um): (10,5) 280  (10,4) 215  (9,5) 137  (11,5) 132  (9,4) 88
    types: EolKeepOut M2 750, Metal Spacing M3 301, Metal Spacing M2 180, Short M2 170

The cells there are mostly the coalescing file's registers and the muxes
behind them (427 registers and about 2,000 unnamed gates in that window),
at a local density of 66% to 75%. The router also spent most of its wire
on the two lowest layers (M2 50,840 um and M3 84,224 um after pass 0,
against 717 um on M7), because global route had offered M2 and M3 the
same share as every other layer. Clock nets were routed on M2 and M3 too,
although the tree had been built and timed with its wires on M5.

Fix
---

Global route now leaves 60% of M2 and 45% of M3 free, 25% of M4 and 15%
above, and routes clock nets on M4 to M7 (``flow/route_layers.tcl``,
``flow/route_global.tcl``, commit 9782354). Demand moved up (global
route, in routing tracks)::

    layer   before     after
    M2      105,296    62,119
    M3      143,109    113,898
    M4      64,058     94,530
    M5      40,052     70,529

The global-route timing before repair improved as well, from -41.0 to
-19.6 ps setup and from -25.7 to -0.7 ps hold, because the clock wires
now run on the layer they were estimated on. After repair it was +5.6 ps
setup and +10.2 ps hold (fast corner), with a register clock latency of
340.8 to 406.4 ps.

Detailed route on that database, six threads:

=====  =======  ========
pass   markers  minutes
=====  =======  ========
0      7,599    16
1      1,083    21
2      742      15
3      50       9
4      11       10
5      11       3
6      0        10
=====  =======  ========

The route was clean after pass 6, 84 minutes in all (6 h 51 min of CPU).
The last 11 markers were one knot of four nets on M4 and V3 at
(104.4, 51.7) um. Wire length is 224,551 um, with 34,249 um on M2, 67,952
on M3, 54,534 on M4, 38,668 on M5, 27,376 on M6 and 1,771 on M7.

Density was also tried (global placement at 0.50 instead of 0.60, in a
working copy). It spread the cells west, but the tree's skew grew and
hold repair after the tree needed 4,379 buffers instead of 1,762, so the
run was stopped at global route and the density stays at 0.60.

The hot spot in the centre gap is still the densest part of the block.
Whether cell padding there would shorten the router's first passes was
not tried.
