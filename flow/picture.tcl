# instance boxes of a database, grouped by unit, for flow/picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TSV) w]
set die [$block getDieArea]
puts $out "die\tdie\t0\t0\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set group [$master getName]
  } else {
    set group [lindex [split [$inst getName] /] 0]
    if {![string match u_* $group]} {
      set group top
    }
  }
  set box [$inst getBBox]
  puts $out "$group\t[$inst getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $out
