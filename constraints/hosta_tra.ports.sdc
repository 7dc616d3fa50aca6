# Port budgets, drivers and loads, by clock and interface

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their delays take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# clk: west edge, rate updates
set_input_delay {*}$core_clock -max 445 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports upd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports upd_ready]

# clk: east edge, allowances
set_input_delay {*}$core_clock -max 500 [get_ports alw_ready]
set_input_delay {*}$core_clock -min 0 [get_ports alw_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {alw_valid alw_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {alw_valid alw_data[*]}]

# pclk: north edge, APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets are asserted asynchronously and released through synchronisers.
# Each is bounded by one core period and has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports prst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n prst_n}]
set_false_path -hold -from [get_ports {rst_n prst_n}]
