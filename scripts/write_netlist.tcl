# Verilog netlist of a database, for the simulations of the project checks

set path $::env(CHECK_DB)
if {![file exists $path]} {
  puts "no database $path"
  exit 1
}
read_db $path
write_verilog $::env(NETLIST_OUT)
puts "netlist of $path written to $::env(NETLIST_OUT)"
