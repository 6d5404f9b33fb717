# Macro columns shared by the floorplan hooks and the floorplan check

# West to east. The first of each pair is in the north row (R0), the second in the
# south row (MX), so that port 0 of every macro faces the spine.
proc macro_columns {} {
  return {
    {u_slot_buffer_0 u_slot_buffer_2}
    {u_slot_buffer_1 u_slot_buffer_3}
    {u_survivor_0 u_survivor_1}
    {u_soft_buffer u_result_store}
  }
}

# The one macro whose hierarchical name holds this instance name.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])${name}(\[/.\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
