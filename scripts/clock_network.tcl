# Clock network of a database, traced from the clock ports

# Returns a dict: sinks (clock pins of flops, latches and macros), tree
# (every pin of the buffers, inverters and clock gates on the way),
# buffers (how many buffers and inverters) and others (clock pins of any
# other cell, which are kept as sinks).
proc clock_network {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port_name"
  }
  set sinks {}
  set tree {}
  set buffers 0
  set others 0
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $name]} {
        lappend sinks $pin
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
        lappend tree $pin
        if {![string match ICG* $name]} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree "[$inst getName]/[[$output getMTerm] getName]"
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $pin
        incr others
      }
    }
  }
  return [dict create sinks $sinks tree $tree buffers $buffers others $others]
}
