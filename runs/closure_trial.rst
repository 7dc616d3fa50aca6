First closure trial
===================

This run tried a fix for each of the four sign-off failures of the first
routed layout (``signoff.rst``) in one build from an empty build folder,
on the flow of commit ffc67ef with the changes below in the working copy.
The route of its ECO stage did not converge, so it gave no final layout,
and none of these changes is in the flow yet. They are recorded here
because the next build starts from them.

Changes
-------

=====================  ====================================================
failure                change tried
=====================  ====================================================
ir, VSS 3.47%          M8 and M9 straps at a 7.2 um pitch instead of 21.6,
                       same 1.6 um width and 2 um spacing
clocks, 76 ps at TT    the last buffer of each delay chain of the clock
                       tree takes the size of the leaf driver it replaces
                       (a BUFx4 had driven up to 15 registers). In the ECO,
                       a clock buffer whose sinks see more than 75 ps at
                       the slow corner steps up one size
electrical, 37 ps      global route repairs slew with a 20% margin and
                       capacitance with 10%, in both modes. The ECO
                       repairs both with 10% on the extracted wires
slack, -1.4 ps         setup margin 10 ps at global route and in the ECO
                       (5 ps before)
=====================  ====================================================

Results
-------

The supply grid was judged on the placed database with OpenROAD's own
drop analysis (``analyze_power_grid``, the 36 VDD and 24 VSS source points
of ``signoff/hosta_tra.toml``, default activity, no SRAM power, M8 and M9
at 8.4 and 8.9 mohm/um). The first grid read VSS 3.03% and VDD 2.16%
there, against 3.47% and 1.66% from sign-off on the final layout. The
denser straps read VSS 1.40% and VDD 1.52%. Sign-off has not judged the
new grid.

Up to detailed route the build went as planned:

=================================  ================  ==============================================
stage                              ffc67ef           trial
=================================  ================  ==============================================
4_cts setup / hold (ps)            +10.6 / +14.5     +4.1 / +14.7
5_1_grt slew buffers               4                 51
5_1_grt setup / hold (ps)          +5.6 / +10.2      +7.6 / +7.6
5_2_route markers after pass 0     7,599             7,721
5_2_route passes to clean          6                 6
6_1_eco input setup (ps)           +0.8              -5.4
6_1_eco repair                     53 hold buffers   72 hold buffers, 9 resized, 2 clock buffers up
6_1_eco nets routed again          109               175
=================================  ================  ==============================================

The ECO's repair met its 10 ps setup margin on its own extraction
(+10.1 ps). Its route then stopped in the third pass with DRT-1231 on two
pins::

    [ERROR DRT-1231] Pin u_alw_out.entry\[5\]\[30\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin share\[6\]$_SDFF_PP0_/SE does not have access point

The ECO's repair first stopped with RSZ-0074 on a net that slew repair had
just buffered, so the trial routes the new buffers' nets (an incremental
global route) between slew repair and setup repair. On DRT-1231 the trial
ECO takes the pins named in the log, destroys their nets' wires
(``push_data[30]``, a 100-pin net, and a scan-enable branch) and routes
again. That second route went from 1,178 to 885 to 1,618 markers in its
first three passes, and was stopped there.

What to do next
---------------

The repairs on the routed block change too much for a cheap ECO route.
Most of the ECO's work should move ahead of detailed route: slew and
setup margins large enough at global route that the ECO is left with hold
buffers only, and no clock-buffer resizing on the routed block, since the
tree's sizing is fixed at the clock tree stage. The grid change is
independent of the rest and can go in alone.
