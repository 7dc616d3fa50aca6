Hosta-TRA interface
===================

Hosta-TRA keeps the sum of the congestion-control rates of every tenant's flows and, on each reallocation, sends one allowance per tenant. This page gives what is seen at the ports and in the registers, fully enough to build a testbench from. The internal design is in the specification.

Rates, caps, the capacity and allowances share one unit of 4 Mb/s, so the 400 Gb/s host port is 100,000.

Ports
-----

All signals are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 200 MHz (5.0 ns), asynchronous to ``clk``
   * - ``prst_n``
     - in
     - 1
     - async
     - north
     - APB reset
   * - ``upd_valid``
     - in
     - 1
     - clk
     - west
     - rate update offered
   * - ``upd_ready``
     - out
     - 1
     - clk
     - west
     - rate update taken
   * - ``upd_data``
     - in
     - 40
     - clk
     - west
     - rate update
   * - ``alw_valid``
     - out
     - 1
     - clk
     - east
     - allowance offered
   * - ``alw_ready``
     - in
     - 1
     - clk
     - east
     - allowance taken
   * - ``alw_data``
     - out
     - 40
     - clk
     - east
     - allowance
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - north
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - north
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - north
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     - APB4 response
   * - ``irq``
     - out
     - 1
     - pclk
     - north
     - interrupt, level
   * - ``scan_en``
     - in
     - 1
     - (shift)
     - north
     - scan enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - (shift)
     - north
     - scan chain inputs, 0 in functional use
   * - ``scan_out``
     - out
     - 8
     - (shift)
     - north
     - scan chain outputs, low in the RTL

Each clock can run at any frequency up to the one in the table, as long as ``clk`` is at least as fast as ``pclk``. ``pclk`` may stop while no APB transfer is open. The core and its ports go on meanwhile, and ``irq`` keeps its value until ``pclk`` runs again.

Rate updates
------------

An update is taken at a rising edge of ``clk`` where ``upd_valid`` and ``upd_ready`` are both high. ``upd_valid`` may rise at any time and must stay high, with ``upd_data`` unchanged, until the update is taken. ``upd_ready`` does not wait for ``upd_valid``.

.. list-table:: ``upd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:38
     - ``op``
     - 01 install, 10 update, 11 remove, 00 illegal
   * - 37:26
     - ``flow``
     - flow index, 0 to 4,095
   * - 25:17
     - ``tenant``
     - tenant of the flow, install only (ignored otherwise)
   * - 16:0
     - ``rate``
     - new rate, install and update only (ignored otherwise)

Each of the 4,096 flows is invalid after reset. An install makes an invalid flow valid with the given tenant and rate. An update changes the rate of a valid flow. A remove makes a valid flow invalid. The sum of tenant t is the sum of the rates of its valid flows.

These are errors: an install of a valid flow, an update or remove of an invalid flow, and op 00. An error changes no flow and no sum, adds one to ``ERR_COUNT``, and sets its bit in ``INT_STATUS``. Every read of ``ERR_COUNT`` or ``INT_STATUS`` that starts at least 8 cycles after the update was taken includes the error.

``upd_ready`` is low in the cycle after every taken update, so at most one update is taken every two cycles. It is also low while the core is in reset or initialisation, and while the block holds back because the coalescing file is full. With no more distinct tenants in flight than the coalescing file has entries (32), the block takes one update every two cycles without a break, during a reallocation and its first pass as well. With more, a stream of updates for distinct tenants that all fall in one sum bank (all even or all odd) is taken at a lower rate during the first pass, given in the specification. A coalescing file that the first pass has left full stays full while such a stream goes on, and each ``TENANT_SUM`` read of a tenant in that bank then delays the stream by one cycle, until the file drains.

An update is part of every later read of its tenant's sum (``TENANT_SUM``) once the read starts at least 8 cycles after the update was taken. Updates of one flow take effect in the order they were taken. Updates of different flows are independent, so their order does not matter to any sum.

Allowances
----------

A word is sent at a rising edge of ``clk`` where ``alw_valid`` and ``alw_ready`` are both high. Once ``alw_valid`` is high it stays high, with ``alw_data`` unchanged, until the word is taken. ``alw_valid`` does not wait for ``alw_ready``.

.. list-table:: ``alw_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:36
     - ``epoch``
     - epoch of the reallocation (``STATUS.EPOCH``)
   * - 35
     - ``last``
     - tenant 511, the last word of the reallocation
   * - 34
     - ``satisfied``
     - the allowance equals the demand
   * - 33
     - ``capped``
     - the demand is above the cap
   * - 32:24
     - ``tenant``
     - tenant, 0 to 511
   * - 23:0
     - ``allowance``
     - allowance A

A completed reallocation sends 512 words, for tenants 0 to 511 in order, with ``last`` on tenant 511 alone. With ``alw_ready`` held high the words follow at one a cycle once the output pass is running.

Allocation
----------

A reallocation starts when ``CTRL.START`` is written with 1, or when the timer expires with ``CTRL.TIMER_EN`` set. A start that comes while a reallocation runs is held (one at most) and begins when the running one ends. ``STATUS.EPOCH`` is incremented at each start, so the first reallocation after a core reset has epoch 1.

For each tenant t, with cap C and weight w from ``PARAM[t]``:

* D is the tenant's sum, limited to 2^24 - 1, taken at the tenant's snapshot point (below).
* B = min(D, C) and E = D - B.

With P the ``CAPACITY`` register at the start:

1. Pass 1 forms L1 = max(0, P - sum of B over all tenants) and W1 = sum of w over the tenants with E > 0. The share s1 is floor(L1 / W1), or 0 when W1 is 0.
2. In pass k (2 or 3), a tenant is satisfied when 0 < E <= w * s(k-1), and stays satisfied. Lk is L1 less the E of every satisfied tenant, and Wk is W1 less the w of every satisfied tenant. The share sk is floor(Lk / Wk), or s(k-1) when Wk is 0.
3. The output pass follows pass 1 when W1 is 0, follows pass 2 or 3 when that pass satisfied no new tenant or left Wk at 0, and otherwise follows pass 3. With s the last share, each tenant gets A = B + min(E, w * s).

A tenant at or under its cap therefore gets exactly its demand. The share never falls from one pass to the next, and the sum of the allowances never exceeds max(P, sum of B). The result is the four-pass result defined here, which can differ from exact water-filling: a tenant first satisfied in the output pass leaves part of its share unused. ``STATUS.CONVERGED`` is set when no tenant was first satisfied in the output pass, and ``REMAINDER`` holds max(0, P - sum of A).

In an allowance word, ``capped`` is E > 0 and ``satisfied`` is A = D, so ``satisfied`` is 1 for every tenant at or under its cap, D = 0 included. ``STATUS.CONVERGED`` uses the passes' meaning of satisfied (0 < E <= w x s).

Example. P = 100, tenant 0 has C = 10, w = 1, D = 20 and tenant 1 has C = 10, w = 1, D = 70. All other tenants have D = 0. Pass 1 gives E = 10 and 60, L1 = 80, W1 = 2 and s1 = 40. Pass 2 satisfies tenant 0, so L2 = 70, W2 = 1 and s2 = 70. Pass 3 satisfies tenant 1, so W3 = 0 and s3 stays 70. The output pass gives 20 and 70, ``CONVERGED`` is 1 and ``REMAINDER`` is 10.

Snapshot point
--------------

Each tenant's demand is taken from its sum at one clock edge of the first pass, its snapshot point. It includes exactly the updates taken at or before that edge. Snapshot points lie at or after the start and increase with the tenant index, and the first pass ends within 1,000 cycles of the start. A test can therefore check that each D equals the tenant's sum after some prefix, in the order taken, of the updates taken during the first pass, with every update taken before the start included and a later cut never belonging to a lower tenant.

Abort
-----

Writing ``CTRL.ABORT`` with 1 ends a running reallocation at once. Words already queued for the output but not yet offered are discarded. A word already offered on ``alw_valid`` stays offered until it is taken. An aborted reallocation therefore ends without a ``last`` word, unless the word offered is tenant 511's. That word is still taken with ``last`` set, although the reallocation counts as aborted. The epoch of an aborted reallocation is not used again. ``STATUS.ABORTED``, ``INT_STATUS.DONE`` and ``INT_STATUS.ABORTED`` are set, and ``REMAINDER``, ``SHARE`` and ``STATUS.CONVERGED`` keep the values of the last completed reallocation. An abort with no reallocation running does nothing.

APB registers
-------------

Every access is a standard APB4 transfer. ``apb_pready`` is low for a few ``pclk`` cycles on every access, because the registers are in the core clock domain. ``apb_pprot`` is ignored. ``apb_pstrb`` selects the bytes written in every writable register. Unmapped addresses, and addresses whose two low bits are not 0, complete with ``apb_pslverr`` high, have no effect and read 0. A write to a read-only register completes with ``apb_pslverr`` high and has no effect. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0 ``TIMER_EN``, 8 ``START`` (write 1, reads 0), 9 ``ABORT`` (write 1, reads 0)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0 ``BUSY``, 1 ``PENDING``, 2 ``CONVERGED``, 3 ``ABORTED``, 4 ``START_HELD``, 11:8 ``EPOCH``
   * - 0x008
     - ``INT_STATUS``
     - W1C
     - 0
     - 0 ``ERR_INSTALL``, 1 ``ERR_UPDATE``, 2 ``ERR_REMOVE``, 3 ``ERR_OP``, 4 ``PARAM_DROP``, 5 ``DONE``, 6 ``ABORTED`` (from release 1.1)
   * - 0x00C
     - ``INT_ENABLE``
     - RW
     - 0
     - the bits of ``INT_STATUS``, bit 6 from release 1.1
   * - 0x010
     - ``ERR_COUNT``
     - RO, write clears
     - 0
     - 15:0 errors, saturating at 65,535
   * - 0x014
     - ``CAPACITY``
     - RW
     - 100,000
     - 23:0 P
   * - 0x018
     - ``PERIOD``
     - RW
     - 4,096
     - 19:0 timer period in ``clk`` cycles
   * - 0x01C
     - ``REMAINDER``
     - RO
     - 0
     - 23:0 max(0, P - sum of A) of the last completed reallocation
   * - 0x020
     - ``TENANT_SEL``
     - RW
     - 0
     - 8:0 tenant for the next two registers
   * - 0x024
     - ``TENANT_SUM``
     - RO
     - 
     - 31:0 sum of the selected tenant, two's complement
   * - 0x028
     - ``TENANT_DEMAND``
     - RO
     - 
     - 23:0 demand D of the selected tenant at its last snapshot
   * - 0x02C
     - ``SHARE``
     - RO
     - 0
     - 23:0 the last share s of the last completed reallocation
   * - 0x030
     - ``REALLOC_CYCLES``
     - RO
     - 0
     - 15:0 ``clk`` cycles from start to end of the last completed reallocation, saturating
   * - 0x800 + 4t
     - ``PARAM[t]``
     - RW
     - 0
     - 23:0 cap C, 31:24 weight w of tenant t (t = 0 to 511)

``STATUS.BUSY`` is high from the start of a reallocation until its last word is taken or it is aborted. A reallocation completes when its last word is taken: ``REMAINDER``, ``SHARE``, ``STATUS.CONVERGED`` and ``INT_STATUS.DONE`` are updated then, and a pending parameter write is applied. ``STATUS.ABORTED`` is cleared at the next start, so after ``START`` and ``ABORT`` written together it reads 0 once the write has completed, and ``INT_STATUS.ABORTED`` is the record of the abort. ``STATUS.EPOCH`` counts modulo 16.

``CTRL.START`` and ``CTRL.ABORT`` act only when byte 1 is strobed. Written together, the running reallocation is aborted and a new one is started. When a start is already held, the held start is that new one and the written start is dropped. A start request that finds one already held is dropped. A held start begins as soon as the running reallocation completes or is aborted. ``INT_STATUS`` clears only the strobed bytes. A parameter write with no byte strobed still takes the pending register during a reallocation. ``STATUS.PENDING`` is high while a parameter write waits for the end of a reallocation. ``INT_STATUS.DONE`` is set when a reallocation completes or is aborted.

``INT_STATUS.ABORTED`` is set when a running reallocation is aborted, whether ``CTRL.ABORT`` is written alone or together with ``CTRL.START``. It is set at the same ``clk`` edge as ``DONE``, so an abort sets both bits and a completion sets ``DONE`` alone. An abort with no reallocation running sets neither. An abort that meets the taking of the last word in one cycle counts as an abort. Both bits are set before the ``CTRL`` write that aborts completes, so a read that follows the write sees them. When the setting of ``ABORTED`` and a write that clears it meet in one ``clk`` cycle, the set wins and the bit stays set. A core reset clears ``INT_STATUS.ABORTED`` and ``INT_ENABLE`` bit 6, and an APB reset leaves both. Before release 1.1, bit 6 of both registers reads 0 and ignores writes.

``irq`` is high while any bit is set in both ``INT_STATUS`` and ``INT_ENABLE``. It follows the registers within a few ``pclk`` cycles, so software must read ``INT_STATUS`` after clearing a bit rather than rely on ``irq`` falling at once.

``ERR_COUNT`` is cleared by any write, whatever the data and strobes, and the write completes without error. When an update error and a write that clears ``ERR_COUNT`` or an ``INT_STATUS`` bit meet in one cycle, the order is free: the error may be counted or not.

The timer counts ``clk`` cycles while ``CTRL.TIMER_EN`` is set and requests a start when it reaches ``PERIOD``. It restarts from 0 at every start, so a timer start comes ``PERIOD`` + 2 cycles after the last start, whether the timer or a write made that one, or when the running reallocation ends if that is later. The timer also restarts when ``TIMER_EN`` changes from 0 to 1, and writing 1 while the bit is 1 does not restart it. A count at or above a newly written ``PERIOD`` requests a start at once. A ``PERIOD`` of 0 requests a new start as soon as the last one ends, so reallocations run back to back.

Parameter and sum accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

``PARAM[t]`` and ``TENANT_DEMAND`` live in the parameter banks, and ``TENANT_SUM`` in the sum banks, which the reallocation also uses. The outcome of each meeting is given below.

.. list-table::
   :header-rows: 1

   * - Access
     - With no reallocation running
     - While a reallocation runs
   * - ``PARAM[t]`` write
     - written before ``apb_pready``
     - completes at once into a one-entry pending register, which is written to the bank when the reallocation ends (completes or is aborted), so every pass sees one set of parameters
   * - ``PARAM[t]`` write, pending register full
     - 
     - completes at once with ``apb_pslverr`` high, has no effect and sets ``INT_STATUS.PARAM_DROP``
   * - ``PARAM[t]`` read
     - the bank's value
     - waits until the first pass ends; returns the bank's value with a pending write to the same tenant merged in
   * - ``TENANT_SUM`` read
     - the exact sum, with every update taken at least 8 cycles before the read started
     - waits until the first pass ends, then as without a reallocation
   * - ``TENANT_DEMAND`` read
     - the last snapshot of the tenant. After an abort in the first pass, either the aborted pass's snapshot or the one before it
     - waits until the first pass ends; gives this reallocation's snapshot
   * - other registers
     - at once
     - at once

No access waits for more than 1,000 ``clk`` cycles plus the synchronisation between the clocks, whatever the update stream. A reallocation held up by ``alw_ready`` can always be ended by ``CTRL.ABORT``, because no write waits on the reallocation.

A reallocation that starts while a parameter write to the bank is under way begins after that write, so the write is seen by every pass.

Reset and initialisation
------------------------

Both resets are asserted asynchronously and are active low. ``rst_n`` must be held low for at least 4 cycles of ``clk``, and ``prst_n`` for at least 4 cycles of ``pclk``. Each clock must run during its reset.

A core reset (``rst_n``) clears every register of the core and then clears all twelve memories in an initialisation of 256 cycles. At every rising edge of ``clk`` from the second after ``rst_n`` falls until initialisation ends, ``upd_ready`` and ``alw_valid`` are low and all flows are invalid. Initialisation ends at most 270 cycles after ``rst_n`` rises. Afterwards every flow is invalid, every sum, cap, weight and demand is 0, and every register has its reset value. Updates taken or words offered before the reset are lost. An APB transfer that the core has taken but not yet answered when ``rst_n`` falls completes with ``apb_pslverr`` high and has no effect. One that the core has already answered completes with that answer, and the reset then clears whatever it changed. A transfer that starts during the reset or the initialisation waits and completes normally after it.

An APB reset (``prst_n``) clears only the APB side of the clock-domain bridge and the ``irq`` output. At every rising edge of ``pclk`` from the second after ``prst_n`` falls, for as long as ``prst_n`` is low, ``apb_pready`` and ``irq`` are low. A transfer that starts while ``prst_n`` is low waits and completes normally after the reset if its setup phase comes at the second rising edge of ``pclk`` after the fall or later. One whose setup phase comes at the first edge is answered with ``apb_pslverr`` high after the reset. A transfer whose access phase is under way when ``prst_n`` falls is either carried out whole in the core or not at all, and if ``apb_penable`` is still high after the reset it is completed with ``apb_pslverr`` high. The core's registers, memories and traffic on the update and allowance ports are not affected.

Only release 1.3's layout, the reset ECO on release 1.1's ECO of the narrow outline, holds ``upd_ready``, ``alw_valid``, ``apb_pready`` and ``irq`` low from the second edge. In the base outline, the narrow outline and release 1.1's ECO these four outputs fall one edge later, so they can still be high as sampled at the second edge and are low from the third.

Both resets together act as each alone.

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` are for manufacturing test. In functional use ``scan_en`` and ``scan_in`` are held low. ``scan_out`` is driven low in the RTL and joined to the chains in the netlist.
