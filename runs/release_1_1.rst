Release 1.1: the ECO for INT_STATUS.ABORTED
============================================

Release 1.1 adds bit 6 ``ABORTED`` to ``INT_STATUS`` and ``INT_ENABLE``
(``doc/interface.rst``) as a functional ECO on the narrow outline's final
database. The RTL and bench change is ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy in ``build/eco/src``. The
layout change is ``eco/abort_interrupt.tcl``, the stage
``build/eco/6_1_eco.odb`` of ``make OUTLINE=eco``, which starts from
``build/narrow/6_final.odb`` and its SPEF. The frozen RTL, scripts and
databases of both outlines are unchanged, so ``make`` still rebuilds
release 1.0.1's.

The figures below come from ``make signoff`` on a clean clone of commit
68297a7, with ``build/`` an empty link under ``/var/cache``, on 15 cores
(2 h 36 min, rc 0). It built the base and the narrow outline with
release 1.0.1's databases exactly (md5 57e4aa94 and 4b831357 of their
``6_final.odb``), then the ECO on the narrow one, and judged all three:

=========================  ============================================
Item                       Result
=========================  ============================================
``hosta_tra-base``         ``SIGNOFF PASS``, 30 passed
``hosta_tra-narrow``       ``SIGNOFF PASS``, 31 passed
``hosta_tra-eco``          ``SIGNOFF PASS``, 31 passed, ``frozen``
                           included
own checks                 all seven pass on each of the three
pin checks                 narrow against the base, and the ECO against
                           the narrow outline: pass, no pin moved by
                           the ECO
=========================  ============================================

``signoff run -D outline=eco --release`` on that build's ECO layout,
from a checkout of commit eee0a06 (the configuration and flow of the
release commit), gave ``SIGNOFF PASS`` with 31 checks passed.

``lock`` is not applicable in a clone outside the project folder. An
earlier trial of the same stage on the release 1.0.1 build's narrow
database, from the working copy that became 68297a7, gave the same
final database (md5 00fd53b0) and every figure below. Its views and
``--record`` rows are the committed ones.

The logic
---------

The patched RTL sets bit 6 where ``STATUS.BUSY`` falls while
``STATUS.ABORTED`` is high. We wrote the gates by hand rather than take
them from a synthesis of ``tra_apb_regs``, which would have remapped the
whole module. Every input comes from a net that the frozen netlist already
has, and the script checks each one against its driver before it
changes anything:

=================  ===========  =============================================
Net                Driver       Value
=================  ===========  =============================================
``_10781_``        ``OR3x1``    not (write now, ``INT_STATUS``, strobe 0)
``_10458_``        ``OR3x1``    not (write now, ``INT_ENABLE``, strobe 0)
``_10780_``        ``NAND2x1``  not ``INT_STATUS`` address
``_10455_``        ``NAND2x1``  not ``INT_ENABLE`` address
``_14652_``        ``NAND2x1``  not (read, state ``IDLE``)
``_10769_``        ``OR2x2``    ``sweep_busy``
``net4209``        ``BUFx10``   ``core_reset``, six loads
``_15969_``        ``OA211x2``  next ``access_rdata[6]``
``_05901_``        ``AND2x2``   next ``irq_level``
flop outputs       ``SDFHx1``   ``access_valid``, ``access_wdata[6]``,
                                ``busy_previous``, ``aborted`` (inverted)
=================  ===========  =============================================

These nets were found by simulating the final netlist with random values
on every flop output (512 patterns, with the address biased to the two
registers) and matching the signature of each net with the patched RTL's
terms. The same simulation checked the new gates against the patched
RTL's next-state functions of the four registers. That was only a guide:
``equiv`` and ``rtl`` below prove the result.

Cells added (18, no other cell added, removed, moved or resized):

==========================================  ==============  ==============================
Cell                                        Master          Function
==========================================  ==============  ==============================
``u_apb_regs.int_status[6]$_SDFF_PP0_``     ``SDFHx1``      ``INT_STATUS.ABORTED``
``u_apb_regs.int_enable[6]$_SDFFCE_PP0P_``  ``SDFHx1``      ``INT_ENABLE`` bit 6
``eco_status_*``, ``eco_abort``             4 gates         set, clear by strobe, reset
``eco_enable_*``                            4 gates         write by strobe, hold, reset
``eco_irq_source``, ``eco_irq``             2 gates         bit 6 into ``irq_level``
``eco_read_*``, ``eco_read``                6 gates         bit 6 of the read data
==========================================  ==============  ==============================

The flops carry the names that synthesis gives the patched RTL, so that
``equiv`` pairs them by name. ``access_rdata[6]`` and ``irq_level`` keep
their cells. Each takes its D from a new ``OR2x2`` whose other input is
the old D net.

Place, scan and route
---------------------

The fillers are taken out, each new cell starts at the middle of the
cells it reaches on small nets, and the legaliser places it with every
old cell locked. The new cells lie 98.8 to 107.9 um east and 73.7 to
97.2 um north, beside the register block. The fillers are put back
around them.

The two flops are scan flops on the clock leaf (``clock_delay_5_6_net``)
and scan-enable leaf (``scan_enable_net_95``) of ``INT_STATUS[0]``,
which they sit beside. They join chain 2 between ``INT_ENABLE[1]`` and
``INT_STATUS[0]``, so chain 2 grows from 539 to 541 flops. The stage
writes the grown chain list, and ``make OUTLINE=eco check-scan-shift``
shifts through all eight chains.

Hold repair runs on the old nets' extracted parasitics with every old
cell and net set ``dont_touch``, so it could only buffer a new net. The
new paths' worst hold before routing was +9.5 ps (``INT_STATUS[6]``), and
no buffer was added. The old endpoints under the 8 ps margin stay as they
were (``RSZ-0064``).

Every net on a new cell loses its wires: 34 nets, 16 of them new.
``global_route -end_incremental`` and ``detailed_route`` (eight threads)
then route them. The router's markers by pass::

  pass 0: 133    pass 1: 15    pass 2: 14    pass 3: 0

The stage took 29 minutes, beside the narrow outline's and the base's
sign-off runs. Sign-off's
``frozen`` check counts 43 nets routed again, the 34 and nine that the
router rerouted to clear its markers.

Timing and the rest, before and after
-------------------------------------

``signoff run`` on the narrow outline and on the ECO in this build, each
in its own run. Slack in ps, worst in each mode and corner:

==================  ==============  ==============
Figure              Narrow          ECO
==================  ==============  ==============
setup func SS       +14.8           +14.8
setup func TT       +269.9          +269.9
setup func FF       +362.6          +362.4
setup shift SS      +6,608          +6,607
hold func SS        +27.8           +26.3
hold func TT        +11.9           +13.6
hold func FF        +5.8            +5.7
hold shift SS       +18.5           +18.5
hold shift TT       +11.9           +13.6
hold shift FF       +5.8            +5.7
slew SS, FF         258.9, 284.2    259.1, 284.2
IR drop VDD, VSS    0.84%, 1.30%    0.84%, 1.30%
power               35.6 mW         35.6 mW
cell area (um2)     4,132.5         4,134.8
router markers      0               0
==================  ==============  ==============

Every worst path is the one it was. The new paths are far from the
limits: in the stage's own report before routing, the longest is
``access_rdata[6]`` at +511 ps of setup at SS.

In the trial, ``signoff run --record`` on the ECO passed every check but
one fault: the planted ``free_running_flops`` took idle power to 11.7%
on the routed database, under the 15% limit, so the check passed on the
damaged copy. ``tests/checks/damage.tcl`` now adds 6,000 toggling flops
in place of 2,000, and a damaged copy of the ECO's final database then
reads::

  check-idle-power: FAIL, idle power 19.93% (standard cells 1.802 mW idle, 9.041 mW full load, pins annotated 100.0% and 100.0%), more than 15%

The own checks on the ECO's final database (``make OUTLINE=eco checks``):
utilisation 56.25% at the narrow floorplan, SLVT 1.20%, idle power 6.84%,
four-state reset on the patched RTL, scan shift through eight chains
(chain 2 at 541), clock skew 52.2 ps slow and 33.9 ps fast, insertion
301.2 ps slow and 186.3 ps fast, clock-path slew 72.8 ps at SS. All pass.

What went unchecked
-------------------

* The rule that a set of ``ABORTED`` wins over a clear in one cycle
  cannot be reached from the ports (``eco/README.rst``). The unit bench
  ``tests/unit/apb_tb.sv`` checks it on ``tra_apb_regs``, but it is not
  part of sign-off's bench, coverage or mutants.
* No mutant of sign-off's draw fell in the new lines.
* The gates were written by hand. ``equiv`` proves them against a
  synthesis of the patched RTL and ``rtl`` against the patched RTL, both
  with ``scan_en`` at 0. The shift mode of the two new flops rests on the
  scan shift check.
