# Closure ECO on the routed design: the repairs that extracted wires still ask
# for, with only the new and changed cells placed and only their nets routed again.
# make runs it in rounds, each on the parasitics that flow/extract.tcl took from
# the round before, and a round that finds nothing to repair copies its input.

# The timing and repairs run on one thread: run P16's third round stopped while
# the timer, on 12 threads, seeded the arrivals of the port budgets' reference
# pins (ORD-2018, "Pin is not ITerm or BTerm"), and the same database timed
# cleanly on one. Detailed routing takes every thread again.
set_thread_count 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUND_INPUT) 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LIMONITE_SDC)
source $::env(FLOW_DIR)/layout.tcl
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set block [ord::get_db_block]

proc report_state {stage} {
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d antenna nets" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [ant::antenna_violation_count]]
}

# Each net as its pins and their cells' places, and each cell as its place and
# master, to find what the repairs changed.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} {
      continue
    }
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

proc unroute {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Every net that has wires now; one that has none before detailed routing has
# been routed again.
proc wired_nets {} {
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  return $wired
}

proc unwired_count {wired_before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[dict exists $wired_before [$net getName]] || [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

# before, on the parasitics of each corner that flow/extract.tcl wrote in its own
# sessions
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_ROUND_STEM)_$corner.spef
}
check_antennas
report_state before
set nets_before [net_signatures]
set cells_before [cell_states]
set wired_before [wired_nets]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_slack [sta::worst_slack_cmd max]
set antenna_nets [ant::antenna_violation_count]
if {$slew_misses + $capacitance_misses + $antenna_nets == 0 && $hold_slack >= 0 && $setup_slack >= 0} {
  puts "eco: nothing to repair, cells_added 0, cells_moved 0, cells_resized 0, nets rerouted 0"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUND_OUTPUT)
  exit 0
}

remove_fillers
global_route -start_incremental

# repairs
# Extraction is sign-off's, so the margins only keep the repaired pins off the
# limit through the small changes of legalization and routing.
if {$slew_misses + $capacitance_misses > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {$hold_slack < 0} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence sizeup,swap,buffer -skip_last_gasp -verbose
}

# Hold repair can leave a few endpoints (RSZ-0064). A delay cell in front of each
# one mends it where setup has room for the delay cell's 0.5 ns at ss.
# The path ends are read out first: a later timing query frees them (run P16's
# first round stopped on signal 11 when the slack of an end was read after the
# setup slack of its pin).
set delay_cells 0
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  lappend hold_ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
foreach entry $hold_ends {
  lassign $entry name hold
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: hold endpoint $name is no pin"
  }
  if {[get_property $pin slack_max] < 0.7} {
    puts [format "eco: hold at %s left at %.3f ns, with too little setup slack for a delay cell" $name $hold]
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -location [list [um $x] [um $y]] \
    -buffer_name eco_hold_delay_$delay_cells -net_name eco_hold_delay_${delay_cells}_net
  incr delay_cells
  puts [format "eco: delay cell before %s, hold slack was %.3f ns" $name $hold]
}

# repair_design sizes and buffers a net by its own wire model, which can take a
# net for repaired while its extracted wire, with the coupling of a parallel bus
# neighbour, still exceeds the limit (0.175 pF on u_slot_ring port1_read_data[119]
# in a trial on run P9's database, against 0.08 pF estimated). Each net that still comes
# within the margin of its slew or capacitance limit on the extracted wires gets
# a buf_8: beside its driver when a weaker cell drives it, and in front of its
# farther half of loads when a strong buffer already does. An output port's
# buffer takes the largest size of its kind instead (scan_out[3]'s buf_6 drives
# 620 um to the south edge).
proc near_limit_pins {check margin} {
  set file [file join $::env(REPORTS_DIR) eco_near_limit.rpt]
  # pins in order of slack; the last one listed must be clear of the margin
  report_check_types -max_$check -max_count 5000 -digits 4 > $file
  set stream [open $file]
  set pins {}
  set near 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name limit value slack]} {
      set near [expr {$value > $limit * (1.0 - $margin / 100.0)}]
      if {$near} {
        lappend pins $name
      }
    } elseif {[regexp {^\s*$|^-+$|^max |^Pin\s+Limit} $line]} {
      continue
    } else {
      close $stream
      error "eco: unparsed line in the $check report: $line"
    }
  }
  close $stream
  if {$near} {
    error "eco: more than 5000 pins near their $check limit"
  }
  return [lsort -unique $pins]
}

proc strengthen_nets {} {
  set nets {}
  foreach {check margin} [list slew $::env(ECO_SLEW_MARGIN) capacitance $::env(ECO_CAP_MARGIN)] {
    foreach name [near_limit_pins $check $margin] {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm ne "NULL"} {
        if {[$bterm getNet] ne "NULL"} {
          dict set nets [[$bterm getNet] getName] 1
        }
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco: $name from the $check report is neither a port nor a pin"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    set driver [net_driver $net]
    if {[$net getSigType] ne "SIGNAL" || $driver eq ""} {
      puts "eco: $name is near its limit, and no cell drives it"
      continue
    }
    if {[$net getBTermCount] > 0} {
      # An output port's buffer gets the largest size of its kind.
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(sky130_fd_sc_hd__(clk)?buf_)\d+$} $master -> family]} {
        set largest [[ord::get_db] findMaster ${family}16]
        if {$largest ne "NULL" && [$largest getName] ne $master} {
          $inst swapMaster $largest
          puts "eco: $master [$inst getName] on the port net $name becomes [$largest getName]"
          incr count
          continue
        }
      }
      puts "eco: $name is near its limit, and a port is on it"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?buf_(8|12|16)$} $master]} {
      # the farther half of the loads, with the buffer at their nearest edge
      set ranked {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
      }
      set ranked [lsort -real -index 0 $ranked]
      set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
      lassign [lindex $far 0] distance nearest x y
      set moved [lmap entry $far {lindex $entry 1}]
      set at "in front of [llength $moved] of [llength $loads] loads"
    } else {
      set moved $loads
      set x $driver_x
      set y $driver_y
      set at "beside its driver [[$driver getInst] getName]"
    }
    set pins [lmap iterm $moved {timer_pin $iterm}]
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 -location [list [um $x] [um $y]] \
      -buffer_name eco_strong_$count -net_name eco_strong_${count}_net
    puts "eco: buf_8 eco_strong_$count on $name, $at"
    incr count
  }
  return $count
}
puts "eco: [strengthen_nets] nets near their limit strengthened"
report_state repaired

# The wires of the repeaters and resized cells' nets are new and have no extracted
# parasitics, so the repair above rates them without wire. A second pass on
# placement parasitics rates every net with the wire that it will have, and
# repairs the new nets that are too long for the cell that drives them.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_state "repaired on placement parasitics"

# placement
# Cells that were there before with the same master are locked, so only new and
# resized cells move.
proc legalize_unlocked {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_unlocked $cells_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set changed_nets {}
dict for {name pins} [net_signatures] {
  if {!([dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins)} {
    lappend changed_nets $name
  }
}
# The incremental route has already dropped the wires of the nets that it routed
# again (those of resized cells too); the changed nets lose theirs here. Every
# net left without wires is routed again, and counted.
unroute $changed_nets
set rerouted [unwired_count $wired_before]
set net_count [llength [$block getNets]]

# detailed routing of the changed nets, with the DRT-1231 retry
set log_stem $::env(RUN_LOG_NAME_STEM)
set log_file [file join $::env(LOG_DIR) $log_stem.log]
set_thread_count $::env(NUM_CORES)
incr rerouted [eco_detailed_route $log_file $::env(REPORTS_DIR)/${log_stem}_drc.rpt]

# Rerouted nets can break the antenna rule again, so the repair and routing of
# the diodes' nets follow while any net is over.
check_antennas -report_file $::env(REPORTS_DIR)/${log_stem}_antennas.log
for {set round 1} {[ant::antenna_violation_count] > 0 && $round <= 3} {incr round} {
  set nets_before_diodes [net_signatures]
  repair_antennas -iterations 1
  legalize_unlocked $cells_before
  set diode_nets {}
  dict for {name pins} [net_signatures] {
    if {!([dict exists $nets_before_diodes $name] && [dict get $nets_before_diodes $name] eq $pins)} {
      lappend diode_nets $name
    }
  }
  incr rerouted [unroute $diode_nets]
  incr rerouted [eco_detailed_route $log_file $::env(REPORTS_DIR)/${log_stem}_drc_$round.rpt]
  check_antennas -report_file $::env(REPORTS_DIR)/${log_stem}_antennas.log
}

# what changed
set added 0
set moved 0
set resized 0
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] location orient master
  if {$master ne [lindex $state 2]} {
    incr resized
  }
  if {$location ne [lindex $state 0] || $orient ne [lindex $state 1]} {
    incr moved
  }
}
puts [format "eco: cells_added %d, cells_moved %d, cells_resized %d, nets rerouted %d of %d (%.2f%%)" \
  $added $moved $resized $rerouted $net_count [expr {100.0 * $rerouted / $net_count}]]

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUND_OUTPUT)
