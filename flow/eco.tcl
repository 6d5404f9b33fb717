# ECO on the routed design, with extracted parasitics: scan_in buffers, slew,
# capacitance and hold repair, antennas, then routing of the changed nets only

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LIMONITE_SDC)
source $::env(FLOW_DIR)/layout.tcl
set block [ord::get_db_block]

proc report_state {stage} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    $slew $capacitance]
}

# Each net as its pins and their cells' places, to find what the ECO changed.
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

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  return $places
}

proc neighbour_nets {changed reach} {
  set block [ord::get_db_block]
  set bin [dbu 20]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend bins "$x,[expr {[$box yMin] / $bin}]" $inst
    }
  }
  set nets {}
  foreach name $changed {
    set box [[$block findInst $name] getBBox]
    set x_min [expr {[$box xMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    for {set x [expr {$x_min / $bin - 1}]} {$x <= $x_max / $bin} {incr x} {
      for {set y [expr {$y_min / $bin - 1}]} {$y <= $y_max / $bin} {incr y} {
        if {![dict exists $bins "$x,$y"]} {
          continue
        }
        foreach other [dict get $bins "$x,$y"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max || [$other_box yMax] < $y_min || [$other_box yMin] > $y_max} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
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

# before
# parasitics from flow/extract.tcl, run just before
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
report_state before
remove_fillers
set before [net_signatures]
set places_before [cell_places]
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

# The stitch leaves each scan_in port on its first flop's SCD pin. With no
# buffer at the port, hold repair cannot add delay there, and the SRAM read
# registers that start some chains are clocked up to 0.8 ns after the mean.
set die [$block getDieArea]
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[[0-7]\]$} [$port getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] == [$die yMin] ? [$box yMax] + [dbu 10] : [$box yMin] - [dbu 10]}]
  regexp {\[([0-7])\]} [$port getName] -> chain
  insert_buffer -net [$port getName] -buffer_cell sky130_fd_sc_hd__buf_2 -location [list [um $x] [um $y]] \
    -buffer_name scan_in_buffer_$chain
}

# The flow repaired slew and capacitance on estimated wires, and the diodes of
# antenna repair came after it. Against extracted wires both miss, so the
# repair runs again here with a margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold repair leaves the chains whose first flop is an SRAM read register, whose
# leaf is up to 0.8 ns later than the mean arrival that the port budget counts
# from. Where setup has 0.7 ns to spare, a delay cell goes after the port.
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-7])\]$} [$port getName] -> chain]} {
    continue
  }
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    lassign [$iterm getAvgXY] found x y
    for {set cells 0} {$cells < 3} {incr cells} {
      set slack [get_property $pin slack_min]
      set setup_slack [get_property $pin slack_max]
      if {$slack >= 0 || $setup_slack < 0.7} {
        break
      }
      insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 \
        -location [list [um $x] [um $y]] -buffer_name scan_in_delay_${chain}_$cells
      puts [format "eco: delay cell on scan_in\[%d\] before [$iterm getName], hold slack %.3f ns, setup slack %.3f ns" $chain $slack $setup_slack]
    }
  }
}
report_state repaired
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# On routed wires the repair takes one pass, and without a margin.
repair_antennas -iterations 1

# Every net whose pins changed or moved loses its wires, and detailed routing
# routes just those from their new guides. A new or moved cell can also take the
# access points of a neighbour's pins, which stops the router (DRT-1231) on a
# net that was not touched, so the nets of every cell within a few microns of a
# changed one are routed again too.
set after [net_signatures]
set changed_nets {}
dict for {name pins} $after {
  if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
    lappend changed_nets $name
  }
}
set changed_cells {}
dict for {name place} [cell_places] {
  if {!([dict exists $places_before $name] && [dict get $places_before $name] eq $place)} {
    lappend changed_cells $name
  }
}
foreach name $changed_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend changed_cells [[$iterm getInst] getName]
  }
}
set changed_cells [lsort -unique $changed_cells]
set unrouted [unroute $changed_nets]
incr unrouted [unroute [neighbour_nets $changed_cells [dbu $::env(ECO_NEIGHBOUR_DISTANCE)]]]
puts "eco: [llength $changed_nets] nets changed, [llength $changed_cells] cells on them, $unrouted nets to route again"

# The router names a pin that it cannot reach only in its message, so after a
# DRT-1231 the log gives the cell, whose neighbours lose their wires in turn.
set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}]
set log_file [file join $::env(LOG_DIR) $log_stem.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
    break
  }
  set blocked {}
  set stream [open $log_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $line -> cell]} {
      lappend blocked $cell
    }
  }
  close $stream
  if {$attempt > 4 || ![llength $blocked]} {
    error "eco: detailed routing failed: $message"
  }
  set count [unroute [neighbour_nets [lsort -unique $blocked] [dbu [expr {5 * $attempt}]]]]
  puts "eco: [llength $blocked] cells without pin access, $count more nets to route again"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
