# Closure ECO on the routed design: the repairs that extracted wires still ask
# for, with only the new and changed cells placed and only their nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LIMONITE_SDC)
source $::env(FLOW_DIR)/layout.tcl
source $::env(FLOW_DIR)/route_layers.tcl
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

# before, on the parasitics that flow/extract.tcl wrote in its own session
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
check_antennas
report_state before
set nets_before [net_signatures]
set cells_before [cell_states]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_slack [sta::worst_slack_cmd max]
set antenna_nets [ant::antenna_violation_count]
if {$slew_misses + $capacitance_misses + $antenna_nets == 0 && $hold_slack >= 0 && $setup_slack >= 0} {
  puts "eco: nothing to repair, cells_added 0, cells_moved 0, cells_resized 0, nets rerouted 0"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit 0
}

remove_fillers
global_route -start_incremental

# repairs
# Margins cover the gap between this extraction and sign-off's.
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
set delay_cells 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  if {[get_property $pin slack_max] < 0.7} {
    puts [format "eco: hold at %s left at %.3f ns, with too little setup slack for a delay cell" $name [sta::time_sta_ui [$path_end slack]]]
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -location [list [um $x] [um $y]] \
    -buffer_name eco_hold_delay_$delay_cells -net_name eco_hold_delay_${delay_cells}_net
  incr delay_cells
  puts [format "eco: delay cell before %s, hold slack was %.3f ns" $name [sta::time_sta_ui [$path_end slack]]]
}
report_state repaired

# placement
# Cells that were there before with the same master are locked, so only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
set changed_nets {}
dict for {name pins} [net_signatures] {
  if {!([dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins)} {
    lappend changed_nets $name
  }
}
# The incremental route has already dropped the wires of the nets that it
# routed again, so every changed net counts as rerouted.
unroute $changed_nets
set rerouted [llength $changed_nets]
set net_count [llength [$block getNets]]

# detailed routing of the changed nets
# A new cell can take the access points of a pin on a net that was not touched,
# and the router then stops with DRT-1231 naming that pin. Its net loses its
# wires as well, and routing starts again.
set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}]
set log_file [file join $::env(LOG_DIR) $log_stem.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
    break
  }
  set blocked {}
  set stream [open $log_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [[$iterm getNet] getName]
      }
    }
  }
  close $stream
  set blocked [lsort -unique $blocked]
  if {$attempt > 4 || ![llength $blocked]} {
    error "eco: detailed routing failed: $message"
  }
  set count [unroute $blocked]
  incr rerouted $count
  puts "eco: DRT-1231 on [llength $blocked] nets, $count of them unrouted and routed again"
}

# Rerouted nets can break the antenna rule again, so the repair and routing of
# the diodes' nets follow while any net is over.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
for {set round 1} {[ant::antenna_violation_count] > 0 && $round <= 3} {incr round} {
  set nets_before_diodes [net_signatures]
  repair_antennas -iterations 1
  detailed_placement
  set diode_nets {}
  dict for {name pins} [net_signatures] {
    if {!([dict exists $nets_before_diodes $name] && [dict get $nets_before_diodes $name] eq $pins)} {
      lappend diode_nets $name
    }
  }
  incr rerouted [unroute $diode_nets]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

puts [format "eco: cells_added %d, cells_moved %d, cells_resized %d, nets rerouted %d of %d (%.2f%%)" \
  $added $moved $resized $rerouted $net_count [expr {100.0 * $rerouted / $net_count}]]

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
