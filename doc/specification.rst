Hosta-TRA specification
=======================

Hosta-TRA is the tenant aggregate rate allocator of a 400G SmartNIC. For each of 512 tenants it keeps the exact sum of the congestion-control rates of the tenant's flows, and on every reallocation it turns those sums into one allowance per tenant: the demand up to the tenant's cap, plus a weighted share of the capacity that the caps leave unused. It is one flat block on ASAP7 at 900 MHz with twelve single-port SRAMs. What is seen at the ports and registers is in the interface document, and this page explains how the block produces it.

Units
-----

Rate updates enter at the west edge and allowances leave at the east edge. The APB bus, clocks, resets and scan enter at the north edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - rate-update pipeline
     - ``tra_upd_pipe``
     - ``clk`` (input register), ``g_upd``
     - takes updates, reads and rewrites the flow table, forms the delta
   * - flow table
     - ``tra_flow_table``
     - ``g_upd``
     - eight 256 x 64 SRAMs: 4,096 flows, two 32-bit flow entries a word
   * - coalescing file
     - ``tra_coal_file``
     - ``g_upd``
     - ``COAL_ENTRIES`` entries of scan flops, three read and two write ports
   * - tenant-sum banks
     - ``tra_sum_banks``
     - ``g_sum``
     - two 256 x 32 SRAMs, the drain and the first-pass datapath
   * - water-filling sweep
     - ``tra_sweep``, ``tra_div24``, ``tra_mul8x24``
     - ``g_sweep``
     - four passes over 512 tenants, one divide a pass, one multiply a tenant
   * - parameter banks
     - ``tra_param_banks``
     - ``g_sweep``
     - two 256 x 64 SRAMs: cap, weight and demand snapshot of each tenant
   * - allowance output
     - ``tra_alw_out``
     - ``g_sweep``
     - output queue and the valid/ready port
   * - APB registers
     - ``tra_apb_regs``, ``tra_apb_bridge``
     - ``clk``, ``g_apb``
     - APB4 slave, request and acknowledge bridge into the core clock, registers
   * - control
     - ``tra_ctrl``
     - ``clk``
     - reset release, memory initialisation, reallocation timer, clock-gate enables
   * - wrappers
     - ``tra_sram_256x64``, ``tra_sram_256x32``, ``tra_clock_gate``, ``tra_sync``, ``tra_reset_sync``
     -
     - every SRAM, clock gate and synchroniser is instantiated through these

Formats
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Layout
   * - flow entry, 32 bits
     - 31 ``valid``, 30:22 ``tenant``, 21:5 ``rate``, 4:0 reserved (0). Flow f is in SRAM f[11:9], word f[8:1], half f[0] (bits 31:0 for an even flow)
   * - tenant sum, 32 bits
     - exact two's-complement sum. Tenant t is in bank t[0], word t[8:1]
   * - parameter word, 64 bits
     - 23:0 ``cap``, 31:24 ``weight``, 55:32 ``demand``, 63:56 reserved (0). Same bank and word as the sum
   * - coalescing entry
     - ``valid``, ``tenant[8:0]`` and a signed delta of 18 + clog2(2 x ``COAL_ENTRIES`` + 1) bits (24 bits at 16 entries)

4,096 flows of at most 2^17 - 1 give a sum below 2^29, so 32 bits hold every sum exactly and it is never negative.

Water-filling arithmetic
------------------------

The allocation is defined in the interface document. The widths below hold every value exactly, so no intermediate result saturates except D.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Why
   * - D, C, B, E, A, P, L, s
     - 24
     - D is limited to 2^24 - 1, and L <= P
   * - w
     - 8
     -
   * - sum of B
     - 33
     - 512 x (2^24 - 1)
   * - W
     - 17
     - 512 x 255
   * - w x s
     - 32
     - 8 x 24 bits, one multiply a tenant in passes 2 to 4
   * - sum of A
     - 33
     - for ``REMAINDER``

The divide is 24 bits by 17 bits and gives a 24-bit quotient, one bit a cycle. It is skipped when W is 0, and the previous share is kept (0 after pass 1). Keeping the share matters when pass 2 or 3 satisfies the last tenant above its cap, because setting it to 0 would take every tenant's share away in the output pass.

The share never falls. After pass k - 1 we have s(k-1) x W(k-1) <= L(k-1). Each tenant first satisfied in pass k has E <= w x s(k-1), so Lk >= L(k-1) - s(k-1) x (W(k-1) - Wk), and Lk / Wk >= s(k-1) whenever Wk > 0. The satisfied set therefore only grows, and every satisfied tenant's E fits in the share it was promised, so the sum of A never exceeds max(P, sum of B).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - APB
     - ``pclk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns

Each reset enters through ``tra_reset_sync``, two flip-flops with an asynchronous clear that release on the clock, followed by one ordinary flip-flop. The logic takes only that last flop's output, as a synchronous reset, so both the assertion and the release are synchronous to the clock and no flop sees the raw reset change near its edge. Scan flops have no asynchronous reset, so this also keeps every functional flop on a scan cell.

The core reset clears the core and then starts the initialisation, which writes zero to every word of all twelve SRAMs in 256 cycles. The APB reset clears only the ``pclk`` half of the bridge and the ``irq`` flop.

Clock gating
------------

Four root gates sit at the clock entry. Every root enable also holds while its domain's reset is asserted and during initialisation, because the synchronous resets and the SRAM clearing need clock edges. Each enable comes from a flop, so a gated domain gets its first edge one cycle after the event that needs it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Drives
     - Enabled while
   * - ``g_upd``
     - update pipeline after the input register, flow-table SRAMs, coalescing file
     - an update is registered, in flight or held in the file
   * - ``g_sum``
     - sum SRAMs, drain, first-pass datapath
     - the file holds a delta, a drain is under way, the first pass runs, or a sum read waits
   * - ``g_sweep``
     - sweep, divider, multiplier, parameter SRAMs, output queue
     - a reallocation runs, a parameter access waits, or the output queue holds a word
   * - ``g_apb`` (on ``pclk``)
     - APB half of the bridge
     - ``apb_psel`` is high or a transfer is outstanding

The always-on part on ``clk`` holds the update input register, the timer, the registers, the gate enables and the core half of the bridge. The ``irq`` flop is on ungated ``pclk``. Leaf gates from synthesis sit below the root gates. The test enable of every gate is ``scan_en``.

Unit boundaries
---------------

The update side (``tra_upd_pipe``, ``tra_flow_table``, ``tra_coal_file`` and ``tra_sum_banks``) meets the rest of the core at the signals below. All are synchronous to ``clk``, and every output is driven from a flop unless marked.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``core_reset``
     - in
     - 1
     - synchronous core reset, active high
   * - ``init_busy``, ``init_address``
     - in
     - 1, 8
     - initialisation runs; the word that every SRAM writes with zero in this cycle
   * - ``upd_busy``
     - out
     - 1
     - enable request for ``g_upd``
   * - ``sum_busy``
     - out
     - 1
     - enable request for ``g_sum`` from the drain and the sum reads
   * - ``err_install``, ``err_update``, ``err_remove``, ``err_op``
     - out
     - 1 each
     - one-cycle pulse for each update in error
   * - ``first_pass``
     - in
     - 1
     - the sweep's first pass runs
   * - ``snap_request``, ``snap_tenant``
     - in
     - 1, 9
     - the sweep asks for the demand of a tenant; held until taken
   * - ``snap_stall``
     - out
     - 1
     - the request is not taken in this cycle, because the drain needs the bank edge
   * - ``snap_valid``, ``snap_demand``, ``snap_demand_tenant``
     - out
     - 1, 24, 9
     - the demand D of a taken request, a fixed number of cycles later and in order
   * - ``sum_read_request``, ``sum_read_tenant``
     - in
     - 1, 9
     - a ``TENANT_SUM`` read; held until acknowledged
   * - ``sum_read_ack``, ``sum_read_data``
     - out
     - 1, 32
     - one-cycle acknowledge with the exact sum
