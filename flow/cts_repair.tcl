# After the clock tree: its balance and leaves, then timing repair at both corners

source $::env(FLOW_DIR)/layout.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl

# Trunk taps
# Each tap buffer only held a tap's sinks together for the tree builder, which
# put its own root buffer beside it. The root now takes the tap buffer's input,
# and the tap buffer goes, one stage less on every path. The roots below the
# taps of the spine, and the first buffer of each spur, are fed by arrival below.
set block [ord::get_db_block]
set taps_removed 0
foreach entry $::trunk_taps_all {
  lassign $entry name source_name
  set tap [$block findNet $name]
  set loads {}
  set tap_buffer ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_buffer [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {__clkbuf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set feed [[$tap_buffer findITerm A] getNet]
  set root [lindex $loads 0]
  $root disconnect
  $root connect $feed
  if {$name ni [lmap far $::far_taps {lindex $far 2}]} {
    lappend ::fed_roots [list [[$root getInst] getName] $source_name]
  }
  odb::dbInst_destroy $tap_buffer
  odb::dbNet_destroy $tap
  incr taps_removed
}
puts "Tap buffers replaced by the builder's roots: $taps_removed of [llength $::trunk_taps_all]"
foreach far $::far_taps {
  lappend ::fed_roots [lrange $far 0 1]
}

# Leaves over their load
# The builder sizes leaves by count and diameter, and a leaf of 20 sinks within
# 80 um came to 85 fF, 0.16 ns of slew at tt, over sign-off's 0.15 ns. A leaf
# whose wire and pins pass CTS_LEAF_CAP is therefore cut in two at the median of
# its longer side, and the half farther from the driver gets a copy of the leaf
# driver at its centroid, fed from the same net.
set leaf_cap [expr {$::env(CTS_LEAF_CAP) * 1e-12}]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend sinks [list $iterm {*}[iterm_center $iterm]]
      }
    }
    set sta_net [sta::find_net [$net getName]]
    set load [expr {[sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max] + [sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max]}]
    if {[llength $sinks] < 2 || [llength $sinks] < [llength [$net getITerms]] - 1 || $load <= $leaf_cap} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set middle [expr {[llength $sinks] / 2}]
    set leaf_driver [$driver getInst]
    lassign [$leaf_driver getLocation] driver_x driver_y
    set far ""
    foreach half [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]] {
      set x 0
      set y 0
      foreach sink $half {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set distance [expr {abs($x / [llength $half] - $driver_x) + abs($y / [llength $half] - $driver_y)}]
      if {$far eq "" || $distance > $far_distance} {
        lassign [list $half $x $y $distance] far far_x far_y far_distance
      }
    }
    set x $far_x
    set y $far_y
    set half [add_buffer [$leaf_driver getName]_split_$round [[$leaf_driver getMaster] getName] [[$leaf_driver findITerm A] getNet] \
      [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
    foreach sink $far {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $half
    }
    incr split
  }
  puts [format "Leaves over %.0f fF, split in round %d: %d" [expr {$leaf_cap * 1e15}] $round $split]
  if {!$split} {
    break
  }
}

# Clock nets over their slew
# In run P14, 142 clock pins were over sign-off's 0.75 ns of slew at ss, the worst
# on a branch net of the builder's where one clkbuf_8 drove 13 leaf drivers up to
# 355 um away (0.95 ns), and the builder's CTS_MAX_SLEW does not hold at the slow
# corner. A clock buffer or gate whose net's worst pin slew at the slow corner, on
# placement parasitics, passes CTS_NET_SLEW, or CTS_LEAF_SLEW on a net with
# register clock pins (whose limit is 150 ps at tt), takes the next size of its
# kind, in rounds, up to clkbuf_16 or a gate's _4. A clock buffer's input pin is
# about the same at every size, so the net above it barely changes. Delay buffers
# keep their size, which sets their delay. The step runs on the builder's tree,
# before the subtrees are fed by arrival, and again once every feed hangs on it.
proc net_worst_slew {net} {
  set worst 0.0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set leaf 1
    }
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return [list $worst $leaf]
}

proc strengthen_clock_nets {tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_propagated_clock [all_clocks]
  set sizes {clkbuf {1 2 4 8 16} dlclkp {1 2 4} sdlclkp {1 2 4}}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sized 0
    set left {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^sky130_fd_sc_hd__(clkbuf|s?dlclkp)_([0-9]+)$} [[$inst getMaster] getName] -> kind size] \
        || [regexp {_delay_[0-9]+$} [$inst getName]]} {
        continue
      }
      lassign [net_worst_slew $net] worst leaf
      set limit [expr {$leaf ? $::env(CTS_LEAF_SLEW) : $::env(CTS_NET_SLEW)}]
      if {$worst <= $limit} {
        continue
      }
      set larger ""
      foreach option [dict get $sizes $kind] {
        if {$option > $size} {
          set larger $option
          break
        }
      }
      if {$larger eq ""} {
        lappend left [list [$net getName] $worst]
        continue
      }
      $inst swapMaster [$db findMaster sky130_fd_sc_hd__${kind}_$larger]
      incr sized
    }
    puts [format "Clock drivers sized up (%s), round %d: %d; at the largest size and still over: %d" \
      $tag $round $sized [llength $left]]
    if {!$sized} {
      break
    }
  }
  # A net of the builder's still over its slew at the largest size (a subtree
  # root's aside) is cut in two at the median of its loads' longer side, and the half farther from the
  # driver gets a copy of the driver at its centroid, fed from the same net.
  set trunk {}
  foreach name $::trunk_nets {
    dict set trunk $name 1
  }
  set split 0
  foreach entry [lsort -real -decreasing -index 1 $left] {
    lassign $entry name worst
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[iterm_center $iterm]]
      }
    }
    if {[dict exists $trunk $name] || [dict exists $::root_names [$driver getName]] || ![string match clkbuf_* [$driver getName]] \
      || ![regexp {__clkbuf_} [[$driver getMaster] getName]] || [llength $loads] < 4} {
      puts [format "  over its slew at the largest size: %s %.3f ns" $name $worst]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set middle [expr {[llength $loads] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set far ""
    foreach half [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]] {
      set x 0
      set y 0
      foreach load $half {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $half]}]
      set y [expr {$y / [llength $half]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$far eq "" || $distance > $far_distance} {
        lassign [list $half $x $y $distance] far far_x far_y far_distance
      }
    }
    set copy [add_buffer [regsub -all {[^A-Za-z0-9_]+} [$driver getName] _]_split_$tag [[$driver getMaster] getName] \
      [[$driver findITerm A] getNet] $far_x $far_y]
    foreach load $far {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $copy
    }
    incr split
    puts [format "  over its slew at the largest size: %s %.3f ns, cut in two (%d of %d loads to a copy of its driver)" \
      $name $worst [llength $far] [llength $loads]]
  }
  if {$split} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst 0.0
    foreach entry $left {
      set net [$block findNet [lindex $entry 0]]
      set worst [expr {max($worst, [lindex [net_worst_slew $net] 0])}]
      set copy [$block findNet "[regsub -all {[^A-Za-z0-9_]+} [[[$net getFirstOutput] getInst] getName] _]_split_${tag}_net"]
      if {$copy ne "NULL"} {
        set worst [expr {max($worst, [lindex [net_worst_slew $copy] 0])}]
      }
    }
    puts [format "Clock nets cut in two (%s): %d; worst slew on them now %.3f ns" $tag $split $worst]
  }
}

# Subtrees fed by arrival
# The builder balances neither the trees below the taps nor a gated tree against
# each other, so the root of each subtree (the builder's root buffer below a tap,
# the first buffer of a spur, a clock gate) is fed from the net of its clock's
# tree whose arrival, plus the delay from the root's clock pin to the mean of its
# registers, meets the clock's target at the slow corner. A far net costs wire
# and slew, so each micron counts as a picosecond against it, and a root that
# comes out early even on the latest net near it gets delay buffers
# (CTS_DELAY_BUFFER) in front of it, up to CTS_DELAY_BUFFERS.
# The free subtrees go first, fed from the trunk only, so that a move shifts no
# other subtree. Their target is the latest of their earliest arrivals and the
# mean of the free registers, both taken in the first pass: a subtree that comes
# out late even on the earliest trunk net near it sets the target, and the others
# are delayed to it. The clock
# gates follow, fed from the trunk or from any net inside the free subtrees that
# drives no register: a gate's clock pin adds a few femtofarads there, and those
# nets offer every arrival between the tap and the leaves near each gate.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [[get_pins $pin] vertices] 0] max]
  if {$path eq "NULL"} {
    error "clock tree: no arrival at $pin"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# Nets of a clock's tree below a net, through buffers and inverters, and the
# register clock pins on them. Gated nets and SRAM leaves are not part of it.
proc tree_below {net} {
  set nets {}
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[is_register $inst]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nets $registers]
}

# The builder may copy a gate whose registers lie far apart. A copy keeps the
# enable and takes its clock from the gate that it was copied from.
set listed {}
foreach entry $::fed_roots {
  dict set listed [lindex $entry 0] 1
}
foreach entry $::sram_clock_pins {
  dict set listed [lindex $entry 3] 1
}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [[$inst findITerm CLK] getNet] ne "NULL" || [dict exists $listed [$inst getName]]} {
    continue
  }
  set enable [[$inst findITerm GATE] getNet]
  foreach entry $::fed_roots {
    lassign $entry root_name source_name
    set original [$block findInst $root_name]
    if {$original ne $inst && [is_clock_gate $original] && [[$original findITerm GATE] getNet] eq $enable} {
      lappend ::fed_roots [list [$inst getName] $source_name]
      puts "Clock gate [$inst getName], a copy of $root_name, fed like it"
      break
    }
  }
}

# A delay buffer's name starts with its root's name in plain characters, since the
# escaped brackets of a generate block's name would act as a pattern in the match.
proc delay_stem {root_name} {
  return [regsub -all {[^A-Za-z0-9_]+} $root_name _]
}

# The delay buffers in front of a root, nearest first, and the cell that is fed
# from the tree: the last of them, or the root itself.
proc delay_chain {root} {
  set chain {}
  set cell $root
  while {[[clock_input $cell] getNet] ne "NULL"} {
    set driver [[[clock_input $cell] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "[delay_stem [$root getName]]_delay_*" [[$driver getInst] getName]]} {
      break
    }
    set cell [$driver getInst]
    lappend chain $cell
  }
  return $chain
}

proc feeding_root {root} {
  set chain [delay_chain $root]
  return [expr {[llength $chain] ? [lindex $chain end] : $root}]
}

# candidate nets near a root, with their distance from its feeding clock pin in
# um and, once the tree is timed, their driver's arrival; a timed choice leaves out
# the nets that carry their share of feeds already
# Within a pass, each net's pin places, feed count and driver arrival are read once
# (::net_facts, emptied at the start of each pass) and its feed count follows the
# feeds that the pass adds.
set ::net_facts {}
proc net_facts {net timed} {
  set name [$net getName]
  if {![dict exists $::net_facts $name]} {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points {*}[iterm_center $iterm]
    }
    set driver [$net getFirstOutput]
    set arrival 0
    if {$timed} {
      set arrival [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    dict set ::net_facts $name [list $points [extra_loads $net] $arrival]
  }
  return [dict get $::net_facts $name]
}

proc count_feed {net} {
  set name [$net getName]
  if {[dict exists $::net_facts $name]} {
    set facts [dict get $::net_facts $name]
    lset facts 1 [expr {[lindex $facts 1] + 1}]
    dict set ::net_facts $name $facts
  }
}

proc feed_candidates {root nets {timed 1}} {
  lassign [iterm_center [clock_input [feeding_root $root]]] root_x root_y
  set candidates {}
  foreach net $nets {
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [net_facts $net $timed] points loads arrival
    if {$timed && $loads >= $::env(CTS_FEED_LOADS)} {
      continue
    }
    # the root's own clock pin on its present feed does not count
    set distance ""
    foreach {x y} $points {
      set gap [expr {abs($x - $root_x) + abs($y - $root_y)}]
      if {$gap > 0 && ($distance eq "" || $gap < $distance)} {
        set distance $gap
      }
    }
    if {$distance eq ""} {
      continue
    }
    lappend candidates [list $net [um $distance] $arrival]
  }
  if {!$timed} {
    set ::net_facts {}
  }
  return $candidates
}

# Loads that the steps below hang on a net of the tree: a subtree's root or the
# first of its delay buffers or reach line, a port register's leaf, an SRAM pin's
# copy or gate. Each brings a pin and up to CTS_FEED_REACH of wire, so a net takes
# at most CTS_FEED_LOADS of them: more on one net of the builder's gave it 0.97 ns
# of slew at ss in a trial.
proc extra_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::root_names [$inst getName]] || [is_clock_gate $inst] \
      || [regexp {_(delay|reach)_1$|_port$|_clock$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# The distance in um from (x, y) to a net's nearest pin.
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] px py
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return [um $best]
}

# The delay that a reach line adds over a distance in um, as the scores count it:
# CTS_FEED_STAGE for each buffer at first, then the mean that the lines in front
# of the subtrees' roots gave in the pass before (see balance_roots).
set ::line_stage $::env(CTS_FEED_STAGE)
proc line_delay {distance} {
  if {$distance <= $::env(CTS_FEED_REACH)} {
    return 0
  }
  return [expr {ceil($distance / $::env(CTS_FEED_SPACING)) * $::line_stage}]
}

# A feed far from the cell that it clocks would load its net with a long wire and
# slow every leaf on it (an SRAM pin's gate 1.6 mm from its feed net gave that net
# 1.25 ns of slew in a trial). A feed beyond CTS_FEED_REACH um therefore reaches
# the cell through a line of CTS_FEED_BUFFER: the first beside the feed net's
# nearest pin, the others at most CTS_FEED_SPACING um apart on the way. Returns
# the net that feeds the cell at (x, y).
proc reach_line {net x y stem} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] px py
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < $best} {
      lassign [list $gap $px $py] best from_x from_y
    }
  }
  if {$best eq "" || $best <= [dbu $::env(CTS_FEED_REACH)]} {
    return $net
  }
  set count [expr {int(ceil(double($best) / [dbu $::env(CTS_FEED_SPACING)]))}]
  for {set step 1} {$step <= $count} {incr step} {
    lassign [point_along $from_x $from_y $x $y [expr {$best * ($step - 1) / $count}]] bx by
    set net [add_buffer ${stem}_reach_$step $::env(CTS_FEED_BUFFER) $net $bx $by]
  }
  return $net
}

# The delay buffers in front of a root and, with the second argument set, the
# reach line in front of them go, and the root is off the tree.
proc clear_feed {root with_line} {
  set stem [delay_stem [$root getName]]
  set cells {}
  set cell $root
  while {[[clock_input $cell] getNet] ne "NULL"} {
    set driver [[[clock_input $cell] getNet] getFirstOutput]
    if {$driver eq "NULL" || !([string match "${stem}_delay_*" [[$driver getInst] getName]] \
      || ($with_line && [string match "${stem}_reach_*" [[$driver getInst] getName]]))} {
      break
    }
    set cell [$driver getInst]
    lappend cells $cell
  }
  set input [clock_input $root]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach cell $cells {
    odb::dbNet_destroy [[$cell getFirstOutput] getNet]
    odb::dbInst_destroy $cell
  }
}

# A net that a delay buffer or a reach line drives belongs to one root's feed.
proc own_feed_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {_(delay|reach)_[0-9]+$} [[$driver getInst] getName]]}]
}

# The trunk is the clock's tree above the roots.
set ::root_names {}
foreach entry $::fed_roots {
  dict set ::root_names [lindex $entry 0] 1
}
proc trunk_nets {source} {
  set nets {}
  set queue [list $source]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $::root_names [$inst getName]] && ![regexp {_(delay|reach)_[0-9]+$} [$inst getName]] \
        && [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] && [$inst getFirstOutput] ne "NULL" \
        && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $nets
}

# Nets of the free tree that drive no register and no macro, and are no delay
# buffer's own: the feeds open to a clock gate.
proc free_internal_nets {source} {
  set found {}
  foreach net [lindex [tree_below $source] 0] {
    if {[$net getFirstOutput] eq "NULL" || [own_feed_net $net]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[$inst isBlock] || [is_register $inst]} {
          set loads 0
          break
        }
        incr loads
      }
    }
    if {$loads} {
      lappend found $net
    }
  }
  return $found
}

strengthen_clock_nets builder

# A root that is off the tree goes on the nearest trunk net first.
set ::unfed_roots {}
foreach entry $::fed_roots {
  lassign $entry root_name source_name
  set root [$block findInst $root_name]
  if {[[clock_input $root] getNet] eq "NULL"} {
    set candidates [feed_candidates $root [trunk_nets [$block findNet $source_name]] 0]
    [clock_input $root] connect [lindex [lsort -real -index 1 $candidates] 0 0]
    lappend ::unfed_roots $root_name
  }
}
set_propagated_clock [all_clocks]

# One phase: passes that move every root of the list more than 0.05 ns off its
# clock's target (and in the first pass the roots that were off the tree). From
# the second pass on, a delay buffer counts with the mean delay that those in
# front of the roots gave in the pass before. The gates' phase takes the targets
# that the free subtrees' phase returns.
set ::delay_stage 0.25
proc balance_roots {entries gates {fixed {}}} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ::net_facts {}
    set delays {}
    foreach entry $::fed_roots {
      set root [$block findInst [lindex $entry 0]]
      set chain [delay_chain $root]
      if {[llength $chain]} {
        lappend delays [expr {([clock_arrival "[$root getName]/[[[clock_input $root] getMTerm] getName]"] \
          - [clock_arrival "[[lindex $chain end] getName]/A"]) / [llength $chain]}]
      }
    }
    if {[llength $delays]} {
      set ::delay_stage [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    set stage $::delay_stage
    # each reach line's measured delay for each of its buffers: at the tree stage
    # of run P16 the lines were slower than CTS_FEED_STAGE, and the gates and SRAM
    # pins fed over the longest of them came out up to 0.9 ns late
    set lines {}
    foreach entry $::fed_roots {
      set cell [feeding_root [$block findInst [lindex $entry 0]]]
      set stem [delay_stem [lindex $entry 0]]
      set top $cell
      set stages 0
      while {[[clock_input $top] getNet] ne "NULL"} {
        set driver [[[clock_input $top] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ${stem}_reach_* [[$driver getInst] getName]]} {
          break
        }
        set top [$driver getInst]
        incr stages
      }
      set feed [[clock_input $top] getNet]
      if {$stages && $feed ne "NULL" && [$feed getFirstOutput] ne "NULL"} {
        set source [$feed getFirstOutput]
        lappend lines [expr {([clock_arrival "[$cell getName]/[[[clock_input $cell] getMTerm] getName]"] \
          - [clock_arrival "[[$source getInst] getName]/[[$source getMTerm] getName]"]) / $stages}]
      }
    }
    if {[llength $lines]} {
      set ::line_stage [expr {[tcl::mathop::+ {*}$lines] / [llength $lines]}]
    }
    puts [format "Balance pass %d: %.3f ns for each delay buffer, %.3f ns for each buffer of a reach line" \
      $pass $stage $::line_stage]

    # each root's registers, the delay from its bare clock pin to their mean, and
    # its candidate feeds
    set roots {}
    set nets {}
    foreach entry $entries {
      lassign $entry root_name source_name
      set source [$block findNet $source_name]
      if {![dict exists $nets $source_name]} {
        set own [trunk_nets $source]
        if {$gates} {
          set own [lsort -unique [concat $own [free_internal_nets $source]]]
        }
        dict set nets $source_name $own
        dict set ::free_means $source_name [mean_arrival [lindex [tree_below $source] 1]]
      }
      set root [$block findInst $root_name]
      set registers [lindex [tree_below [[$root getFirstOutput] getNet]] 1]
      if {![llength $registers]} {
        continue
      }
      set input_arrival [clock_arrival "[$root getName]/[[[clock_input $root] getMTerm] getName]"]
      set mean [mean_arrival $registers]
      set through [expr {$mean - $input_arrival}]
      # each root's own delay for each of its delay buffers, read before any move
      # of the pass, since a reading after a move would time the tree again
      set chain [delay_chain $root]
      set own_stage ""
      if {[llength $chain]} {
        set own_stage [expr {($input_arrival - [clock_arrival "[[lindex $chain end] getName]/A"]) / [llength $chain]}]
      }
      dict set roots $root_name [list $source_name $registers $mean $through \
        [feed_candidates $root [dict get $nets $source_name]] $own_stage]
    }

    # targets: for the free subtrees, the latest of the free mean and of the
    # earliest arrivals of the subtrees of 32 registers or more
    if {[llength $fixed]} {
      set targets $fixed
    } elseif {$pass == 1} {
      set targets $::free_means
      dict for {root_name data} $roots {
        lassign $data source_name registers mean through candidates own_stage
        if {[llength $registers] < 32} {
          continue
        }
        set earliest [tcl::mathfunc::min {*}[lmap candidate $candidates {expr {[lindex $candidate 2] \
          + [line_delay [lindex $candidate 1]] + [lindex $candidate 1] * 1e-3}}]]
        if {$earliest + $through > [dict get $targets $source_name]} {
          dict set targets $source_name [expr {$earliest + $through}]
        }
      }
    }

    set moved 0
    dict for {root_name data} $roots {
      lassign $data source_name registers mean through candidates own_stage
      set target [dict get $targets $source_name]
      set offset [expr {$mean - $target}]
      if {abs($offset) < 0.05 && !($pass == 1 && $root_name in $::unfed_roots)} {
        continue
      }
      # A root behind delay buffers first keeps its feed and mends their count
      # by its own chain's delay per buffer; it takes another feed only when
      # the count would leave the range.
      set root [$block findInst $root_name]
      set input [clock_input $root]
      set chain [delay_chain $root]
      set best ""
      if {[llength $chain]} {
        set feed [[[lindex $chain end] findITerm A] getNet]
        set count [expr {[llength $chain] - round($offset / max($own_stage, 0.02))}]
        if {$count >= 1 && $count <= $::env(CTS_DELAY_BUFFERS)} {
          set best [list $feed 0 $count]
        }
      }
      if {$best eq ""} {
        foreach candidate $candidates {
          lassign $candidate net distance arrival
          for {set delay 0} {$delay <= $::env(CTS_DELAY_BUFFERS)} {incr delay} {
            set score [expr {abs($arrival + [line_delay $distance] + $through + $delay * $stage - $target) + $distance * 1e-3}]
            if {$best eq "" || $score < $best_score} {
              set best [list $net $distance $delay]
              set best_score $score
            }
          }
        }
      }
      lassign $best net distance delay
      set shown [$net getName]
      if {[llength $chain] && $net eq $feed} {
        clear_feed $root 0
      } else {
        clear_feed $root 1
        count_feed $net
        set net [reach_line $net {*}[iterm_center $input] [delay_stem $root_name]]
      }
      for {set step 1} {$step <= $delay} {incr step} {
        set net [add_buffer [delay_stem $root_name]_delay_$step $::env(CTS_DELAY_BUFFER) $net {*}[iterm_center $input]]
      }
      $input connect $net
      incr moved
      puts [format "Subtree %s, pass %d: %d registers at %+.3f ns from the target, fed from %s %.0f um away through %d delay buffers" \
        $root_name $pass [llength $registers] $offset $shown $distance $delay]
    }
    if {!$moved} {
      break
    }
  }
  return $targets
}

set free_entries {}
set gate_entries {}
foreach entry $::fed_roots {
  if {[is_clock_gate [$block findInst [lindex $entry 0]]]} {
    lappend gate_entries $entry
  } else {
    lappend free_entries $entry
  }
}
# The gates' feeds and their wires load the nets inside the free subtrees, so
# both phases run a second time with the same targets.
set ::free_means {}
set targets [balance_roots $free_entries 0]
dict for {name target} $targets {
  puts [format "Clock target %s: %.3f ns at the slow corner" $name $target]
}
balance_roots $gate_entries 1 $targets
balance_roots $free_entries 0 $targets
balance_roots $gate_entries 1 $targets

estimate_parasitics -placement
sta::worst_slack_cmd max
set offsets {}
foreach entry $::fed_roots {
  lassign $entry root_name source_name
  set registers [lindex [tree_below [[[$block findInst $root_name] getFirstOutput] getNet]] 1]
  if {[llength $registers]} {
    set offset [expr {[mean_arrival $registers] - [dict get $targets $source_name]}]
    lappend offsets $offset
    puts [format "Subtree %s: %d registers at %+.3f ns from the target" $root_name [llength $registers] $offset]
  }
}
puts [format "Subtrees: %d, from %+.3f to %+.3f ns off the target" [llength $offsets] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Registers at the ports
# Port budgets count from the mean arrival of the clock's registers, so a
# register on a port path that its subtree clocks early or late loses setup or
# hold at that port (a scan chain's first register 0.15 ns early cost its
# scan_in path 0.2 ns at global routing). Each register within four buffers of
# a port that is more than 0.1 ns off the mean gets a leaf of its own: a
# clkbuf_4 beside it, fed from the net of its own clock's tree (never across a
# gate) whose arrival brings it to the mean. Two more passes mend the feeds with
# the new leaves' own delays.
# A control port that reaches more registers than a bus does (scan_enable, the
# resets) is left out, since its registers are most of the design.
# A register behind a gate can be fed only from the gate's own tree, whose nets
# may all be early: its leaf then gets delay buffers (CTS_DELAY_BUFFER) in front,
# as a subtree's root does. In run P14 the first register of scan chain 0 sat
# behind a copy of the correlation gate, 0.33 ns before the mean at ss on the
# routed database, and scan_in[0] missed setup by 0.43 ns.
# A register of a free tree that stands more than CTS_LEAF_REACH um from its leaf
# driver gets a leaf of its own in the same way, however near the mean it is: in
# run P14 the builder left u_demapper/t_valid alone on a leaf 1 mm from its
# driver, with 253 ps of clock slew at tt (sign-off allows 150). Behind a gate
# such a register stays on its leaf, whose driver is sized for its slew below:
# in a trial on P12's placement 20 registers of a scheduler gate's copy stood
# 1 mm from their gate's tree, and leaves of their own, fed from that tree over
# reach lines, came out up to 0.6 ns after the mean.
proc port_path_registers {} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set from_port {}
    set nets [list $net]
    for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set from_port [$inst getName] $inst
          } elseif {[regexp {__(buf|inv|clkbuf|clkdlybuf4s|dlygate4sd|dlymetal6s)[0-9]*_} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
              if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    if {[dict size $from_port] <= 64} {
      set found [dict merge $found $from_port]
    }
  }
  return [dict values $found]
}

proc stray_registers {} {
  set found {}
  set reach [dbu $::env(CTS_LEAF_REACH)]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [iterm_center $clock_pin] x y
    lassign [iterm_center [[$clock_pin getNet] getFirstOutput]] driver_x driver_y
    set roots [clock_roots [$clock_pin getNet]]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach && [llength $roots] && [lindex $roots 0] eq [lindex $roots 1]} {
      lappend found $inst
    }
  }
  return $found
}

# the net that heads a register's tree below any gate, and its clock's port net
proc clock_roots {net} {
  set domain ""
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [expr {$domain eq "" ? $net : $domain}] $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst] && $domain eq ""} {
      set domain $net
    } elseif {![regexp {__(clk)?(buf|inv)_|dlclkp} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

proc internal_nets {nets} {
  set found {}
  foreach net $nets {
    set internal 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getInst] isBlock] || [is_register [$iterm getInst]])} {
        set internal 0
        break
      }
    }
    if {$internal && [$net getFirstOutput] ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

set port_leaves {}
set clock_means {}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$pass == 1} {
    set strays [stray_registers]
    puts "Registers more than $::env(CTS_LEAF_REACH) um from their leaf driver: [llength $strays]"
    set registers [lsort -unique [concat [port_path_registers] $strays]]
  } else {
    set registers [lmap name [dict keys $port_leaves] {$block findInst $name}]
  }
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set roots [clock_roots [$clock_pin getNet]]
    if {![llength $roots]} {
      continue
    }
    lassign $roots domain port_net
    if {![dict exists $clock_means [$port_net getName]]} {
      dict set clock_means [$port_net getName] [mean_arrival [lindex [tree_below $port_net] 1]]
    }
    set register_pin "[$register getName]/CLK"
    set offset [expr {[clock_arrival $register_pin] - [dict get $clock_means [$port_net getName]]}]
    if {abs($offset) < 0.1 && ($pass > 1 || $register ni $strays)} {
      continue
    }
    set leaf_driver [[$clock_pin getNet] getFirstOutput]
    if {$leaf_driver eq "NULL"} {
      continue
    }
    set through [expr {[clock_arrival $register_pin] - [clock_arrival "[[$leaf_driver getInst] getName]/A"]}]
    set target [expr {[dict get $clock_means [$port_net getName]] - $through}]
    lassign [iterm_center $clock_pin] register_x register_y
    set best ""
    foreach net [internal_nets [lindex [tree_below $domain] 0]] {
      if {[own_feed_net $net] || [extra_loads $net] >= $::env(CTS_FEED_LOADS)} {
        continue
      }
      set distance ""
      foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        set gap [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$distance eq "" || $gap < $distance} {
          set distance $gap
        }
      }
      set driver [$net getFirstOutput]
      set score [expr {abs([clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] + [line_delay [um $distance]] - $target) \
        + [um $distance] * 1e-3}]
      if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    set shown [$best getName]
    # delay buffers where even the best net leaves the register early
    set driver [$best getFirstOutput]
    set early [expr {$target - [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
      - [line_delay [net_distance $best {*}[$register getLocation]]]}]
    set delay [expr {min($::env(CTS_DELAY_BUFFERS), max(0, round($early / max($::delay_stage, 0.02))))}]
    if {$pass == 1} {
      set name [string map {/ _ . _ \\ {} [ _ ] _ $ _} [$register getName]]_port
      set feed [reach_line $best {*}[$register getLocation] $name]
      for {set step 1} {$step <= $delay} {incr step} {
        set feed [add_buffer ${name}_delay_$step $::env(CTS_DELAY_BUFFER) $feed {*}[$register getLocation]]
      }
      set leaf [add_buffer $name sky130_fd_sc_hd__clkbuf_4 $feed {*}[$register getLocation]]
      $clock_pin disconnect
      $clock_pin connect $leaf
      dict set port_leaves [$register getName] $name
    } else {
      set leaf [$block findInst [dict get $port_leaves [$register getName]]]
      clear_feed $leaf 1
      set feed [reach_line $best {*}[$register getLocation] [$leaf getName]]
      for {set step 1} {$step <= $delay} {incr step} {
        set feed [add_buffer [$leaf getName]_delay_$step $::env(CTS_DELAY_BUFFER) $feed {*}[$register getLocation]]
      }
      [$leaf findITerm A] connect $feed
    }
    puts [format "Port register %s, pass %d: %+.3f ns from the mean, leaf fed from %s through %d delay buffers" \
      [$register getName] $pass $offset $shown $delay]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set offsets {}
dict for {name leaf} $port_leaves {
  set roots [clock_roots [[[$block findInst $name] findITerm CLK] getNet]]
  lappend offsets [expr {[clock_arrival "$name/CLK"] - [dict get $clock_means [[lindex $roots 1] getName]]}]
}
puts [format "Port registers on leaves of their own: %d, from %+.3f to %+.3f ns off the mean" [dict size $port_leaves] \
  [tcl::mathfunc::min 0 {*}$offsets] [tcl::mathfunc::max 0 {*}$offsets]]

# SRAM clock pins on leaves of their own
# Joined to a register's leaf net, an SRAM clock pin lengthened that leaf by the
# way to the macro's pin, and the registers on it were clocked up to 0.8 ns after
# the mean (run P6). Each pin therefore gets a copy of its register's leaf driver
# placed beside the pin, so the macro is clocked with its register and the
# register's leaf stays as the tree built it. The copy is fed from the net of the
# register's own tree (below any gate) whose arrival is nearest that of the leaf
# driver's own feed, each micron away counting as a picosecond, and over a reach
# line where that net is far: the register nearest a port-1 pin can stand 1.6 mm
# away. Behind a clock gate the leaf net itself feeds the copy, a clock buffer. A
# pin behind a gate of its own has that gate moved beside it, fed the same way.
# Where the register is more than CTS_SRAM_SPREAD ns off the mean of its clock's
# registers, the pin is aimed at that bound instead: in run P14 five pins came
# out more than 0.5 ns from the mean at ss with their registers.
source $::env(FLOW_DIR)/macro_pins.tcl

estimate_parasitics -placement
sta::worst_slack_cmd max
set sram_feeds {}
foreach entry $::sram_clock_pins {
  lassign $entry macro_name pin register_name gate_name
  set macro [$block findInst $macro_name]
  set sram_pin [$macro findITerm $pin]
  set leaf [[[$block findInst $register_name] findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set master [$driver getMaster]
  set feed [$driver findITerm A]
  if {$feed eq "NULL" || ![regexp {__clk(buf|inv)_} [$master getName]]} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set feed_net $leaf
  } else {
    set feed_net [$feed getNet]
  }
  lassign [beside_macro_pin $macro $sram_pin [dbu 3]] pin_x pin_y
  set best $feed_net
  set distance [net_distance $feed_net $pin_x $pin_y]
  set best_score [expr {[line_delay $distance] + $distance * 1e-3 + ([extra_loads $feed_net] >= $::env(CTS_FEED_LOADS) ? 1e3 : 0)}]
  if {$feed_net ne $leaf} {
    set output [$feed_net getFirstOutput]
    set target [clock_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]"]
    lassign [clock_roots $feed_net] domain port_net
    if {$port_net eq ""} {
      error "clock tree: the feed of $macro_name/$pin reaches no clock port"
    }
    # kept within CTS_SRAM_SPREAD of the mean of the clock's registers, where
    # the register itself is farther off
    if {![dict exists $clock_means [$port_net getName]]} {
      dict set clock_means [$port_net getName] [mean_arrival [lindex [tree_below $port_net] 1]]
    }
    set register_offset [expr {[clock_arrival "$register_name/CLK"] - [dict get $clock_means [$port_net getName]]}]
    set spread $::env(CTS_SRAM_SPREAD)
    if {$register_offset > $spread} {
      set target [expr {$target - ($register_offset - $spread)}]
    } elseif {$register_offset < -$spread} {
      set target [expr {$target - ($register_offset + $spread)}]
    }
    foreach net [internal_nets [lindex [tree_below $domain] 0]] {
      if {[own_feed_net $net] || [extra_loads $net] >= $::env(CTS_FEED_LOADS)} {
        continue
      }
      set output [$net getFirstOutput]
      set distance [net_distance $net $pin_x $pin_y]
      set score [expr {abs([clock_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]"] + [line_delay $distance] - $target) \
        + $distance * 1e-3}]
      if {$score < $best_score} {
        set best $net
        set best_score $score
      }
    }
  }
  set name "[string map {/ _ . _} $macro_name]_${pin}_clock"
  if {$feed_net ne $leaf} {
    dict set sram_feeds "$macro_name/$pin" [list [expr {$gate_name ne "" ? $gate_name : $name}] $name \
      [$domain getName] $register_name [$port_net getName]]
  }
  set distance [net_distance $best $pin_x $pin_y]
  set feed_net [reach_line $best $pin_x $pin_y $name]
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $feed_net
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "SRAM clock pin %s/%s behind %s, fed from %s %.0f um away, beside %s" \
      $macro_name $pin $gate_name [$best getName] $distance $register_name]
    continue
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  set output [$buffer findITerm X]
  if {$output eq "NULL"} {
    set output [$buffer findITerm Y]
  }
  $output connect $net
  $sram_pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock pin %s/%s on %s (%s) from %s %.0f um away, beside %s" \
    $macro_name $pin $name [$master getName] [$best getName] $distance $register_name]
}

# Each pin is then timed, and a pin more than 0.1 ns off its aim (its register's
# arrival, held within CTS_SRAM_SPREAD of the mean) is fed again, in two passes.
# The line in front of it counts with its own measured delay for each of its
# buffers instead of CTS_FEED_STAGE, and an early pin may get delay buffers. At
# the tree stage of run P16, before this step, four pins fed over lines of 640 to
# 1,000 um came out 0.57 to 0.90 ns after the mean at ss: the lines were slower
# than their estimate.
proc sram_feed_cells {cell stem} {
  set cells {}
  set net [[clock_input $cell] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" \
    && ([string match ${stem}_reach_* [[[$net getFirstOutput] getInst] getName]] \
    || [string match ${stem}_delay_* [[[$net getFirstOutput] getInst] getName]])} {
    set driver [[$net getFirstOutput] getInst]
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $cells $net]
}

for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  set moved 0
  dict for {pin_name data} $sram_feeds {
    lassign $data cell_name stem domain_name register_name port_name
    if {![dict exists $means $port_name]} {
      dict set means $port_name [mean_arrival [lindex [tree_below [$block findNet $port_name]] 1]]
    }
    set mean [dict get $means $port_name]
    set spread $::env(CTS_SRAM_SPREAD)
    set aim [expr {min(max([clock_arrival "$register_name/CLK"], $mean - $spread), $mean + $spread)}]
    set actual [clock_arrival $pin_name]
    set error [expr {$actual - $aim}]
    if {abs($error) < 0.1} {
      continue
    }
    set cell [$block findInst $cell_name]
    set input [clock_input $cell]
    set input_pin "[$cell getName]/[[$input getMTerm] getName]"
    lassign [sram_feed_cells $cell $stem] cells feed
    set stages 0
    set delays 0
    foreach line_cell $cells {
      if {[string match *_reach_* [$line_cell getName]]} {
        incr stages
      } else {
        incr delays
      }
    }
    set feed_driver [$feed getFirstOutput]
    set line [expr {[clock_arrival $input_pin] - [clock_arrival "[[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]"]}]
    set per_stage [expr {$stages ? max(($line - $delays * $::delay_stage) / $stages, 0.05) : $::line_stage}]
    set through [expr {$actual - [clock_arrival $input_pin]}]
    lassign [iterm_center $input] x y
    set best ""
    foreach net [internal_nets [lindex [tree_below [$block findNet $domain_name]] 0]] {
      if {[own_feed_net $net] || ($net ne $feed && [extra_loads $net] >= $::env(CTS_FEED_LOADS))} {
        continue
      }
      set output [$net getFirstOutput]
      set distance [net_distance $net $x $y]
      set reach_delay [expr {$distance <= $::env(CTS_FEED_REACH) ? 0 : ceil($distance / $::env(CTS_FEED_SPACING)) * $per_stage}]
      set arrival [clock_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]"]
      for {set delay 0} {$delay <= $::env(CTS_DELAY_BUFFERS)} {incr delay} {
        set score [expr {abs($arrival + $reach_delay + $delay * $::delay_stage + $through - $aim) + $distance * 1e-3}]
        if {$best eq "" || $score < $best_score} {
          set best [list $net $delay $distance]
          set best_score $score
        }
      }
    }
    lassign $best net delay distance
    $input disconnect
    foreach line_cell $cells {
      odb::dbNet_destroy [[$line_cell getFirstOutput] getNet]
      odb::dbInst_destroy $line_cell
    }
    set shown [$net getName]
    set net [reach_line $net $x $y $stem]
    for {set step 1} {$step <= $delay} {incr step} {
      set net [add_buffer ${stem}_delay_$step $::env(CTS_DELAY_BUFFER) $net $x $y]
    }
    $input connect $net
    incr moved
    puts [format "SRAM clock pin %s, pass %d: %+.3f ns off its aim, fed again from %s %.0f um away through %d delay buffers (line %.3f ns a buffer)" \
      $pin_name $pass $error $shown $distance $delay $per_stage]
  }
  if {!$moved} {
    break
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set means {}
dict for {pin_name data} $sram_feeds {
  lassign $data cell_name stem domain_name register_name port_name
  if {![dict exists $means $port_name]} {
    dict set means $port_name [mean_arrival [lindex [tree_below [$block findNet $port_name]] 1]]
  }
  puts [format "SRAM clock pin %s: %+.3f ns from the mean of %s" $pin_name \
    [expr {[clock_arrival $pin_name] - [dict get $means $port_name]}] $port_name]
}

# Registers on trunk nets
# The tree builder can hang a register on a branch net among the leaf buffers,
# where it sees the branch's long wire (u_register_file data_in[10] had 0.26 ns
# of clock slew at tt in run P8). Each such register gets a leaf of its own, a
# copy of a leaf buffer on that branch placed beside it.
set moved_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_master ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__clkbuf_} [$master getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
      set leaf_master $master
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$leaf_master eq "" || ![llength $sinks]} {
    continue
  }
  foreach sink $sinks {
    set register [$sink getInst]
    set name "[string map {/ _ . _ \\ {} [ _ ] _ $ _} [$register getName]]_clock"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $sink disconnect
    $sink connect $leaf
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    incr moved_sinks
    puts "Register [$register getName] off branch net [$net getName], on a leaf of its own"
  }
}
puts "Registers moved off branch nets: $moved_sinks"

# Clock buffers left driving nothing (a leaf whose registers all went to leaves of
# their own) draw power for no sink: they go, in rounds up the tree.
set removed 0
for {set round 0} {$round < 10} {incr round} {
  set empty {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$driver ne "NULL" && !$loads && [regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
      lappend empty $net
    }
  }
  if {![llength $empty]} {
    break
  }
  foreach net $empty {
    set buffer [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $buffer
    incr removed
  }
}
puts "Clock buffers that drove nothing, removed: $removed"

strengthen_clock_nets feeds

global_connect
estimate_parasitics -placement

# The tree's roots stand amid their sinks, up to 1.5 mm from the clock pins, so
# the bare port net had 1.09 ns of slew. A buffer beside each clock pin drives it.
set core [$block getCoreArea]
foreach clock {clk reg_clk} {
  if {[$block findInst ${clock}_pin_buffer] ne "NULL"} {
    continue
  }
  set pin [[$block findBTerm $clock] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + [dbu 5]), [$core xMax] - [dbu 5])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + [dbu 5]), [$core yMax] - [dbu 5])}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $clock -location [list [um $x] [um $y]] \
    -buffer_name ${clock}_pin_buffer
}

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(LIMONITE_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# The tree moves clock gates toward their sinks, away from the enable registers,
# so slew and capacitance are repaired before timing.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end -max_count 10
