# Content key of a stage
#
#   tclsh flow/stamp.tcl KEY [-tool NAME] [-json DESIGN] [-value TEXT] FILE...
#
# KEY is rewritten only when the files' content, the tools' versions or
# the values differ from what it holds, so make rebuilds on content and
# not on dates.

package require json

set key [lindex $argv 0]
set lines {}
set files {}
for {set index 1} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -tool {
      set tool [lindex $argv [incr index]]
      set version [dict get {yosys -V openroad -version} $tool]
      lappend lines "tool $tool [lindex [split [exec $tool $version 2>@1] \n] 0]"
    }
    -value {
      lappend lines "value [lindex $argv [incr index]]"
    }
    -json {
      # Only the RTL's part of the design file counts, so that edits to
      # the bench's part leave the netlist alone
      set design [lindex $argv [incr index]]
      set fields [json::json2dict [read [open $design]]]
      foreach field {top files inc} {
        lappend lines "design $field [dict get $fields $field]"
      }
      lappend files {*}[dict get $fields files]
      foreach dir [dict get $fields inc] {
        lappend files {*}[glob -nocomplain -type f $dir/*]
      }
    }
    default {
      lappend files $word
    }
  }
}

foreach file $files {
  if {![file isfile $file]} {
    puts stderr "stamp: $file is missing"
    exit 1
  }
  lappend lines [exec sha256sum $file]
}

set text "[join $lines \n]\n"
set old ""
if {[file exists $key]} {
  set old [read [open $key]]
}
if {$text ne $old} {
  set file [open $key w]
  puts -nonewline $file $text
  close $file
}
