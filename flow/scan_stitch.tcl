# Scan chains stitched by location, after global placement and the read-register move

set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A U through the flops: out along the west half from the pin edge, back along
# the east half, each half in bands taken in alternate directions, so both
# ends sit at the edge with the chain's pins.
proc u_order {flops band from_south} {
  set points {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] outward {1 0} {
    set bands {}
    foreach point $side {
      dict lappend bands [expr {[lindex $point 2] / $band}] $point
    }
    set rising [expr {$outward == $from_south}]
    set keys [lsort -integer [expr {$rising ? "-increasing" : "-decreasing"}] [dict keys $bands]]
    set eastward [expr {!$outward}]
    foreach key $keys {
      set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
      foreach point [lsort -integer -index 1 $direction [dict get $bands $key]] {
        lappend order [lindex $point 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# A buffer or tie cell whose outputs load nothing is removed, and so in turn is
# any buffer or tie cell that fed only it.
proc remove_unloaded {cell} {
  set master [[$cell getMaster] getName]
  if {![regexp {__(buf|clkbuf|conb)_} $master]} {
    error "scan_stitch: [$cell getName] ($master) drives a tied scan pin"
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  set outputs {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend inputs $net
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend outputs $net
    }
  }
  odb::dbInst_destroy $cell
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne ""} {
      remove_unloaded $driver
    }
  }
}

# scan flops by clock
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  switch -- $clock {
    clk { lappend core_flops $inst }
    reg_clk { lappend port_flops $inst }
    default { error "scan_stitch: [$inst getName] is clocked from '$clock', not clk or reg_clk" }
  }
}
if {![llength $core_flops] || ![llength $port_flops]} {
  error "scan_stitch: [llength $core_flops] clk and [llength $port_flops] reg_clk scan flops"
}

# clk flops: seven strips west to east, sizes within one flop
set band [expr {30 * [$block getDbUnitsPerMicron]}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set core_flops {}
foreach entry [lsort -integer -index 1 $by_x] {
  lappend core_flops [lindex $entry 0]
}
set chains {}
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set size [expr {([llength $core_flops] + 6 - $chain) / 7}]
  lappend chains [u_order [lrange $core_flops $start [expr {$start + $size - 1}]] $band 1]
  incr start $size
}

# reg_clk flops: one chain from the north edge and back
lappend chains [u_order $port_flops $band 0]

# A synchronizer's first stage feeds only its second stage, so the second stage
# also follows it in the chain. Where a strip boundary parts the two, the first
# stage joins its second stage's chain, and that chain's flop nearest to it
# takes its place, so the lengths stay as they were.
set first_stage {(^|/)(u_\w*sync|u_core_reset|u_port_reset)/first_stage\$}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach inst [lindex $chains $chain] {
    if {![regexp $first_stage [$inst getName]]} {
      continue
    }
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {^sky130_fd_sc_hd__se?df} [[[$iterm getInst] getMaster] getName]]} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      continue
    }
    for {set other 0} {$other < [llength $chains]} {incr other} {
      if {[lsearch -exact [lindex $chains $other] $second] >= 0} {
        break
      }
    }
    set order [lindex $chains $chain]
    set index [lsearch -exact $order $inst]
    if {$other != $chain} {
      lassign [centre $inst] x y
      set nearest ""
      set best 0
      foreach candidate [lindex $chains $other] {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$candidate ne $second && ![regexp $first_stage [$candidate getName]] && ($nearest eq "" || $distance < $best)} {
          set nearest $candidate
          set best $distance
        }
      }
      lset chains $chain [lreplace $order $index $index $nearest]
      set order [lindex $chains $other]
      set order [lreplace $order [lsearch -exact $order $nearest] [lsearch -exact $order $nearest]]
      set index [lsearch -exact $order $second]
      lset chains $other [linsert $order $index $inst]
    } else {
      set order [lreplace $order [lsearch -exact $order $second] [lsearch -exact $order $second]]
      lset chains $chain [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    }
  }
}

# Nor may a first stage end its chain, where scan_out would load it.
set ordered {}
foreach order $chains {
  set index [llength $order]
  while {[incr index -1] >= 0 && [regexp $first_stage [[lindex $order $index] getName]]} {}
  if {$index < 0} {
    error "scan_stitch: a chain holds only synchronizer first stages"
  }
  lappend ordered [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}
set chains $ordered

# No synchronizer stage ends a chain. Until run P16 no flop on an SRAM pin's net or
# within 150 um of an SRAM clock pin did either, since such a flop once shared its
# leaf with the macro's clock pin, which arrived late (run P6, hold from scan_in
# -0.553 ns at ss). Each SRAM clock pin now has a leaf of its own beside the pin
# (flow/cts_repair.tcl), and the clock report holds that no chain end shares a
# leaf with a macro. The rule had kept every chain end off the south band, where
# the SRAM read registers stand under the macros: in P16 the ends stood 411 to
# 987 um from their pins, and scan_in[6] missed setup by 0.11 ns at ss over that
# wire.
proc end_eligible {inst} {
  return [expr {![regexp {(^|/)(u_\w*sync|u_core_reset|u_port_reset)/} [$inst getName]]}]
}

# The head is the eligible flop nearest the chain's pin edge (the south edge, the
# north for the reg_clk chain), the earliest along the chain among equals: in
# run P14 the first eligible flop along chain 0 stood 956 um north of its pin,
# and the wire from scan_in[0] cost its setup 0.78 ns at ss.
set ordered {}
set chain 0
set die_box [$block getDieArea]
foreach order $chains {
  set first -1
  set nearest ""
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![end_eligible $inst]} {
      continue
    }
    set y [lindex [centre $inst] 1]
    set gap [expr {$chain == 7 ? [$die_box yMax] - $y : $y - [$die_box yMin]}]
    if {$first < 0 || $gap < $nearest} {
      set first $index
      set nearest $gap
    }
  }
  set last -1
  for {set index [expr {[llength $order] - 1}]} {$index >= 0 && $first >= 0} {incr index -1} {
    if {$index != $first && [end_eligible [lindex $order $index]]} {
      set last $index
      break
    }
  }
  if {$first < 0 || $last < 0} {
    error "scan_stitch: chain $chain has no two flops that may end it"
  }
  set head [lindex $order $first]
  set tail [lindex $order $last]
  foreach index [lsort -integer -decreasing [list $first $last]] {
    set order [lreplace $order $index $index]
  }
  set order [concat [list $head] $order [list $tail]]
  puts [format "scan_stitch: chain %d starts on %s (position %d before, %.1f um from its edge) and ends on %s (position %d before)" \
    $chain [$head getName] $first [expr {$nearest / double([$block getDbUnitsPerMicron])}] [$tail getName] $last]
  lappend ordered $order
  incr chain
}
set chains $ordered

# scan_enable tree
# A single net to every SCE pin stalls the placer's repair for many minutes, so
# the enable runs to one buffer for each chain, and from it to one buffer for
# each run of 32 flops along the chain.
set enable_net [[$block findBTerm scan_enable] getNet]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_8]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set chain 0
foreach order $chains {
  set trunk [odb::dbInst_create $block $trunk_master "scan_enable_buffer_$chain"]
  set trunk_net [odb::dbNet_create $block "scan_enable_$chain"]
  [$trunk findITerm A] connect $enable_net
  [$trunk findITerm X] connect $trunk_net
  set trunk_x 0
  set trunk_y 0
  set leaves 0
  for {set start 0} {$start < [llength $order]} {incr start 32} {
    set leaf [odb::dbInst_create $block $leaf_master "scan_enable_buffer_${chain}_$leaves"]
    set leaf_net [odb::dbNet_create $block "scan_enable_${chain}_$leaves"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm X] connect $leaf_net
    set group [lrange $order $start [expr {$start + 31}]]
    set x 0
    set y 0
    foreach inst $group {
      set enable [$inst findITerm SCE]
      $enable disconnect
      $enable connect $leaf_net
      lassign [centre $inst] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr trunk_x $x
    incr trunk_y $y
    incr leaves
  }
  $trunk setLocation [expr {$trunk_x / $leaves}] [expr {$trunk_y / $leaves}]
  $trunk setPlacementStatus PLACED
  incr chain
}

# stitch: scan_in, Q to SCD along the chain, a buffer from the last Q to scan_out
set tie_net [$block findNet scan_tie_low]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set port_buffers {}
puts $chain_file "# scan chains written by flow/scan_stitch.tcl: chain, position from scan_in, instance"
set chain 0
foreach order $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }

  # A buffer at the port drives the first SCD, so that the port has its own
  # driver and hold repair has a net to work on behind it.
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm X] connect $buffered
  set previous $buffered
  lappend port_buffers $port_buffer

  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # The RTL ties scan_out low. Its driver goes, with any buffers and tie cell
  # behind it that then drive nothing, and a buffer from the last Q takes the net.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      remove_unloaded [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last [lindex $order end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain holds [llength $order] flops, ends on [[lindex $order end] getName]"
  incr chain
}
close $chain_file

# Every SCD pin is on a chain now, so the tie net feeds at most buffers that
# placement repair put on it. Those go first, then the tie cell.
if {$tie_net ne "NULL"} {
  set loads {}
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } else {
      lappend loads [[$iterm getInst] getName]
    }
  }
  foreach name [concat $loads $drivers] {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} {
      remove_unloaded $cell
    }
  }
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net ne "NULL"} {
    error "scan_stitch: [llength [$tie_net getITerms]] pins are still on the scan tie net"
  }
}

# Each chain's ports go on its edge right beside its two ends, since in the
# functional mode their 10 ns budgets leave under 2 ns for the wire at 82 MHz.
set die [$block getDieArea]
set ::pin_pitch [dbu 2]
set ::taken_x {bottom {} top {}}
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$port getName]]} {
    continue
  }
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
      dict lappend ::taken_x bottom $centre_x
    } elseif {[$box yMax] == [$die yMax]} {
      dict lappend ::taken_x top $centre_x
    }
  }
}

proc free_x {edge x} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach used [dict get $::taken_x $edge] {
      if {abs($used - $x) < $::pin_pitch} {
        set x [expr {$used + $::pin_pitch}]
        set moved 1
      }
    }
  }
  dict lappend ::taken_x $edge $x
  return $x
}

set chain 0
foreach order $chains {
  set edge [expr {$chain == 7 ? "top" : "bottom"}]
  set y [expr {$chain == 7 ? [$die yMax] : [$die yMin]}]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $order 0] [lindex $order end]] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set size [list [um [$box dx]] [um [$box dy]]]
    set x [free_x $edge [lindex [centre $inst] 0]]
    place_pin -pin_name $name -layer met2 -location [list [um $x] [um $y]] -pin_size $size -force_to_die_boundary
    if {[string match scan_in* $name]} {
      set core [$block getCoreArea]
      set buffer_y [expr {$chain == 7 ? [$core yMax] - [dbu 5] : [$core yMin] + [dbu 5]}]
      set port_buffer [lindex $port_buffers $chain]
      $port_buffer setLocation $x $buffer_y
      $port_buffer setPlacementStatus PLACED
    }
  }
  incr chain
}

# supplies of the new buffers
global_connect
