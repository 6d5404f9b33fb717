# Boxes of every placed instance, by unit, for scripts/layout_picture.py
# usage: openroad -exit scripts/layout_picture.tcl with LAYOUT_DB and LAYOUT_BOXES set

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stream [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $stream "die [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match "*TAP*" [$master getType]] || [string match "*tap*" [$master getName]]} {
    continue
  } elseif {[string match eco_* [$inst getName]]} {
    set unit eco
  } else {
    set unit [lindex [split [$inst getName] "/"] 0]
    if {[string match "*u_acs_array*" [$inst getName]]} {
      set unit u_acs_array
    }
  }
  set box [$inst getBBox]
  puts $stream [format "%s %.2f %.2f %.2f %.2f" $unit \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
close $stream
