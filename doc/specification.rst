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
     - ``valid``, ``tenant[8:0]`` and a signed delta of 18 + clog2(2 x ``COAL_ENTRIES`` + 1) bits (25 bits at the chosen 32 entries)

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

Update side
-----------

The update side turns each accepted rate update into a signed delta for one tenant and keeps every tenant's sum exact at every clock edge. An update reads and rewrites its flow-table word, and its delta waits in a two-entry merge queue and then in the coalescing file until a drain engine adds it to the tenant's word in a sum bank. A reader of a sum (the first-pass snapshot or an APB ``TENANT_SUM`` read) therefore adds three things sampled at one edge: the bank word, the delta held in the file for that tenant, and any matching deltas still in the merge queue.

Four modules make up the update side. ``tra_upd_pipe`` holds the input register, the delta stage and the merge queue, ``tra_flow_table`` the eight flow-table SRAMs, ``tra_coal_file`` the coalescing file, and ``tra_sum_banks`` the two sum banks, their drain engines and the readers. The input register runs on the free-running ``clk``, the rest of ``tra_upd_pipe``, the flow table and the file on ``clk_upd`` (gate ``g_upd``), and ``tra_sum_banks`` on ``clk_sum`` (gate ``g_sum``).

Pipeline
~~~~~~~~

The table counts edges from the one that accepts the update (edge 1). It shows the earliest edge of each step, which is also the edge when nothing else competes for the file or the bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Action
   * - 1
     - U1
     - ``upd_valid`` and ``upd_ready`` high: the update is registered on ``clk`` and ``upd_busy`` rises. ``upd_ready`` is low in the next cycle
   * - 2
     - U2
     - flow-table SRAM f[11:9] samples word f[8:1]
   * - 3
     - U3
     - the delta and the error are formed from the read data, the word is written back with the new half, and the delta enters the merge queue. An ``err_*`` pulse is set here
   * - 4
     - U4
     - the head of the queue merges into the file (tag match, same-entry arbitration, select and add)
   * - 5
     - D1
     - the drain engine of bank t[0] picks the entry and captures its index, sum-bank word and delta d0
   * - 6
     - D2
     - sum bank t[0] samples the read address
   * - 7
     - D3
     - the bank is written with sum + d0, and the entry keeps only the deltas merged since D1 or is freed

The U1 register holds the update through U3, because the next accept comes two edges later at the earliest. At U2 the flow table also registers the read's SRAM as a one-hot select and the half, so the read mux and the write-back at U3 start from flops. Back-to-back updates of one flow, or of flows 0 and 1 in one word, need no bypass, since the write-back at edge 3 comes before the next read at edge 4.

The delta is ``+rate`` for an install, ``rate - old`` for an update and ``-old`` for a remove, so its magnitude never exceeds 2^17 - 1. An update in error writes its old entry back unchanged, sends no delta to the queue, and gives a one-cycle pulse on its ``err_*`` output after edge 3.

Two kinds of paths leave an SRAM output without a register first, and both are one-cycle read-modify-writes that never stall. At U3 the flow-table read data feeds the error decode, the delta subtractor, the tenant select and the write-back mux, ending at the merge queue, the ``err_*`` flops and the flow-table write data. At D3 a sum-bank output feeds the drain adder when the bank was read at the previous edge. Every other use of SRAM data is registered first. The readers' register takes the bank word through a two-way bank select, which is the only gate in front of it.

``upd_ready`` is granted against a free place in the merge queue. A place is counted as taken by every update in U1, U2 or U3 and by every queue entry that does not merge at this edge, and ``upd_ready`` is raised only when at most one place is taken, so the queue never overflows and U2 and U3 never wait. U3 counts as a place even when it fails, which keeps SRAM data out of the ``upd_ready`` path. After an error ``upd_ready`` can therefore come one cycle later than it could, but only while the head of the queue waits for a full file. Otherwise the head merges at every edge and U1 to U3 hold one update at most, because accepts are two edges apart, so at most one place is taken and the full rate is unaffected.

Coalescing file
~~~~~~~~~~~~~~~

The file has ``COAL_ENTRIES`` entries, 32 in this design (see Size below); any value from 8 to 32 works. Each entry is a valid bit, a 9-bit tenant tag and a signed delta of 18 + clog2(2 x ``COAL_ENTRIES`` + 1) bits, all in plain flip-flops. It follows the usual multi-ported register file, with a decoder for each write port and a read mux for each read port, and it adds the same-entry rule that such a file leaves open.

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Signals
     - Use
   * - merge
     - read by tag, then write
     - ``merge_valid``, ``merge_tenant``, ``merge_delta``, ``merge_done``, ``merge_join``
     - U4. Adds the queue head's delta d_in to the matching entry, or writes it into a free entry
   * - sweep search
     - read by tag
     - ``search_tenant``, ``search_delta``
     - readers. The delta held for a tenant, 0 when no entry matches
   * - drain read
     - read by index
     - ``drain_read_select``, ``drain_read_word``, ``drain_read_delta``
     - D1. Sum-bank word (tag bits 8:1) and delta d0 of the picked entry
   * - drain write
     - write by index
     - ``drain_write_select``, ``drain_write_delta``
     - D3. Writes the deltas merged since D1, and frees the entry when that is 0
   * - occupancy
     - state
     - ``entry_valid``, ``entry_bank``, ``any_valid``, ``few_free``
     - drain picks, gate requests, the pass-1 stall (``few_free``: two or fewer entries free)

The entries follow these rules:

* A tenant owns at most one entry. The merge allocates only when no valid entry matches, and an entry under drain stays valid with its tag, so a merge for that tenant joins it.
* A merge with d_in = 0 and no match allocates nothing and completes. With a match it leaves the entry as it is.
* A merge with no match and no free entry holds U4 (``merge_done`` low), and the queue fills behind it.
* An entry freed at edge k is free in the valid bits seen at edge k + 1, so it can be allocated from edge k + 1.
* An entry whose remainder is 0 at D3, with no merge at that edge, is freed.

When the merge write and the drain write hit one entry at one edge, the entry becomes delta + d_in - d0. The drain's write data is already delta - d0 (the deltas merged since D1), so the merge read takes the drain's write data in place of the stored delta for that entry, and the merge result is written. Tag match, this arbitration, the select and the add all happen in the U4 cycle.

Tag and delta are loaded into the first free entry on every merge, also when the merge joins another entry, because a free entry's contents are unused. Only the valid bit waits for the full tag match, which keeps the 16-way match off the enables of the wide registers. The cost is some extra toggling in one free entry for each merge.

Drain
~~~~~

Each bank has its own drain engine, engine 0 for even tenants and engine 1 for odd ones. An engine holds one entry at a time and moves through three steps:

#. D1. The engine picks a valid entry of its bank that it is not already draining, and captures its one-hot index, its sum-bank word and its delta d0 through the drain read port. Deltas merged into the entry from this edge on are also added into the engine's remainder register.
#. D2. At the next edge where its bank is free, the engine reads the sum.
#. D3. At the next free edge after that, it writes sum + d0 to the bank and writes the remainder into the entry through the drain write port. When the read was at the previous edge, the SRAM output feeds the adder directly. Otherwise the engine uses the copy it registered one edge after the read.

An engine picks its next entry at its own D3 edge, so a busy engine has no idle edge between entries. An entry is never picked while it is between D1 and D3, including its own D3 edge, so one delta is never captured twice.

Within a bank the pick is round robin. The engine remembers the index of its last pick and takes the lowest eligible index above it, or the lowest eligible index when there is none above. An entry that stays eligible is therefore picked before any other entry of its bank is picked twice, so it waits for at most ``COAL_ENTRIES`` - 1 other drains of its bank. That is the fairness the delta width relies on below.

The drain read port serves one pick at each edge and the drain write port one D3. When both engines want to pick, the engine that writes at this edge goes first, and only one engine can write at an edge. When both engines want to write, the one that lost their last meeting goes first. A sum bank holds the exact sum after the drain of the tenant's last update, and the file is empty once traffic stops.

Sum-bank slots
~~~~~~~~~~~~~~

Each sum bank has one port, used at each edge by at most one of these, in priority order:

.. list-table::
   :header-rows: 1

   * - Priority
     - User
     - When
   * - 1
     - initialisation
     - ``init_busy``: zero written to word ``init_address``
   * - 2
     - snapshot read of tenant t (bank t[0])
     - ``snap_request`` high and ``snap_stall`` low
   * - 3
     - APB sum read of tenant t (bank t[0])
     - ``sum_read_request`` high, ``first_pass`` and ``snap_request`` low, no read in progress
   * - 4
     - the bank's drain engine, D2 read or D3 write
     - every other edge

Outside the first pass nothing but an occasional APB read takes a bank, so an engine reads at the edge after its pick and writes at the next one. One engine drains one entry every two edges, and both together one every edge.

During the first pass the sweep asks for tenants 0 to 511 in order, one a cycle, so consecutive snapshot reads alternate between the banks. Each bank is free at every other edge, and its engine reads and writes on those free edges, two edges apart. An engine then drains one entry every four edges, and both together one every two edges, which is exactly the update rate and leaves no margin.

The margin comes from the stall. ``snap_stall`` is a flop, and when it is high the sweep's request is not taken at the end of that cycle, so neither bank is read by the sweep at that edge and both engines can use it. ``snap_stall`` is raised for one cycle when all of the following hold:

* the first pass runs and a snapshot request is pending,
* two or fewer entries of the file are free,
* neither of the two previous cycles stalled,
* the two engines will not both be waiting to write at that edge.

The last condition exists because only one engine can write at an edge. The other would lose its bank edge, and the bound on its wait below would no longer hold.

Readers and the snapshot rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snapshot request and an APB sum read use the same datapath. A request taken at edge c is answered like this:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - c
     - bank t[0] samples word t[8:1]. The sweep search port's delta for t and the sum of the merge-queue deltas for t are registered
   * - c + 1
     - the bank word is registered, and the held and queued deltas are added
   * - c + 2
     - the sum is formed, and for a snapshot D is limited to 2^24 - 1. ``snap_valid`` (with ``snap_demand`` and ``snap_demand_tenant``) or ``sum_read_ack`` (with ``sum_read_data``) is high for the one cycle after this edge

``snap_valid`` therefore follows a taken request at a fixed distance. It rises at edge c + 2 and the sweep samples it at edge c + 3. Requests taken at consecutive edges are answered at consecutive edges, in order.

The sum read at edge c holds exactly the updates accepted at or before edge c - 3. An update accepted at edge a forms its delta at U3, edge a + 2. If a <= c - 3, the delta was formed by edge c - 1, and at edge c it is either still in the merge queue, or held in the file, or already written to the bank by a D3 at or before edge c - 1. Each of these is sampled once at edge c. The bank read at edge c sees every write before edge c, and a D3 of this tenant cannot fall on edge c, because bank t[0] is being read then. A drain that has read the bank but not yet written it still has d0 in the entry, so it is counted in the held delta. If a >= c - 2, the delta is formed at edge c or later and is in none of the three. Without the merge-queue search, an update held in the queue by a full file would be missing from the snapshot.

The first-pass snapshot of tenant t is therefore the sum after every update accepted up to three edges before its request was taken. An APB read that starts at least 8 cycles after an update includes it, with margin, because the read is taken at least 3 edges after the acceptance.

An APB sum read waits while ``first_pass`` is high. Afterwards it takes its bank at the first edge with no snapshot request, ahead of the drain, so the drain can delay it by no edge at all and an APB read is answered 3 edges after it is taken. The requester must drop ``sum_read_request`` at the edge where it sees ``sum_read_ack``. A new read can be taken 4 edges after the last one at the earliest, so APB reads take at most one bank edge in four from the drain. The longest wait for a sum read is the rest of the first pass (the first pass ends within 1,000 cycles of the start) plus 4 edges.

Update rate in the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream whose distinct tenants in flight fit in the file is taken at one update every two cycles (200 cycles per 100 updates), in the first pass too, because every merge finds its tenant's entry or a free one and the queue never waits. Outside the first pass any stream keeps that rate while the file has a free entry, because an engine drains one entry every two edges. A one-bank stream of distinct tenants therefore keeps a file that the first pass left full, each drain freeing the entry that the next update needs. An APB sum read of that bank takes the bank ahead of the drain, so each one then delays the stream by one cycle, until the stream slows and the file drains.

During the first pass, consider a stream of distinct tenants that all fall in bank b. Each update needs an entry, and an entry is freed only by its drain, so once the file is full the stream is taken at the rate at which engine b drains. Each drain needs two edges of bank b. With the file full, two or fewer entries are free and the other engine is idle, so the stall condition holds whenever the stall spacing allows it. The cycles then repeat in groups of three: one stall, then one request taken for each bank. Bank b is free at the stall and at the edge that reads the other bank, two edges in three, so engine b drains one entry every three edges. The sustained rate is one update every three cycles, or 300 cycles per 100 updates.

Before the file fills, updates are taken at one every two cycles, so a pass that starts with an empty file averages less. The unit testbench measures 742 cycles of first pass and 258 updates (288 cycles per 100 updates) for installs to 32 even tenants in rotation at 16 entries. At 32 entries the top-level testbench run ``+test=coalesce`` measured 263 cycles per 100 updates for its one-bank stream (figure ``bench_pass1_one_bank_cycles_per_100_updates``). A top-level test of this case should expect at most 300 cycles per 100 updates over the first pass, and 200 outside it, plus one cycle for each APB sum read of that bank while the file stays full. Streams that use both banks keep the full rate far better: distinct tenants spread over both banks measure 200 cycles per 100 updates during the first pass, and a stream with three updates in four for even tenants measures 220.

Number of stalls
~~~~~~~~~~~~~~~~

The sweep holds its request through the first pass, so in every cycle without a stall one request is taken. A stall needs a waiting request and two cycles without a stall before it, so at least one request is taken before the first stall, two between any two stalls and one after the last. The first pass takes 512 requests, so it stalls at most 256 times, and each stall adds one cycle to the reallocation (Cycle budget, below). The unit testbench counts 230 stalls for the one-bank stream above.

Delta width
~~~~~~~~~~~

With N = ``COAL_ENTRIES`` the delta has W = 18 + clog2(2N + 1) bits, 25 at 32 entries. We show that an entry never holds more than 2N + 2 merges, each of magnitude at most 2^17 - 1.

#. Each engine has a usable bank edge at least every other edge. Outside the first pass only APB reads take a bank, one edge in four at most. In the first pass consecutive snapshot reads alternate banks, and a stall, like any edge without a request, frees both banks.
#. An engine never loses a usable edge to the other engine in the first pass, and loses at most one in a row elsewhere. At an edge that takes a request only one bank is free, and no stall is raised when both engines would wait to write. At an edge where both banks are free, the loser of a write meeting goes first at the next one. The engine that writes always picks first, because only one engine writes at an edge.
#. So a busy engine picks at its D3 edge, reads within two edges and writes within two more. It finishes one entry every four edges at most, in every mode. (Outside the first pass, one lost meeting and one APB read in the same entry still fit in four edges, because APB reads are four edges apart.)
#. Let an entry be captured at D1 at edge P0. Its next capture P1 comes after at most N - 1 drains of other entries of its bank, so P1 <= P0 + 4N. The entry's register holds d0 until its D3 at W1 <= P1 + 4, so it holds the merges made at edges P0 to W1 - 1.
#. A merge at edge m belongs to an update accepted at m - 3 or earlier, so these updates were accepted at or before W1 - 4 <= P0 + 4N. Accepts are at least two edges apart, so at most 2N + 1 fall between P0 and P0 + 4N. At most two updates accepted before P0 are still unmerged at P0, because U1 to U3 and the queue hold two updates at most. When two are, ``upd_ready`` is low at edge P0 and the later accepts are at most 2N. The total is at most 2N + 2 merges. The same bound holds from an allocation to the first capture.
#. The power of two at or above the odd number 2N + 1 is at least 2N + 2, so (2N + 2)(2^17 - 1) < 2^17 x 2^clog2(2N + 1) = 2^(W - 1). The delta, and the engine's remainder, which holds fewer merges, never overflow.

At 32 entries the bound is 66 x 131,071 = 8,650,686, against 16,777,215 for 25 bits, and at 16 entries it is 34 x 131,071 = 4,456,414 against 8,388,607 for 24 bits. At 16 entries the unit testbench installs flows of rate 131,071 into one tenant at the full rate during a first pass with the file full of one-bank tenants. It measures a longest wait of 54 edges between captures (bound 64) and a largest held delta of 3,932,130 (30 merges).

Gate requests
~~~~~~~~~~~~~

``upd_busy`` and ``sum_busy`` are flops on ``clk``. Each is set at an edge when any state of its domain was busy before that edge, or, for ``upd_busy``, when an update is accepted at that edge. The gated clock therefore delivers one more edge after the last work, which clears the valid bits and pulses, and a new update gets its U2 edge. This works only if ``upd_busy`` and ``sum_busy`` reach the root gate enables through combinational logic (with the reset, initialisation, ``first_pass`` and ``sum_read_request`` terms) and are not registered again.

.. list-table::
   :header-rows: 1

   * - Request
     - High after an edge when, before it,
   * - ``upd_busy``
     - an update was accepted at this edge, or U1, U2, U3, the merge queue or the file held anything
   * - ``sum_busy``
     - the file or the merge queue held anything, an engine was busy, a reader stage or answer was valid, a stall was recent, or a snapshot or sum read was requested

The drain runs on both clocks. It captures and writes the bank on ``clk_sum`` and writes the file on ``clk_upd``. Both gates are open whenever an engine is busy, because its entry is valid.

Integration notes
~~~~~~~~~~~~~~~~~

* ``init_busy`` must be high from the edge where ``core_reset`` falls, because ``upd_ready`` rises as soon as neither is high.
* The sweep's requests must alternate banks at consecutive taken edges, which they do when tenants are asked in order. The stall count and the delta-width proof rely on it.
* ``sum_read_request`` must fall at the edge where ``sum_read_ack`` is seen. A request still high one edge later is taken again.
* ``few_free`` is a popcount of the free entries, compared with 2. It is not on any path to the file.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models in ``model/`` check the update side: the rate-update messages against the flow table, and the pipeline from U1 to the sum bank, one clock edge per rule, with the first-pass snapshot. The pipeline model uses flows 0 and 1 of one flow-table word, tenants 0 and 2 (both in bank 0), a two-entry merge queue, 2-bit rates, four updates and a first pass of four tenants, and is run with two entries and with one. ``model/README.rst`` lists the checks, the sizes, the run times and what the models leave out. With the rules of this specification every check passes: a tenant owns at most one entry, bank word plus held delta plus merge-queue deltas equals the sum of the formed deltas at every edge, updates of one flow take effect in acceptance order, the merge queue never overflows, and from every reachable state the pipeline, the queue, the drain and the file can all become empty.

Three rules of the architecture as first written fail in the model. Each failing case is a directed top-level test. In the cases, r is the edge at which the first pass reads tenant 0, and edges are counted from the first accept.

The first-pass snapshot was the bank word plus the held delta. If flow 0 is installed into tenant 0 with rate 2 at edge r - 3, its delta sits in the merge queue at edge r, so the snapshot of tenant 0 is 0 instead of 2. While U4 holds on a full file an update can wait in the queue far longer and still be missed, against the requirement that the snapshot includes every update accepted before it. The readers therefore also search the merge queue, and the snapshot holds exactly the updates accepted at or before r - 3. The test installs at r - 3 and at r - 2 and checks that only the first is in the demand.

The drain adder took the sum-bank output directly. In the first pass D2 and D3 are two edges apart with a sweep read between them, so D3 adds d0 to the word of the tenant that the sweep read. With tenant 0 at 1 and flow 1 installed into tenant 2 with rate 1 at edge r - 6, D2 reads tenant 2 at r - 1, the sweep reads tenant 0 at r, and D3 writes 1 + 1 = 2 into tenant 2 at r + 1. An APB read between D2 and D3 does the same outside the first pass. The engine therefore registers the read data one edge after D2 and uses that copy whenever D3 is not at the next edge. The test reads the sums after updates drained during a first pass in which every even tenant holds a nonzero sum.

D1 took only entries with a held delta, and D3 freed an entry only with no merge at that edge. An entry that reaches zero in any other way stays valid for good. With flow 0 installed into tenant 2 with rate 3 at r - 4, flow 1 with rate 1 at r - 2 and flow 0 updated to rate 2 at r, D1 captures 3 at r, +1 merges at r + 1, and at D3 (r + 3) the -1 merges at the same edge, leaving 0 with a merge. Read literally, a matching zero delta at the D3 edge does the same without a reallocation: install flow 1 into tenant 0 with rate 3 at edge 1 and update it to rate 3 again at edge 4. Each such entry is lost until reset, the file never empties and ``g_upd`` never closes, and when every entry is lost U4 holds and ``upd_ready`` stays low. The one-entry model reaches that deadlock. D1 therefore picks any valid entry that its engine is not draining, zero or not, so a zero entry is drained with d0 = 0 and freed. The tests run both sequences and then check that ``upd_ready`` returns and the block goes idle.

The models also fix these choices. The drain pick is round robin within a bank, with one entry per engine and the next pick at the engine's own D3 edge. A matching zero delta completes without changing the entry and is not a merge for the free rule. An update in error sends nothing to the merge queue. The error count saturates and each error op has its own status bit. Update and remove ignore the tenant field and never move a flow, remove ignores the rate, and a rate of 0 is a valid rate. The snapshot rule holds whether the file and the queue are sampled at the bank read or at the edge after it, provided the count of three edges starts from the sampling edge.

Water-filling sweep
-------------------

The sweep (``tra_sweep``) runs on ``g_sweep`` and reads one tenant a cycle. A reallocation starts with a fence of ``SNAP_FENCE`` cycles (8), then makes pass 1 from the demands that the sum banks return, and then up to three passes that read the parameter banks directly. Every pass but the output pass ends with one divide, 24 bits by 17 bits, one quotient bit a cycle.

Pass 1 does not read the parameter banks ahead of time. It asks the sum banks for tenant 0, 1, 2 and so on (``snap_request`` and ``snap_tenant``, held while ``snap_stall`` is high), and each returning demand (``snap_valid``) triggers the parameter read of ``snap_demand_tenant`` in the same cycle. In the next cycle the snapshot word, with the new demand and the cap and weight just read, is written back to the same bank word. The demands return in order, at most one a cycle, so the next read of that bank comes two cycles later at the earliest. The sweep therefore works with any fixed latency of the sum banks, and the fence only has to be longer than that latency (see Abort below).

Passes 2, 3 and the output pass share one pipeline. The numbers count cycles from the one in which the issue counter decides to read a tenant.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - read
     - parameter bank samples the address
   * - 2
     - data
     - bank output is valid
   * - 3
     - R
     - word registered, multiplier starts on weight x share
   * - 4
     - E
     - B = min(D, C) and E = D - B registered
   * - 5, 6
     - F, G
     - wait for the product
   * - 7
     - M
     - E <= w x s compared, min(E, w x s) registered
   * - 8
     - accumulate or push
     - passes 2 and 3 add the satisfied E, w and count; the output pass adds B and pushes the word

In pass 1 the same R and E stages take the demand from the snapshot and add B and the weights of tenants with E > 0 in the cycle after E. The pass totals are L1 = max(0, P - sum of B) and W1. After passes 2 and 3 the sweep forms Lk = L1 - (E of satisfied tenants) and Wk = W1 - (w of satisfied tenants) from totals gathered in that pass alone, which is correct because the satisfied set only grows. A pass "satisfied no new tenant" when its count equals the previous pass's count.

The multiplier is three adder stages (pairs of rows, quads, sum), so no stage has more than a 32-bit carry chain. The divider is a restoring divider with an 18-bit trial subtract each cycle.

Cycle budget
~~~~~~~~~~~~

``REALLOC_CYCLES`` counts the cycles in which ``STATUS.BUSY`` is high, from the start to the edge at which tenant 511 is taken. With ``alw_ready`` high:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - fence
     - 8
   * - pass 1 requests
     - 512, plus one a stall
   * - last demand back (latency of ``tra_sum_banks``)
     - 3
   * - snapshot write to totals, limit
     - 5
   * - divide after pass 1
     - 26
   * - pass 2 (512 reads, 8 to drain, limit, divide)
     - 547
   * - pass 3 (the same)
     - 547
   * - output pass (512 reads, 9 to the queue, 1 to the port)
     - 522
   * - total without stalls
     - 2,170

The unit bench measures 2,168 cycles for a full four-pass reallocation. Its demand source answers one cycle later than ``tra_sum_banks``, so the block needs one cycle less. A reallocation that ends early, or that skips a divide because Wk is 0, is shorter by about 547 or 26 cycles. With at most 256 pass-1 stalls (Number of stalls), the worst case is 2,168 - 1 + 256 = 2,423 cycles, which leaves 177 cycles against the 2,600 allowed. The APB write of ``CTRL.START`` itself takes about 20 more ``clk`` cycles before ``BUSY`` rises, so a testbench that times from the start of that write sees about 2,443. If more margin is needed, the fence can shrink to the sum-bank latency plus one (4), and the limit cycles can be merged into the first divide cycle.

Abort
~~~~~

``CTRL.ABORT`` returns the sweep to idle in the next cycle, clears the pipeline and the divider, and empties the output queue. A snapshot request that is showing when the abort comes stays up until the sum banks take it, because they may already be committed to that bank edge, and ``first_pass`` stays high with it. A new reallocation may start at once, but its fence only counts once that request has been taken, so a demand still on its way from the aborted pass 1 arrives during the fence and is dropped. ``SNAP_FENCE`` must therefore stay above the sum-bank latency.

An abort in the same cycle as the last word is taken counts as an abort. ``STATUS.ABORTED`` is set, and ``REMAINDER``, ``SHARE``, ``CONVERGED`` and ``REALLOC_CYCLES`` keep the values of the reallocation before.

Parameter banks
---------------

Tenant t is in bank t[0], word t[8:1]. The parameter banks serve, in priority order: initialisation, the sweep's read, the sweep's snapshot write, and one register access at a time.

.. list-table::
   :header-rows: 1

   * - Phase
     - Bank use by the sweep
     - Register access
   * - no reallocation
     - none
     - any edge; a write is read, merged by ``apb_pstrb`` and written two cycles later
   * - fence and pass 1
     - every edge (read of t, then write of t's snapshot on the next edge)
     - reads wait; cap and weight writes go to the pending register
   * - passes 2 to 4, divides
     - one bank a cycle, alternating
     - reads take the other bank's edge, so they wait one cycle at most
   * - end of the reallocation
     - none
     - the pending write is stored first, then waiting accesses

The pending register holds one tenant, 32 bits of data and the four strobes. A ``PARAM`` write during a reallocation fills it and completes at once. A second one completes at once with ``apb_pslverr`` and sets ``INT_STATUS.PARAM_DROP``. A ``PARAM`` read merges the pending bytes into the bank value when the tenant matches. When ``BUSY`` falls, the pending write is stored by read-modify-write, and a held start waits until it has landed. A start also waits while a direct parameter write is in progress or is being presented. In the single cycle in which a write is accepted as the start is issued, the write is stored within three cycles, well inside the fence, so every pass still sees it.

The longest register access wait is a ``PARAM``, ``TENANT_DEMAND`` or ``TENANT_SUM`` read that arrives at a start: fence 8, pass 1 at most 512 + 256 + 8, so about 784 ``clk`` cycles, within the 1,000 stated.

Output queue
------------

``tra_alw_out`` holds a queue of 12 words and the port register that drives ``alw_valid`` and ``alw_data``. The head moves into the port register when that register is empty or its word is taken in the same cycle, so ``alw_ready`` only steers one multiplexer and the pointers.

The output pass issues a read only when the words in flight plus the words in the queue are fewer than 12. A word is in flight for 8 cycles between the issue decision and the push, and with ``alw_ready`` high it stays one cycle in the queue, so one tenant a cycle needs 9 credits. Twelve leaves two cycles of slack for a short drop of ``alw_ready`` before the issue rate falls. With four entries, as first planned, the pass would issue four tenants in every nine cycles.

An abort empties the queue but leaves a word already offered in the port register until it is taken. ``g_sweep`` stays enabled while the port register or the queue holds a word.

APB bridge
----------

The APB half of ``tra_apb_bridge`` runs on ``g_apb``. Its enable comes from an ungated ``pclk`` flop set by ``apb_psel``, by a transfer in progress or by ``apb_pready``, so the gated half sees the first access-phase edge of a transfer and never its setup edge. An ungated flop records the setup phase instead.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Action
   * - 1
     - ``pclk``
     - setup phase recorded, gate enabled
   * - 2
     - ``pclk`` (gated)
     - first access edge: payload (address, write, data, strobes) loaded, ``request`` raised, provided ``acknowledge`` is seen low
   * - 3
     - ``clk``
     - ``request`` through two synchroniser flops; the core half copies the payload into its own flops and starts the access
   * - 4
     - ``clk``
     - the register block answers, the core half stores data and error and raises ``acknowledge``
   * - 5
     - ``pclk`` (gated)
     - ``acknowledge`` through two synchroniser flops; ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` loaded, ``request`` dropped
   * - 6
     - ``clk``
     - the core half sees ``request`` low and drops ``acknowledge``

Only the two handshake levels and the ``irq`` level cross the clocks, each through ``tra_sync``. The payload is held from the edge that raises ``request`` until the core has copied it, and the response is held while ``acknowledge`` is high, so both are quasi-static when sampled. A plain register read has four wait states, six ``pclk`` cycles with the setup phase. A transfer that follows at once waits one more cycle for ``acknowledge`` to fall. ``PARAM``, ``TENANT_DEMAND`` and ``TENANT_SUM`` add the time the banks take.

``irq`` is an ungated ``pclk`` flop behind a ``tra_sync`` of the core's registered level (any bit set in both ``INT_STATUS`` and ``INT_ENABLE``), so it follows the registers within four ``pclk`` cycles.

Resets in the bridge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` while the core half is running an access whose ``request`` is still up
     - the access is abandoned (the register block is reset), and the core half raises ``acknowledge`` with an error in the first reset cycle, so the transfer completes with ``apb_pslverr``
   * - ``rst_n`` after the core half has raised ``acknowledge``
     - the response already given stands; the reset then clears whatever the access changed
   * - ``rst_n`` with a ``request`` not yet taken, or raised during reset or initialisation
     - the core half takes it after initialisation and it completes normally
   * - ``prst_n`` before the core half has taken ``request``
     - the pulse on ``request`` lasts at least one ``pclk`` cycle, longer than the synchroniser needs, so the core takes and runs it; the transfer is done whole
   * - ``prst_n`` while the core half runs the access
     - the core notes that ``request`` fell, finishes the access and raises no ``acknowledge``; a new ``request`` is taken afterwards
   * - access phase still under way after ``prst_n``
     - completed at once with ``apb_pslverr``, because no setup phase was recorded for it
   * - setup phase in the last cycles of ``prst_n``
     - recorded, and the transfer completes normally once the reset has been released

The core half drops ``acknowledge`` only after it has seen ``request`` low, through a core reset as well, so no request is served twice. After an APB reset the ``pclk`` half raises a new ``request`` only when it sees ``acknowledge`` low. The bridge payload flops on ``pclk`` have no reset.

Minimum reset lengths
---------------------

``tra_reset_sync`` asserts its output at the first edge after the reset input falls and releases it at the third edge after the input rises. A reset held for N cycles is therefore seen by the logic for at least N + 2 edges.

``rst_n`` needs 4 ``clk`` cycles. The gated domains receive an edge in the first cycle of ``core_reset`` because every core root enable ORs in ``core_reset``, so one edge clears them and the rest is margin. The core half of the bridge answers an abandoned access in one edge. ``request`` is a level, so the synchroniser needs no reset.

``prst_n`` needs 4 ``pclk`` cycles, and this length also sets the smallest ratio of ``clk`` to ``pclk``. Counting ``pclk`` edges from the fall, the APB reset is asserted at edge 1 and ``request`` is low from edge 2. With the minimum length, ``prst_n`` rises before edge 5 and the reset is released at edge 7, so a transfer set up during the reset can raise ``request`` at edge 8 at the earliest. The ``pclk`` half raises it only while its synchroniser shows ``acknowledge`` low, which is ``acknowledge`` as sampled at edge 6, and then takes a high ``acknowledge`` as the answer. An acknowledge for the access that the reset cut off must therefore reach the ``pclk`` synchroniser by edge 6, four ``pclk`` cycles after ``request`` fell. The core half can raise one only while it still sees ``request`` high. The fall reaches its ``tra_sync`` within one core period (the SDC bounds every crossing by 1,111 ps), the core can still raise ``acknowledge`` at the second edge after that, and ``acknowledge`` takes one more core period to cross back. That is four ``clk`` cycles against four ``pclk`` cycles, so ``clk`` must run at least as fast as ``pclk``. At 900 and 200 MHz it is 4.4 ns against 20 ns. ``rst_n`` sets no bound, because a core reset leaves the ``pclk`` half running and the core half drops ``acknowledge`` only after it has seen ``request`` low.

Clock-gate enables
------------------

Every root enable is an OR of flops, so it is stable by the time the gate's latch opens in the low phase of the clock.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
   * - ``g_upd``
     - ``core_reset`` or ``init_busy`` or ``upd_busy``
   * - ``g_sum``
     - ``core_reset`` or ``init_busy`` or ``sum_busy`` or ``first_pass`` or ``sum_read_request``
   * - ``g_sweep``
     - ``core_reset`` or a flop that is set during initialisation and while the sweep runs, a snapshot request is up, the output port or queue holds a word, a parameter access or pending store is under way, a parameter request waits, a start is held or the start pulse is out
   * - ``g_apb``
     - the APB reset or a flop set by ``apb_psel``, a transfer in progress or ``apb_pready``

The ``g_sweep`` flop lags its causes by one cycle, so the parameter banks see a register access one cycle after it is raised, and the start pulse is only issued while the held start already keeps the gate open. Every pulse that crosses from ``g_sweep`` to the always-on part (the parameter acknowledge) is covered by a cause that holds the gate for the edge that clears it.

Register details
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - address with ``paddr[1:0]`` not 0
     - unmapped: ``apb_pslverr``, reads 0
   * - ``INT_STATUS`` clear and a new event on one edge
     - the event wins and the bit stays set
   * - ``ERR_COUNT`` write and an error on one edge
     - the count restarts from the new error
   * - error pulses
     - counted on their rising edge, so one error kind needs a low cycle between two errors, which the rule of one update every two cycles gives
   * - ``INT_STATUS.DONE``
     - set when ``STATUS.BUSY`` falls, for a completion or an abort
   * - ``INT_STATUS.ABORTED`` (release 1.1, the ECO of ``eco/``)
     - set when ``STATUS.BUSY`` falls while ``STATUS.ABORTED`` is set, at the same edge as ``DONE``. ``ABORTED`` is set at the abort's edge and a start clears it no earlier than two cycles after ``BUSY`` falls, so a start written with the abort still sets the bit
   * - ``STATUS.ABORTED``
     - set by an abort, cleared at the next start
   * - ``STATUS.START_HELD``
     - a start is waiting while ``BUSY`` is high
   * - timer
     - cleared while ``TIMER_EN`` is 0, in the cycle after it is set, and when a start is issued; it requests a start when it reaches ``PERIOD`` and stops there until the start is issued
   * - ``TENANT_SUM`` read
     - the request to the sum banks is raised only while ``first_pass`` is low

Known weaknesses
----------------

* The stale-demand guard after an abort rests on ``SNAP_FENCE`` being larger than the sum-bank latency. The sweep does not compare ``snap_demand_tenant`` with the tenant it expects.
* A core reset that comes after the core half has raised ``acknowledge`` but before the ``pclk`` half has seen it completes the transfer with its own response, not with ``apb_pslverr``. Its effect is still undone by the reset.
* ``first_pass`` is an OR of two sweep flops, and the root enables of ``g_upd`` and ``g_sum`` are ORs of flops from several units, not single flops.
* The worst reallocation has 177 cycles of margin against 2,600 at the sum-bank latency of three cycles. Each added cycle of latency costs one.

Size
----

The cell count was taken at the first synthesis of the full RTL (``make synth``), before any other sizing decision. The coalescing file moves it most, so ``COAL_ENTRIES`` was set within its accepted range of 8 to 32 to come nearest the plan's estimate of 48,000 cells.

.. list-table::
   :header-rows: 1

   * - ``COAL_ENTRIES``
     - Cells, with the 12 SRAMs
     - Flops
     - Standard-cell area
   * - 16
     - 17,140
     - 3,226
     - 2,351 um2
   * - 32
     - 21,824
     - 3,872
     - 2,973 um2

Both counts are far below the estimate, so the file takes the largest accepted size, 32 entries, and the planned size of the block is corrected to about 22,000 cells. Nothing was added or removed to approach the estimate. Sign-off's ``size`` check bounds the synthesised cell count at 1.5 times the planned size, 33,000 cells, which the 21,812 synthesised cells meet.

Floorplan
---------

The base outline is fixed at RTL freeze as numbers in ``flow/hosta_tra/floorplan.tcl``: a core of 180.144 x 119.88 um (417 M5 track pitches of 0.432 um by 444 rows) inside a die of 184.464 x 124.2 um (22,911 um2), with a 2.16 um margin on every side. The core was sized from the first floorplan of the 32-entry netlist, whose scan flop substitution left 3,254.6 um2 of cells, plus the twelve SRAMs (7,724.6 um2), over 0.51 at 1.5 to 1. The floorplan no longer depends on the synthesis result, so a later stage is always judged on the same outline.

The SRAMs are 42 um tall and stand along the north and south edges, flipped so that their pins face the middle band of about 31 um, which carries the west-to-east data flow.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - west, 52% of the width
     - flow table, FT0 to FT3 on the south edge and FT4 to FT7 on the north, each with a 6 um channel on its pin side. The update pipeline and the flow-table read mux sit in the band between them
   * - north gap, 30 um
     - north pins, APB bridge, clock entry and root clock gates, between FT7 and SB1
   * - centre
     - sum banks SB0 (south) and SB1 (north), pins west to the drain and the readers. The coalescing file sits in the band west of them
   * - east third
     - parameter banks PB0 (south) and PB1 (north), mirrored so that their pins face the sweep. Sweep, divider, multiplier and output queue sit at the east edge

The flow table takes 52% of the width rather than the 46% of the plan, because the block is smaller than the estimate while the SRAMs keep their size. Rate-update pins lie on the west edge and allowance pins on the east edge, both within the middle band. APB, clock, reset and scan pins lie on the north edge in the gap, inside the west 70% of the die, so a narrower outline keeps them in place.

The supply grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 21.6 um, and M8 and M9 straps 1.6 um wide at 7.2 um, with the block's supply pins on M9. Signals route on M2 to M7, and clock nets on M4 to M7, the layers on which the tree's wires are estimated. M8 and M9 carry no signals, so their straps are as dense as the deck's spacing allows without crowding the vias; at 21.6 um the VSS drop reached 3.47% at the south-west flow-table SRAM (``runs/ir.rst``).

Supply sources
~~~~~~~~~~~~~~

The chip's bump plan is not yet fixed, so the static IR analysis assumes a regular flip-chip array over the block. Each rail has 16 um pads on a grid of 43.2 um in x (twice the M7 and M9 strap pitch of the first grid) and 50 um in y. The VSS array is offset from the VDD array by 18 um in x and 25 um in y, so that the two rails' pads alternate and each M9 strap of one rail passes under pads of that rail. Each bump is modelled as three points along the M9 strap under its pad, 6 um apart.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y of the pad centre, um)
     - Bumps
   * - VDD
     - 31.36, 74.56, 117.76, 160.96
     - 12, 62, 112
     - 12
   * - VSS
     - 49.36, 92.56, 135.76, 178.96
     - 37, 87
     - 8

VSS has fewer bumps than VDD because the 25 um offset puts its third row at 137 um, beyond the 124.2 um die. The narrow die ends at 167.616 um, so the VSS column at 178.96 um lies beyond it, and its analysis has 12 VDD and 6 VSS bumps (``signoff/outline_narrow.toml``). The VDD pads at 160.96 um overhang its east edge by 1.3 um and still sit over its M9 straps. They change only with the chip's supply plan, never to meet the drop limit. ``doc/integration.rst`` states them for the chip's owner.

Narrow outline
~~~~~~~~~~~~~~

The narrow outline is built with ``make OUTLINE=narrow`` in ``build/narrow`` (``make signoff`` builds it beside the base), from the base's globally placed database (``build/flow/3_1_global.odb``). That database holds the scan flops, the eight stitched chains and the pins, and the narrow flow synthesises, swaps and stitches nothing again. Its floorplan removes the base's taps, grid and cell places, draws the new outline, places the east half's SRAMs and moves the east pins, and then adds taps and the grid as the base does. Global placement leaves the chains as they are. The spare cells below are placed next, and the stages from placement repair on are the base's.

The core keeps the base's height and its west, south and north edges. The base's cells and macros (10,979 um2, 50.84% of its core) over 0.56 give a width of 163.546 um, which is rounded down to 378 track pitches, 163.296 um, because 379 would put the die over its 20,850 um2. The die is then 167.616 x 124.2 um (20,817.9 um2), 16.848 um narrower than the base. ``make OUTLINE=narrow check-utilisation`` measures 56.25% on the narrow floorplan, a little above the 56.08% of these figures, because the base's timing-driven global placement has already resized some cells (3,285.9 um2 of cells against 3,254.6 um2).

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - west, north gap
     - flow table, north pins, APB bridge and root gates, as in the base
   * - centre
     - sum banks SB0 and SB1 at 132.144 um, pins west, 3 um east of their base place, which widens the north gap and the coalescing file's rows
   * - east edge
     - parameter banks PB0 and PB1 at 142.56 um, 2 um east of the sum banks, pins east in a 6 um channel against the core edge
   * - middle band, east end
     - sweep, divider, multiplier and output queue, beside the allowance pins and the end of the parameter banks' channel

The east strip that held the sweep in the base is gone, so those units move into the east end of the middle band. The parameter banks' channel runs along the east edge and opens onto it. East pins move 16.848 um west with the edge and keep their layer, heights and order. Every other pin keeps its shape exactly, which ``make OUTLINE=narrow check-pins`` compares against the base's final database.

Spare cells
~~~~~~~~~~~

The narrow outline goes to tapeout, so a fix found later has to be made in metal alone, on cells that are already there. From release 1.2 its flow places clusters of spare cells in a stage of its own (``flow/spares.tcl``, ``3_1_spares.odb``) between global placement and placement repair. They come after the floorplan, so the starting utilisation is still 56.25%. The base outline has none.

A cluster holds seventeen logic cells and a tie cell of each level. We took the mix from the gates that feed the control flops of the narrow netlist: 791 gates ahead of 716 flops, traced back to the next flop or port. Inverters are 21% of them, AND3 9%, buffers 9%, NAND2 and NOR2 8% each, OR3 7%, OA21 6%, AND2 and OR2 5% each, XNOR2 2%, OAI21 2%, XOR2 0.9%, AOI21 0.8% and AO22 0.5%. AND3, OR3 and OA21 (22% together) are in the cluster and AOI21 is not. AO22 stays because with an inverter it makes a 2-to-1 multiplexer, the usual form of a fix at a register's input, and the XOR pair stays because either would take three or four other gates. Every cell is LVT at the smallest drive that the flow's ``dont_use`` list allows, which is x1, or x2 where the kit has no x1 (AND2, OR2, OA21). The xp33 and xp5 cells are barred and no route of this block has reached their pins.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Inputs tied
   * - ``NAND2x1``, ``AND2x2``, ``AND3x1``, ``OA21x2``, ``OAI21x1``
     - 2, 1, 1, 1, 1
     - low
   * - ``NOR2x1``, ``OR2x2``, ``OR3x1``, ``AO22x1``
     - 2, 1, 1, 1
     - high
   * - ``INVx1``, ``XOR2x1``, ``XNOR2x1``
     - 2, 1, 1
     - high
   * - ``BUFx4f``
     - 1
     - low
   * - ``SDFHx1`` (clock, data, scan input and scan enable)
     - 1
     - low
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     -

Each gate's inputs go to the level of its least leakage state in the LVT TT Liberty. That is low where the NMOS transistors are in series (a NAND2x1 with both inputs low leaks 378 pW against up to 1,044 pW) and high where the PMOS transistors are (a NOR2x1 leaks 287 pW against up to 1,042 pW). The flop is tied low throughout, so its clock pin is on no clock net and it is on no chain.

The narrow outline's rows form three regions: the middle band (163.3 x 31.3 um) and the column between the flow table and the sum banks, north and south of the band (33.0 x 44.3 um each). Each region is cut into equal tiles no larger than the pitch of 19 um, 9 by 2 in the band and 2 by 3 in each half of the column, 30 tiles of 18.1 x 15.7 um and 16.5 x 14.8 um. A cluster stands at the centre of every tile that holds placed logic, which is all 30. The control logic gets half the pitch: a tile in which the control flops are a quarter or more of the flops is split in four, with a cluster in each quarter. The control flops are found by name, those of the register block (``u_apb_regs``), the bridge (``u_apb_bridge``), ``tra_ctrl`` (``u_ctrl``), the output stage (``u_alw_out``) and the sweep's state, pass, counters and valid flags. Six tiles are split: three in the south half of the band's east end, under the output stage and the sweep's control, and the west half of the north column, under the register block, ``tra_ctrl`` and the bridge. That gives 24 clusters over the logic and 24 over the control logic, 48 in all, with 912 cells (98.7 um2, 0.50% of the core). The plan's estimate was about 32 clusters and 2% of the placed cells. The T shape of the rows needs 30 tiles where a plain 19 um grid over the same area needs 24, and the control logic spreads over six of them, so the count is 48, 3.2% of the 28,848 placed cells of the release 1.1 narrow layout.

With a cluster at a tile's centre, no cell of the tile is further from it than half the tile's diagonal, 12.0 um over the logic and 6.0 um over the control logic. The limits are 15 um and 7.5 um, and ``make check-spares`` measured 12.0 um and 6.1 um from the clusters' centres on release 1.2's final layouts. No cluster stands over an SRAM, in the 6 um channels beside the flow-table macros or in the parameter banks' east channel, because none of these holds rows.

.. figure:: ../runs/narrow_placed.png

   The narrow outline after the clock tree, spare clusters in green. Registers are dark blue, other logic light blue, buffers orange, clock cells red and SRAMs grey.

The stage puts each cluster's cells in two rows about the tile's centre, and placement repair legalises them with the rest. Gates and ties are ``dont_touch``, so that repair leaves them alone. The flops are not, because a ``dont_touch`` flop stops the tree builder (ODB-0370), and with their clock pins tied low the tree builder does not see them. Outputs are left open. The scan shift check leaves ``spare_*`` out by name and prints how many it left out, and ``make check-spares`` holds every cluster to its contents, ties, open outputs and distance on the final databases.

Names are ``spare_NN_`` and the cell: ``spare_07_nand2_0``, ``spare_07_flop``, ``spare_07_tiehi``, with the tie nets ``spare_07_high`` and ``spare_07_low``. The stage lists each cluster with its kind, centre and tile in ``build/narrow/spares.txt``.

A metal-only change picks the spares nearest the logic that it changes, finds them by name, cuts their inputs from the ties and wires them to the logic. No cell is added, removed or moved, so the base layers stay as they are and only the metal and via layers that the new wires need are made again. A used spare flop takes its clock from the nearest leaf net of the tree and joins a chain only if the change rewires the chain too. ``make check-spares`` takes the used spares' names in ``CHECKS_SPARES_USED`` and holds the others to their ties.

Scan
----

Every functional flop is a scan flop (ASAP7 ``SDFHx1``, which has only an inverted output, so a chain inverts at each stage). The exceptions are the flops with an asynchronous clear in ``tra_reset_sync`` and the first stage of each synchroniser, which stay plain flops and are on no chain. Eight chains are stitched by location after global placement: ``scan_in[0]`` to ``scan_out[0]`` holds the ``pclk`` flops and the other seven hold the ``clk`` flops, so no chain mixes clocks and none needs a lockup latch. In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is a timed input, so shift and capture paths are both timed. Every clock gate's test enable is ``scan_en``.

The ``scan_en`` tree is built at placement. After ``repair_design`` has buffered the long wires, every net of the tree with more than 24 scan-enable pins is cut into groups of at most 24 by location, each on a ``BUFx12f`` at its centre. ``repair_design`` alone left up to 86 pins on one ``BUFx24``, which its estimate put at 102 ps while the routed net read 290 ps at SS and 311 ps at FF, because the routed net runs from pin to pin through the M1 and M2 vias. The target is 288 ps (90% of Liberty's 320 ps) at every corner after routing.

Clock tree
----------

The four root gates stand a few rows under the ``clk`` and ``pclk`` pins in the north gap and are held there while the tree is built, because the tree builder would otherwise move them towards their sinks. One ``BUFx16f`` beside the ``clk`` pin drives the three ``clk`` root gates (``ICGx8DC``, sized for the long wire to their trees) and the tree of the ungated registers, and ``g_apb`` sits on ``pclk``. Each root gate drives a tree of LVT buffers of its own, with the leaf gates from synthesis below. Clock wires are estimated on M5 and routed on M4 to M7. Registers whose leaf net arrives early are moved onto a chain of ``BUFx4`` delay buffers, whose last buffer has the size of the leaf driver it relieves, so that every register meets the mean latency of the registers behind leaf gates (``runs/clock_tree.rst``, ``runs/base_closure.rst``).

The SRAMs' clock pins are left off the tree while it is built, because the tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. Each is then hung on the nearest net of its root gate's tree that can still arrive on time, through ``BUFx12f`` repeaters at most 30 um apart along the middle band and down the channel beside the pin, with ``BUFx4`` delay buffers ahead of the branch to meet the registers' mean latency. Short repeated segments keep the placement estimate of the branch close to its routed delay.

Sign-off counts only registers in its skew and latency figures, so the project's own check (``make check-clock-tree``) measures every sink, the twelve SRAM clock pins included, at the slow and fast corners. Its targets are a skew of at most 5% of the clock period (56 ps on ``clk``) and an insertion delay of at most 30% of the period (333 ps on ``clk``).

Clock-path slew
~~~~~~~~~~~~~~~

Sign-off holds the register clock pins to 60 ps at the typical corner. The tree is built and judged at the slow corner, so both modes' SDC carry the matching slow-corner figure as ``set_max_transition -clock_path 80 [all_clocks]``. The figure comes from the leaf driver's Liberty: over its tables, the output transition of ``BUFx12f`` (LVT) is 1.32 to 1.46 times longer at SS than at TT, and the other tree cells (``BUFx4``, ``BUFx8``, ``BUFx16f``, ``ICGx1``, ``ICGx8DC``) lie between 1.28 and 1.55. We take 1.33, so 60 ps at TT is 80 ps at SS. The one limit holds at every pin of both trees (buffers, gates, register and SRAM clock pins) in both modes, and ``make check-clock-slew`` reads it on the final layout at SS, TT and FF after extraction.

The first routed layouts, which had no such limit, read up to 95.5 ps at SS, all of it at the SRAM clock pins, and 76.7 ps at the leaf gates of ``clk_upd`` behind one ``BUFx12f``. Extraction added 13 to 18 ps to the tree stage's estimate at the leaf sinks, so the tree stage aims at 60 ps on its own estimate and reports the tree's slew in ``clock_balance.txt``:

- A tree net whose loads are over 60 ps is split in two across its wider spread, each half on a copy of the net's driver fed from the same net.
- Each SRAM clock pin sits at the far end of its macro and takes 25 fF. Its branch ends on a ``BUFx16f``. The router takes the last leg for a leaf net and routes it on the signal layers, and on M3 it ran the 45 um to the pin at 1.5 kohm, which gave 83 to 97 ps. Where rows run beside the pin (the sum banks, and the parameter banks of the base), the last repeater is placed in the row nearest the pin, 3.7 um away. The channels beside the flow-table macros, and beside the narrow outline's parameter banks at its east edge, hold no rows, so global route closes their M2 and M3 (``flow/route_layers.tcl``) and the leg runs on M5 at about 1 kohm, which read 59 to 69 ps on release 1.0's layouts and at most 72.8 ps at SS in release 1.0.1. The tree stage estimates these legs on M5.
- Double width on the legs does not serve. The extractor counts their resistance at the default width, and the kit's deck refuses widths that are even multiples of the minimum on M5 and M7.

Non-default rules
~~~~~~~~~~~~~~~~~

The trunk nets of the tree (every tree net with no register on it, the root gates' outputs included) and the SRAM legs take double spacing on M4 to M7, where the clock is routed, and the default rule on M1 to M3. The leaf nets take the default rule. The tree builder's own rule, which doubled the spacing on every layer, put the trunk nets' M1 and M2 pin access beside the rails: the narrow outline's ECO route ended with 261 spacing markers of that rule against ``VDD`` and ``VSS`` (``runs/release_1_0_1.rst``).

RTL freeze
----------

The RTL is frozen at commit c330bcc, which set ``COAL_ENTRIES`` to 32. The layout runs after it called for no RTL change, because the longest paths (the drain pick into ``engine_d0`` and ``engine_word``, and the coalescing file's merge) met timing with placement repair. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.
