# Hosta-TRA outline, macros and pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Base outline: the core of the first routed layout, 51% of the scan
# netlist's cells (3,254.6 um2) and macros (7,724.6 um2) at 1.5 to 1. The
# height is 444 rows and the width 417 times 0.432 um (sites and M5
# tracks).
set core_width 180.144
set core_height 119.880

set margin 2.16
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $tracks_tcl

# Macros along the north and south edges, leaving the middle band to the
# west-to-east data flow. Each has a 6 um channel on its pin side, and is
# flipped so that its read data pins, which start the read-modify-write
# paths, face the middle band.
source flow/macros.tcl
set channel 6.0
set flow_table [find_macros *u_flow_table*]
set sum_banks [find_macros *u_sum_banks*]
set param_banks [find_macros *u_param_banks*]
if {[llength $flow_table] != 8 || [llength $sum_banks] != 2 || [llength $param_banks] != 2} {
  error "expected 8 flow-table, 2 sum and 2 parameter macros"
}

# Flow table in the west 46%, pins west
set flow_table_end [place_macro_row [lrange $flow_table 0 3] south $x0 $channel MX]
place_macro_row [lrange $flow_table 4 7] north $x0 $channel R0

# Sum banks in the centre, pins west to the drain. The 30 um gap to the
# flow table holds the north pins, the APB bridge and the root clock gates.
set sum_x [expr {0.432 * ceil(($flow_table_end + 30.0) / 0.432)}]
set sum_end [place_macro_row [lrange $sum_banks 0 0] south $sum_x $channel MX]
place_macro_row [lrange $sum_banks 1 1] north $sum_x $channel R0

# Parameter banks in the east third, mirrored so that pins face the sweep
set param_x [expr {0.432 * ceil(max($sum_end + 2.0, $x0 + 0.68 * $core_width) / 0.432)}]
place_macro_row [lrange $param_banks 0 0] south $param_x $channel R180
place_macro_row [lrange $param_banks 1 1] north $param_x $channel MY

# Rows stop 3 um short of a macro's side, which leaves each channel free
# of cells, and 2.16 um above or below it
set macro_halo_x 3.0
set macro_halo_y 2.16

# Pins: updates on the west edge and allowances on the east edge, spread
# over the middle band; APB, clocks, resets and scan on the north edge in
# the gap between the flow table and the sum bank, inside the west 70%
# that the narrow outline keeps. Clocks and resets sit mid-gap, near the
# root gates.
source flow/pins.tcl
set band_low [expr {$y0 + 42 + 2 * $macro_halo_y}]
set band_high [expr {$y1 - 42 - 2 * $macro_halo_y}]
set west [concat [find_ports {upd_valid upd_ready}] [find_ports upd_data*]]
set east [concat [find_ports {alw_valid alw_ready}] [find_ports alw_data*]]
place_pin_row $west west $band_low $band_high
place_pin_row $east east $band_low $band_high

set north [concat \
  [find_ports scan_in*] [find_ports scan_en] \
  [find_ports {apb_psel apb_penable apb_pwrite}] [find_ports {apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}] \
  [find_ports {clk rst_n pclk prst_n}] \
  [find_ports {apb_pready apb_pslverr}] [find_ports apb_prdata*] [find_ports irq] \
  [find_ports scan_out*]]
set north_low [expr {$flow_table_end + 2.0}]
set north_high [expr {$sum_x - 2.0}]
if {$north_high > 0.7 * ($x1 + $margin)} {
  error "north pins reach past the west 70% of the die"
}
place_pin_row $north north $north_low $north_high
if {[llength [concat $west $east $north]] != [llength [find_ports *]]} {
  error "ports left without a place"
}
