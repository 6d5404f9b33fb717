# Every flop becomes its scan twin, before placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# scan inputs held low until the chains are stitched
set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie_low]
[$tie findITerm LO] connect $scan_tie

# Masters cannot be swapped across different pin lists, so each flop is rebuilt
# under its own name and module with its connections, and SCD and SCE added.
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {^sky130_fd_sc_hd__(e?df)} $master {sky130_fd_sc_hd__s\1} twin]} {
    continue
  }
  set scan_master [$db findMaster $twin]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan twin $twin for [$inst getName]"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $scan_tie
  $inst setOrient $orient
  $inst setLocation {*}$location
  if {$status ne "NONE"} {
    $inst setPlacementStatus $status
  }
  dict incr swapped $twin
}

set total 0
dict for {twin count} $swapped {
  puts "scan_replace: $count $twin"
  incr total $count
}
puts "scan_replace: $total flops are scan flops"
