# Slack of every scene, one line each

proc report_scene_slack {} {
  global modes
  foreach {mode sdc} $modes {
    foreach {scene side} [list ${mode}_slow max ${mode}_slow min ${mode}_fast max ${mode}_fast min] {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts [format "== %s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene \
        [dict get {max setup min hold} $side] $worst $total]
    }
  }
}
