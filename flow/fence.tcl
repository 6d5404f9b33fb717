# ACS array fence in the spine of column C, between the two survivor memories

source $::env(FLOW_DIR)/layout.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the array's cells and their area once scan is in
set scan_growth [expr {[[$db findMaster sky130_fd_sc_hd__sdfxtp_1] getWidth] \
  - [[$db findMaster sky130_fd_sc_hd__dfxtp_1] getWidth]}]
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^u_viterbi[/.]u_acs_array[/.]} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[string match sky130_fd_sc_hd__*df* [$master getName]]} {
    incr width $scan_growth
  }
  set area [expr {$area + [um $width] * [um [$master getHeight]]}]
  lappend members $inst
}
if {![llength $members]} {
  error "no cell of u_viterbi/u_acs_array found for the fence"
}

# The array is packed to 55%, and the growth of scan inside is allowed for. The
# fence holds for global placement only (flow/resize.tcl).
set fence_area [expr {$area * 1.12 / 0.55}]

# the spine between the survivors, less their halos
set north [[find_macro u_survivor_0] getBBox]
set south [[find_macro u_survivor_1] getBBox]
set left [um [expr {min([$north xMin], [$south xMin])}]]
set right [um [expr {max([$north xMax], [$south xMax])}]]
set spine_bottom [expr {[um [$south yMax]] + $::env(MACRO_HALO_UM)}]
set spine_top [expr {[um [$north yMin]] - $::env(MACRO_HALO_UM)}]
set height [expr {min($fence_area / ($right - $left), $spine_top - $spine_bottom)}]
set row_height 2.72
set height [expr {ceil($height / $row_height) * $row_height}]
set middle [expr {($spine_bottom + $spine_top) / 2}]
set bottom [expr {$middle - $height / 2}]

set region [odb::dbRegion_create $block acs_fence]
odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu [expr {$bottom + $height}]]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region acs_array]
foreach inst $members {
  $group addInst $inst
}

puts [format "ACS fence: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" [llength $members] $area \
  $left $bottom $right [expr {$bottom + $height}]]
