# Scan port budgets in the shift mode

# Chain 0 holds the pclk flops and chains 1 to 7 the clk flops.
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max 2500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 2500 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_input_delay {*}$apb_clock -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max 2500 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_output_delay {*}$apb_clock -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]
