# Before the clock tree: SRAM clock pins and clock gates off the tree, and the trunk

source $::env(FLOW_DIR)/layout.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc is_register {inst} {
  return [regexp {__(s|e|se)?df} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {__s?dlclkp_} [[$inst getMaster] getName]]
}

# registers on a port's pins, through buffers and inverters
proc port_registers {macro port} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[regexp "^(dout|din|addr|csb|web|wmask)${port}" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set hop 0} {$hop < 3 && [llength $nets]} {incr hop} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {$cell eq $macro} {
          continue
        }
        if {[is_register $cell]} {
          dict set found [$cell getName] $cell
        } elseif {[regexp {__(buf|inv|clkbuf)_} [[$cell getMaster] getName]]} {
          foreach other [$cell getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# The clock gate that drives a net whose only load is the given pin, or none.
proc own_gate {net pin} {
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_clock_gate [$iterm getInst]]} {
      set gate [$iterm getInst]
    } elseif {$iterm ne $pin} {
      return ""
    }
  }
  return $gate
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead
# of the registers that they exchange data with. Each SRAM clock pin therefore
# leaves the tree here and, once the tree stands, gets a leaf next to that of one
# of the registers on its own port (flow/cts_repair.tcl): the one nearest the
# clock pin, or the nearest register of its clock for a port that is not used.
# A pin alone behind a clock gate keeps its gate, which then stands in for the
# leaf driver, so the gate's clock input leaves the tree instead. The register
# must be clocked from the net that fed the pin or its gate, so that the
# macro's clock keeps its enable.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^clk([01])$} $pin -> port] || $net eq "NULL"} {
      continue
    }

    # an unused port's pin stays on its tie cell
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {__conb} [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      puts "SRAM clock pin [$macro getName]/$pin stays tied on [$net getName]"
      continue
    }
    set gate [own_gate $net $iterm]
    set source $net
    if {$gate ne ""} {
      set source [[$gate findITerm CLK] getNet]
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set on_net {}
    foreach sink [$source getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [is_register [$sink getInst]]} {
        dict set on_net [[$sink getInst] getName] 1
      }
    }
    set candidates {}
    foreach cell [port_registers $macro $port] {
      if {[dict exists $on_net [$cell getName]]} {
        lappend candidates $cell
      }
    }
    set kind "port $port"
    if {![llength $candidates]} {
      set kind "clock"
      foreach name [dict keys $on_net] {
        lappend candidates [$block findInst $name]
      }
    }
    set register ""
    set best 0
    foreach cell $candidates {
      lassign [$cell getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$register eq "" || $distance < $best} {
        set register $cell
        set best $distance
      }
    }
    if {$register eq ""} {
      error "[$macro getName]/$pin: no register on [$source getName] to share a leaf with"
    }
    if {$gate eq ""} {
      lappend ::sram_clock_pins [list [$macro getName] $pin [$register getName] ""]
      $iterm disconnect
    } else {
      lappend ::sram_clock_pins [list [$macro getName] $pin [$register getName] [$gate getName]]
      [$gate findITerm CLK] disconnect
    }
    puts [format "SRAM clock pin %s/%s off %s%s, to follow %s, a register on its %s %.0f um away" \
      [$macro getName] $pin [$source getName] [expr {$gate eq "" ? "" : " with its gate [$gate getName]"}] \
      [$register getName] $kind [um $best]]
  }
}

# Clock gates at their registers
# Global placement leaves a gate between its enable and its registers, and a bank
# can spread over much of the core (the stage-move gate clocks registers in every
# unit that reads a context). The builder's tree below such a gate then spans the
# core, and no feed point can balance it (run P12: 1.99 ns of spread). Each gate's
# registers are therefore cut at the median of the longer side until every group
# fits in CTS_GATE_REACH, each further group gets a copy of the gate with the
# same enable and test enable, and every gate stands at its group's centroid.
proc gate_groups {sinks reach} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $reach || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 $half-1] $reach] [gate_groups [lrange $sorted $half end] $reach]]
}

# A group of fewer than CTS_GATE_MIN_SINKS registers (an outlier cut off by the
# median) joins the group whose centroid is nearest, so that no copy of a gate
# clocks one or two registers.
proc group_centroid {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
  return [list $x $y]
}

proc merge_small_groups {groups least} {
  while {[llength $groups] > 1} {
    set sizes [lmap group $groups {llength $group}]
    set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
    if {[lindex $sizes $smallest] >= $least} {
      break
    }
    set small [lindex $groups $smallest]
    set groups [lreplace $groups $smallest $smallest]
    lassign [group_centroid $small] x y
    set nearest 0
    set best ""
    set index 0
    foreach group $groups {
      lassign [group_centroid $group] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lset groups $nearest [concat [lindex $groups $nearest] $small]
  }
  return $groups
}

set reach [dbu $::env(CTS_GATE_REACH)]
set copies 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [[$inst findITerm GCLK] getNet] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend sinks [list $iterm {*}[iterm_center $iterm]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [merge_small_groups [gate_groups $sinks $reach] $::env(CTS_GATE_MIN_SINKS)]
  set stem [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
  set index 0
  foreach group $groups {
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] ${stem}_copy_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${stem}_copy_${index}_clk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      global_connect
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $gate setLocation {*}[outside_macros $x $y]
    $gate setPlacementStatus PLACED
    incr index
  }
  if {[llength $groups] > 1} {
    puts "Clock gate [$inst getName]: [llength $sinks] registers in [llength $groups] groups, [expr {[llength $groups] - 1}] copies"
  }
}
puts "Clock gate copies: $copies"

# Clock gates off the tree
# A gate is fed once the tree stands, from the point of its own clock's tree whose
# arrival lets the gate's registers come out at the mean (flow/cts_repair.tcl).
# Each gate's output net is handed to the tree builder below.
set ::fed_roots {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set input [$inst findITerm CLK]
  set output [$inst findITerm GCLK]
  if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }

  # The builder looks its nets up by name as a timing path, where the escaped
  # brackets of a generate block's net (g_counter\[0\].count_clk) do not resolve.
  set gated [$output getNet]
  if {[regexp {[][\\]} [$gated getName]]} {
    $gated rename [regsub -all {[][\\.]+} [$gated getName] _]
  }
  lappend ::fed_roots [list [$inst getName] [[$input getNet] getName]]
  lappend gated_nets [$gated getName]
  $input disconnect
}
puts "Clock gates off the tree: [llength $::fed_roots]"

# trunks
# A clock with sinks for four taps or more gets a trunk of its own, and the
# tree builder grows a tree below each tap. A smaller clock goes to the builder
# from its port.
set ::trunk_nets {}
set ::trunk_taps_all {}
set ::far_taps {}
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set net [$port getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if {$sinks > 4 * $::env(CTS_TAP_SINKS)} {
      set taps [clock_trunk $port]
      foreach tap $taps {
        lappend ::trunk_taps_all [list $tap [$net getName]]
      }
      lappend clock_nets {*}$taps
    } else {
      lappend clock_nets [$net getName]
    }
  }
}

# The trunk's wires get twice the spacing on the clock layers, against
# crosstalk and for less coupling capacitance.
set spacing {}
foreach layer {met3 met4} {
  set rule [[ord::get_db_tech] findLayer $layer]
  lappend spacing $layer [expr {2 * [um [$rule getSpacing]]}]
}
create_ndr -name clock_trunk -spacing $spacing
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# The builder takes the taps, the small clocks and every gated net with registers.
foreach name $gated_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend clock_nets $name
      break
    }
  }
}
# The builder's wire segments are characterized up to the Liberty limits (1.5 ns),
# which let one clkbuf_8 drive 370 fF of branches. Its limits are the trunk's.
configure_cts_characterization -max_slew $::env(CTS_MAX_SLEW) -max_cap $::env(CTS_MAX_CAP)
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
puts "Tree builder nets: [llength $clock_nets]"
