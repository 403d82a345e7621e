# SLVT cells with the most slack move to the LVT cell of the same footprint
# until the SLVT share is down to its target
proc trim_slvt {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {![regexp {^(\w+)_ASAP7_75t_SL$} [$master getName] -> base]} {
      continue
    }
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$pin_slack ne "INF" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
    }
    lappend candidates [list $slack [$inst getName] $inst $base]
  }
  set excess [expr {[llength $candidates] - int($::slvt_share_target * $cells)}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
    lassign $candidate slack name inst base
    if {$swapped >= $excess || $slack < $::vt_swap_min_slack} {
      break
    }
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    incr swapped
  }
  puts "SLVT to LVT: $swapped of [llength $candidates] cells"
}
