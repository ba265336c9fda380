# Lower-left x of each macro slot in the row, west to east, on the site grid.
proc nprach_macro_slots {core_x0 macro_width} {
  set slots {}
  set x $core_x0
  set gaps $::env(NPRACH_MACRO_GAPS)
  foreach name $::env(NPRACH_MACRO_ORDER) gap [lrange $gaps 0 end-1] {
    set x [expr {$x + $gap}]
    set snapped [expr {$core_x0 + round(($x - $core_x0) / 0.46) * 0.46}]
    lappend slots $name $snapped
    set x [expr {$x + $macro_width}]
  }
  return $slots
}

# The block's SRAM instances, found by master.
proc nprach_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The data-flow slot of a macro is named by its wrapper instance.
proc nprach_wrapper_name {inst} {
  set name [$inst getName]
  regsub {[./]u_macro$} $name {} name
  return [string map {\\ {}} $name]
}
