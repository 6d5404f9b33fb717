# A point just outside a macro's halo in front of one of its pins

# The pin's nearest macro edge decides the side, and the point is the given
# distance beyond the halo on that side, level with the pin.
proc beside_macro_pin {macro iterm distance} {
  set pin [$iterm getBBox]
  set outline [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach [expr {[dbu $::env(MACRO_HALO_UM)] + $distance}]
  set gaps [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $reach}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $reach}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $reach}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $reach}]]]
  return [lrange [lindex [lsort -integer -index 0 $gaps] 0] 1 2]
}
