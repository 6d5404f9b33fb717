# Read registers in front of their SRAM pins

# The SRAMs drive dout only after the falling edge, so the register that takes each
# dout bit, and any buffer that placement put before it, is moved next to its pin
# just outside the halo. Detailed placement then legalizes them there.
set block [ord::get_db_block]
set halo [dbu $::env(MACRO_HALO_UM)]

proc move_loads {net macro x y_below y_above below} {
  set moved 0
  foreach sink [$net getITerms] {
    set cell [$sink getInst]
    set master [$cell getMaster]
    if {$cell eq $macro || ![$sink isInputSignal]} {
      continue
    }
    set name [$master getName]
    if {![string match sky130_fd_sc_hd__*df* $name] && ![regexp {__(buf|clkbuf)_} $name]} {
      continue
    }
    set y [expr {$below ? $y_below - [$master getHeight] : $y_above}]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
    incr moved
    if {[regexp {__(buf|clkbuf)_} $name]} {
      incr moved [move_loads [[$cell findITerm X] getNet] $macro $x $y_below $y_above $below]
    }
  }
  return $moved
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set below [expr {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]}]
    incr moved [move_loads $net $macro [expr {([$pin xMin] + [$pin xMax]) / 2}] \
      [expr {[$outline yMin] - $halo}] [expr {[$outline yMax] + $halo}] $below]
  }
}
puts "Read registers and their buffers moved to the SRAM pins: $moved"
