# Starting utilisation of the scan-inserted netlist and the macros

set path $::env(CHECK_DB)
set target $::env(UTILISATION_TARGET)
if {![file exists $path]} {
  puts "check-utilisation: FAIL, no database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Logic cells and macros. Taps, fill and end caps are not part of the
# netlist and stay out of the figure.
set cell_area 0.0
set macro_area 0.0
set macros 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
if {$macros != 12} {
  puts "check-utilisation: FAIL, $macros macros in $path, expected 12"
  exit 1
}
if {$scan_flops == 0} {
  puts "check-utilisation: FAIL, no scan flops in $path, so it is not the scan-inserted netlist"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$core_area <= 0} {
  puts "check-utilisation: FAIL, $path has no core area"
  exit 1
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.2f%% (cells %.1f um2 with %d scan flops, macros %.1f um2, core %.1f um2) in %s" \
  $utilisation $cell_area $scan_flops $macro_area $core_area $path]
if {abs($utilisation - $target) > 1.0} {
  puts "check-utilisation: FAIL, starting utilisation $figure, outside ${target}% +- 1"
  exit 1
}
puts "check-utilisation: PASS, starting utilisation $figure, target ${target}% +- 1"
