Placement with timing repair
============================

The first placement of the full netlist, ``make place`` at commit 8339087 (rebuilt unchanged at 45c77da), with the 32-entry coalescing file, scan flops swapped in and eight chains stitched. Clocks are ideal, the slow corner times setup and the fast corner hold, with 5% derates and 33 ps of setup uncertainty.

=========================  ======================
figure                     value
=========================  ======================
cells after repair         23,482 (13 SLVT) and 12 SRAMs
flops                      3,872
utilisation                51.5% of 21,596 um2
func setup, slow           +1.9 ps, TNS 0
func hold, fast            +0.2 ps
shift setup, slow          +1,097.5 ps
shift hold, fast           +0.2 ps
=========================  ======================

After global placement the worst func slack was -44.9 ps (TNS -8.3 ns), and repair closed it. Before the SRAMs were flipped to face their read-data pins to the middle band, global placement gave -76.3 ps. The worst endpoints after repair are all in the drain's pick, which muxes the 32 entries' words and deltas into the engine registers::

    u_sum_banks.engine_word[0][8]$_DFF_P_/D   required 1045.72  arrival 1043.82  slack 1.90
    u_sum_banks.engine_word[0][0]$_DFF_P_/D   required 1045.79  arrival 1043.72  slack 2.07
    u_sum_banks.engine_d0[0][36]$_DFF_P_/D    required 1040.77  arrival 1037.08  slack 3.70
    u_coal_file.delta[1][243]$_DFF_P_/D       required 1049.11  arrival 1043.80  slack 5.31

The coalescing file's merge into ``u_coal_file.delta`` follows within 4 ps, and the flow-table read-modify-write (SRAM output, read mux, delta subtract into the merge queue) comes next. These paths leave no margin for the clock tree, so the tree's skew shows directly in setup (``clock_tree.rst``).

Hold was not repaired here, because it is repaired after the clock tree.
