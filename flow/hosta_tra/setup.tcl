# Hosta-TRA block settings

set top hosta_tra
set design_json design.json

# LVT first, so flops, ties and clock buffers are LVT. Timing repair may
# swap to SLVT, which must stay at or under 28% of the cells.
set vt_flavours {LVT SLVT}

set macro_masters {fakeram_256x64 fakeram7_256x32}

# Cells that neither synthesis nor repair may pick. DFFHQx4 and DFFLQx4
# have no scan twin, so flops map to DFFHQN and DFFLQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

# Leaf clock gates from synthesis, each with its test enable on scan_en
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 8
set test_enable_port scan_en

set clock_period_ps 1111

# OpenROAD runs share the machine, so they use four threads. Results
# repeat exactly at a fixed thread count.
set threads 4

# Scan: eight chains, stitched by location after global placement. The
# first stage of each synchroniser stays a plain flop, so no chain ends on
# it or takes its output elsewhere.
set scan_exclude {*_sync.first*}

# Clock of each chain, in chain order. The shift SDC times scan_in[0] and
# scan_out[0] on pclk and the others on clk.
set scan_chain_clocks {pclk clk clk clk clk clk clk clk}

# Timing modes and their SDC
set modes {
  func constraints/hosta_tra.func.sdc
  shift constraints/hosta_tra.shift.sdc
}

# The port budgets of each mode, which are read again once the tree is
# built
set port_constraints {
  func constraints/hosta_tra.ports.sdc
  shift {constraints/hosta_tra.ports.sdc constraints/hosta_tra.scan.sdc}
}

# Placement
set place_density 0.60
