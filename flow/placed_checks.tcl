# Checks on the globally placed design: constraints, macros and supplies

source $::env(FLOW_DIR)/layout.tcl

set block [ord::get_db_block]
set failures {}

# unmatched constraints
# A pattern that finds nothing is only a warning in OpenSTA, so the flow's SDC is
# read again here with those warnings collected.
set ::unmatched_constraints {}
rename ::sta::sta_warn ::sta::sta_warn_as_shipped
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message] || [string match "*no valid objects*" $message]} {
    lappend ::unmatched_constraints "STA-$id $message"
  }
  ::sta::sta_warn_as_shipped $id $message
}
if {[catch {read_sdc $::env(LIMONITE_SDC)} message]} {
  lappend failures "constraints do not read: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_as_shipped ::sta::sta_warn
foreach message $::unmatched_constraints {
  lappend failures "constraint matches nothing: $message"
}

# unconstrained endpoints
set report [file join $::env(REPORTS_DIR) 3_3_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set endpoints 0
regexp {There are (\d+) unconstrained endpoints} [read $stream] -> endpoints
close $stream
if {$endpoints} {
  lappend failures "$endpoints unconstrained endpoints, listed in $report"
}

# macros: placed, fixed, on the grid, inside the core and apart by their halos
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set halo [dbu $::env(MACRO_HALO_UM)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo \
        && [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      lappend failures "macros $name and [$other getName] are closer than their halo"
    }
  }
}

# supplies: each macro's pins on the grid's nets, and both nets whole
foreach inst $macros {
  foreach {pin type} {vccd1 POWER vssd1 GROUND} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/$pin is not on a $type net"
    }
  }
}
# Cells are not on their rows yet, so only the grid and the fixed macros are traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [file join $::env(REPORTS_DIR) 3_3_grid_$net.rpt]} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  foreach failure $failures {
    puts "PLACED CHECK FAILED: $failure"
  }
  error "[llength $failures] placed checks failed"
}
puts "Placed checks passed: constraints, macros and supplies"
