# cell area with every functional flop already counted as its scan twin, and
# the macros
proc starting_area {synchronizer_pattern} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx1_ASAP7_75t_([RL])$} [$master getName] -> vt]
        && ![regexp $synchronizer_pattern [$inst getName]]} {
      set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# core of the given area and height-to-width ratio, on whole row pairs and
# sites, with the die a margin outside it
proc size_partition {area aspect margin} {
  set row 0.27
  set site 0.054
  set height [expr {2 * $row * round(sqrt($area * $aspect) / (2 * $row))}]
  set width [expr {$site * ceil($area / $height / $site)}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
}

proc core_box {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $units} }
}

# an M5 and V4 blockage over the pin edge of a register file: a net that
# reaches several of its pins (the write masks) otherwise runs on M5 along the
# edge and drops its vias onto the pins, where they come too close to the ends
# of the macro's M4 supply bars; so each pin leaves on M4 and its via lands
# outside the macro
proc keep_pins_on_m4 {name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDefUnits]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set inside [expr {round(0.1 * $units)}]
  set outside [expr {round(0.03 * $units)}]
  if {[$inst getOrient] eq "R0"} {
    set left [expr {[$box xMin] - $outside}]
    set right [expr {[$box xMin] + $inside}]
  } else {
    set left [expr {[$box xMax] - $inside}]
    set right [expr {[$box xMax] + $outside}]
  }
  foreach layer {V4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $left [$box yMin] $right [$box yMax]
  }
}

# the register files in pairs along the north or south edge of the core, back
# to back: the west one of a pair stands N with its pins to the west, the east
# one FN with its pins to the east, so that every pin edge faces a channel that
# opens onto the datapath; a partial blockage in front of each pin edge keeps
# room for the hold buffers of the macro inputs
proc place_macro_pairs {macros edge halo buffer_room} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  lassign [core_box] left bottom right top
  set site 0.054
  set row 0.27

  set master [[$block findInst [lindex $macros 0]] getMaster]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set pairs [expr {([llength $macros] + 1) / 2}]
  set slot [expr {($right - $left) / $pairs}]
  if {$slot < 2 * ($width + $halo + $buffer_room)} { error "floorplan: $pairs macro pairs do not fit across the core" }
  set y [expr {$edge eq "north" ? $top - $height : $bottom}]
  set y [expr {$bottom + $row * floor(($y - $bottom) / $row)}]

  set index 0
  foreach {west east} $macros {
    set middle [expr {$left + ($index + 0.5) * $slot}]
    set west_x [expr {$left + $site * round(($middle - $halo - $width - $left) / $site)}]
    set east_x [expr {$left + $site * round(($middle + $halo - $left) / $site)}]
    place_macro -macro_name $west -location [list $west_x $y] -orientation R0
    keep_pins_on_m4 $west
    set room_right [expr {$west_x - $halo - 0.5}]
    create_blockage -region [list [expr {$room_right - $buffer_room}] $y $room_right [expr {$y + $height}]] -max_density 50
    if {$east ne ""} {
      place_macro -macro_name $east -location [list $east_x $y] -orientation MY
      keep_pins_on_m4 $east
      set room_left [expr {$east_x + $width + $halo + 0.5}]
      create_blockage -region [list $room_left $y [expr {$room_left + $buffer_room}] [expr {$y + $height}]] -max_density 50
    }
    incr index
  }
  foreach name $macros { [$block findInst $name] setPlacementStatus FIRM }
}

proc macro_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
  }
  lsort $names
}

# a region that holds the registers whose names match the patterns; their
# logic follows them
proc confine {name patterns box} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { expr {round($value * $units)} }] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { error "floorplan: no register for region $name" }
  return $members
}
