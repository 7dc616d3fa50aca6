# Box of every cell by kind, for the layout picture

source flow/open.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind register
  } elseif {[string match clock_delay_* [$inst getName]] || [string match clkbuf* [$inst getName]] || [string match macro_clock_* [$inst getName]]} {
    set kind clock
  } elseif {[string match TAPCELL* $master] || [string match FILLER* $master]} {
    set kind tap
  } elseif {[string match BUF* $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
