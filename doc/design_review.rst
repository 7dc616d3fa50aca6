Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each fault below was shown with a failing case, and the specification carries every fix. A second reading of the plan added S1 to S6, and a reading of its spare cells and metal-only changes (releases 1.2 and 1.3) added T1 to T3. The last column names the testbench run or other check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - P = 100,000. Tenant 0 has D = 10,000 under a cap of 50,000, tenant 1 has D = 200,000 over a cap of 20,000, both w = 10. The output pass gave tenant 0 a weighted share of 70,000 on top of its demand, and the total exceeded P. With every tenant under its cap, W1 = 0 and the divide returned all ones.
     - high
     - A = B + min(E, w x s), and s = 0 when W1 = 0.
     - ``+test=sweep``, ``+test=replay``, model tests
   * - R2
     - In the first pass the sweep holds bank 0 on even edges and bank 1 on odd edges, so the drain never finds two consecutive free edges. Sixteen distinct tenants fill the file in about 32 cycles and ``upd_ready`` stays low for about 480 cycles.
     - high
     - The drain reads and writes on the bank's free edges, two apart. When two or fewer entries are free, the first pass stalls one cycle and gives the edge to the drain. The rate of a one-bank stream in the first pass is stated in the specification.
     - ``+test=workload``, ``+test=coalesce`` (one-bank stream)
   * - R3
     - Every flop but the synchronisers resets synchronously, but the root clock enables came from logic that reset to off, so the gated domains and the SRAMs saw no edge in reset and the initialisation writes were lost.
     - high
     - Each root enable holds during its domain's reset and the initialisation. ``irq`` comes from an ungated ``pclk`` flop.
     - ``+test=reset_core`` (every word reads 0 after reset), four-state reset simulation
   * - R4
     - L1 = 10,000 and tenants with weights 100, 100, 100, 1 and excess 100, 3,400, 5,000, 50,000 give s1 = 33, s2 = 49, s3 = 64. The third tenant is first satisfied in the output pass, and 1,436 units stay unused.
     - high
     - None in hardware, because at most four passes with one divide each are allowed. The allocation is defined as the four-pass result, with ``REMAINDER`` and ``STATUS.CONVERGED``.
     - ``+test=sweep``, ``+test=replay``, model tests
   * - R5
     - Registering the flow-table read data before the write-back moved the write to the edge of the next update's read, so a stream within one SRAM ran at one update every three cycles.
     - medium
     - The SRAM read data feeds the write-back mux, the delta subtractor and the drain adder directly, as timed one-cycle paths that never stall.
     - ``+test=updates`` (flows 0 and 1, one flow, back to back), placed timing of those paths
   * - R6
     - The drain could pick an entry it was already draining, so one update of +100 cycled between +100 and -100. A zero delta allocated an entry that was never drained.
     - medium
     - The drain never picks an entry between its first and last stage. A zero delta with no match allocates nothing, and an entry left at zero is freed.
     - pipeline Murphi model, ``+test=coalesce``
   * - R7
     - A cap write held ``apb_pready`` low until the reallocation ended, which a held ``alw_ready`` can delay for ever. A one-bank update stream took every sum-bank edge, so a sum read never finished.
     - medium
     - Parameter writes during a reallocation complete at once into a pending register. Sum reads take at least one bank edge in every 16. ``CTRL.ABORT`` ends a held reallocation.
     - ``+test=apb``, ``+test=abort``
   * - R8
     - At 32 entries in one bank during the first pass, an entry waits up to 130 edges between drains, so 65 installs of 131,071 overflow a 24-bit delta.
     - medium
     - The delta has 18 + clog2(2 x ``COAL_ENTRIES`` + 1) bits.
     - ``+test=coalesce`` (installs at the maximum rate into one tenant)
   * - R9
     - A four-entry output queue with about 8 cycles from the parameter read to the queue sends 4 tenants every 9 cycles, and the reallocation takes about 2,800 cycles.
     - medium
     - The queue holds the read-to-queue latency plus two words.
     - ``+test=workload`` (``realloc_cycles``)
   * - S1
     - P = 100 and two tenants with cap 10, w = 1 and demands 20 and 70. Pass 3 satisfies the last tenant over its cap, W3 = 0, and setting s = 0 gives both tenants only their caps.
     - high
     - When Wk is 0 after pass 2 or 3 the previous share is kept. The share is 0 only when W1 is 0.
     - ``+test=sweep``, ``+test=replay``, model tests
   * - S2
     - With a reallocation held by ``alw_ready``, a second parameter write waited for the pending register, so ``apb_pready`` stayed low and the abort write could never be issued.
     - high
     - A parameter write that finds the pending register full completes at once with ``apb_pslverr`` and no effect, and sets ``INT_STATUS.PARAM_DROP``.
     - ``+test=apb``, ``+test=abort``
   * - S3
     - The reset synchroniser's output fell asynchronously into synchronous logic. Near a ``pclk`` edge the bridge's address bits and request flop cleared on different edges, and the core could write a damaged address.
     - high
     - One ordinary flop follows each reset synchroniser, so the logic sees the reset asserted and released on the clock. The bridge payload has no reset and stays stable until the core has seen the request withdrawn.
     - ``+test=reset_apb``, ``+test=reset_both``
   * - S4
     - During the first pass with a full file, an update held in the merge queue, or taken two edges before its tenant's capture, was left out of the snapshot, although it was taken before the snapshot.
     - medium
     - The snapshot point is three edges before the capture, and the sweep search adds matching deltas from the merge queue as well as the file.
     - ``+test=snapshot``, pipeline Murphi model
   * - S5
     - An abort with a word offered and ``alw_ready`` low either dropped ``alw_valid`` before the word was taken or stopped the output queue's clock, so the same word was taken again and again.
     - medium
     - Words not yet offered are discarded, the offered word stays until taken, and ``g_sweep`` stays on while the queue holds a word. An aborted reallocation ends without ``last``.
     - ``+test=abort``
   * - S6
     - An APB sum read in the first pass found no free search port of the coalescing file, so it returned the bank word without the held delta, or took the sweep's port.
     - medium
     - Sum reads wait until the first pass ends and then use the sweep search port.
     - ``+test=apb``
   * - T1
     - Idle with ``TIMER_EN`` at 1, the timer reaches ``PERIOD`` at the edge W that registers a write of ``TIMER_EN`` 0 and ``ABORT`` 1. The request is set at W and cleared by the cancel at W+1, but the launch is taken from W's request, so ``start`` rises and the idle sweep runs a whole reallocation from W+2. A held start freed by a completion at W or W-1 escapes the same way.
     - high
     - The cancel also blocks the launch, the sweep does not take ``start`` while ``ABORT`` is high, and the timer restarts from 0. When the write completes, ``BUSY`` and ``START_HELD`` read 0 and no reallocation follows.
     - none, since no release carries the stop write. A bench for it needs the write one and two cycles after a timer expiry and after a completion that frees a held start, ``TIMER_EN`` left at 1, and ``START`` with ``ABORT``
   * - T2
     - The scan shift check counted every ``SDFH`` and wanted the chains' total. With one unstitched spare flop in each cluster the narrow database read more flops than the chain list, so the check, and the planted ``scan_chain_cut`` fault's reason, failed.
     - high
     - Spare flops stay scan flops off the chains, and the check leaves ``spare_*`` out by name and prints how many it left out.
     - ``make checks`` on the narrow and ECO final databases (48 spare flops left out), the ``scan_chain_cut`` fault on the narrow placed database
   * - T3
     - "The smallest drive that the library offers" picks xp33 and xp5 cells for 10 of 15 cells of a cluster, which the flow's ``dont_use`` list bars and no route of this block has reached.
     - low
     - The smallest drive that the flow allows, x1 (x2 for AND2, OR2 and OA21).
     - ``make check-spares`` (count by type), and release 1.3's route, which wired four ``INVx1`` and four ``NOR2x1`` spares and ended with no marker (``runs/release_1_3.rst``)

The plan's cycle budget adds up to 2,172 cycles, not 2,160, and the flow-table rows take 46% of the die width, not a third.
