proc die_box {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }
}

# ports matching each pattern in turn, bits of a bus in rising order
proc ordered_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] { lappend names [$bterm getName] }
  set ordered {}
  foreach pattern $patterns {
    set found {}
    foreach name $names {
      if {![string match $pattern $name] || $name in $ordered} continue
      if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { set base $name; set bit -1 }
      lappend found [list $base $bit $name]
    }
    if {![llength $found]} { error "pins: no port matches $pattern" }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] { lappend ordered [lindex $entry 2] }
  }
  return $ordered
}

# ports evenly spread from one point of an edge to another, both in um along the edge
proc place_pin_row {ports edge from to layer} {
  lassign [die_box] left bottom right top
  set count [llength $ports]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set position [expr {double($from)}]
  foreach port $ports {
    switch $edge {
      west  { set location [list $left $position] }
      east  { set location [list $right $position] }
      south { set location [list $position $bottom] }
      north { set location [list $position $top] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
