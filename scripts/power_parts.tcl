# Sign-off power by part, with the clock network split into its cells, wires and sink pins
# Usage: openroad -exit scripts/power_parts.tcl, with POWER_OUT naming a signoff run's --out
# folder and POWER_ODB the database that it judged.

foreach name {POWER_OUT POWER_ODB} {
  if {![info exists ::env($name)]} {
    puts "power_parts: FAIL $name is not set"
    exit 1
  }
}
set out $::env(POWER_OUT)
set table $out/power/instances.tsv
set spef [glob -nocomplain $out/parasitics/*typ*.spef $out/parasitics/tt*.spef]
foreach file [list $table $::env(POWER_ODB) {*}$spef] {
  if {![file exists $file]} {
    puts "power_parts: FAIL $file is missing"
    exit 1
  }
}
if {[llength $spef] != 1} {
  puts "power_parts: FAIL expected one typical SPEF in $out/parasitics, found [llength $spef]"
  exit 1
}

# typical corner, as sign-off's power check
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view [glob build/views/sky130_sram_*.lib] {
  read_liberty $view
}
read_db $::env(POWER_ODB)
read_spef [lindex $spef 0]
set block [ord::get_db_block]

# each instance's power from the run
set power {}
set stream [open $table]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  puts "power_parts: FAIL unexpected header in $table: $header"
  exit 1
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    puts "power_parts: FAIL unparsed line in $table: $line"
    exit 1
  }
  dict set power [lindex $fields 0] [lrange $fields 1 end]
}
close $stream

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc figure {inst index} {
  set name [plain [$inst getName]]
  if {![dict exists $::power $name]} {
    puts "power_parts: FAIL [$inst getName] is not in the power table"
    exit 1
  }
  return [lindex [dict get $::power $name] $index]
}

proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  if {[regexp {__s?dlclkp} $name]} {
    return gate
  }
  if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $name]} {
    return buffer
  }
  if {[regexp {__s?e?df} $name]} {
    return register
  }
  return other
}

# clock network
# Traced from each clock port through buffers, inverters and gates. The switching
# power of a net's driver goes to the net's wire and to each kind of load pin in
# proportion to their capacitance.
set parts {}
proc add {part watts} {
  if {![dict exists $::parts $part]} {
    dict set ::parts $part 0.0
  }
  dict set ::parts $part [expr {[dict get $::parts $part] + $watts}]
}
set counts {}
foreach clock {clk reg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set pin_caps {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      set kind [kind $inst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set capacitance [[$pin liberty_port] capacitance [sta::cmd_scene] max]
      if {![dict exists $pin_caps $kind]} {
        dict set pin_caps $kind 0.0
      }
      dict set pin_caps $kind [expr {[dict get $pin_caps $kind] + $capacitance}]
      if {$kind in {buffer gate}} {
        set driven 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            set driven 1
          }
        }

        # a balancing load drives nothing and draws only its own power
        if {!$driven} {
          dict incr counts "$clock balancing load"
          add "balancing load internal" [figure $inst 1]
          add "balancing load leakage" [figure $inst 3]
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_kind [kind $driver]
    dict incr counts "$clock $driver_kind"
    add "$driver_kind internal" [figure $driver 1]
    add "$driver_kind leakage" [figure $driver 3]
    set switching [figure $driver 2]
    set sta_net [get_nets [$net getName]]
    set wire [$sta_net wire_capacitance [sta::cmd_scene] max]
    set pins 0
    dict for {kind capacitance} $pin_caps {
      set pins [expr {$pins + $capacitance}]
    }
    set total [expr {$wire + $pins}]

    # a tree buffer whose net reaches no load: its internal power only
    if {$total <= 0 && ![llength $loads]} {
      dict incr counts "$clock driver of an empty net"
      add "wire switching" $switching
      continue
    }
    if {$total <= 0} {
      puts "power_parts: FAIL [$net getName] has no capacitance"
      exit 1
    }
    add "wire switching" [expr {$switching * $wire / $total}]
    dict for {kind capacitance} $pin_caps {
      add "$kind pin switching" [expr {$switching * $capacitance / $total}]
    }
  }
}

# the rest, by the run's groups
set sequential 0
set macros 0
set other 0
set clock_cells [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $power $name]} {
    continue
  }
  set watts [lindex [dict get $power $name] 4]
  switch [kind $inst] {
    register { set sequential [expr {$sequential + $watts}] }
    sram { set macros [expr {$macros + $watts}] }
  }
}

puts "power_parts: clock network cells: [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]"
set clock_total 0
foreach part [lsort [dict keys $parts]] {
  set watts [dict get $parts $part]
  set clock_total [expr {$clock_total + $watts}]
  puts [format "power_parts: clock %-24s %8.3f mW" $part [expr {$watts * 1e3}]]
}
puts [format "power_parts: clock %-24s %8.3f mW" total [expr {$clock_total * 1e3}]]
puts [format "power_parts: registers, all their pins    %8.3f mW" [expr {$sequential * 1e3}]]
puts [format "power_parts: SRAMs by their Liberty       %8.3f mW" [expr {$macros * 1e3}]]
