# Scan shift and capture at 100 MHz

# Clocks. The tester drives clk and pclk from one 100 MHz source, so the
# two are timed as synchronous in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source constraints/hosta_tra.ports.sdc

source constraints/hosta_tra.scan.sdc
