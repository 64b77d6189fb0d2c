# spare cells for metal-only changes: a cluster of gates at each point of a
# square grid over the standard-cell area, every input on the cluster's low
# tie; the kit has no MUX2, so AO22x1 with one of the inverters serves as one
set spare_gates {
  inv0 INVx2 inv1 INVx2 buf BUFx2
  nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  and AND2x2 or OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1
  ao22 AO22x1 xor XOR2x1 xnor XNOR2x1
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "spares: no cell $name" }
  return $master
}

# rectangles, in um, where no standard cell may stand: blocks and macros with
# their halo, and full placement blockages
proc blocked_boxes {halo} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $units - $halo}] [expr {double([$box yMin]) / $units - $halo}] \
      [expr {double([$box xMax]) / $units + $halo}] [expr {double([$box yMax]) / $units + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
  }
  return $boxes
}

proc point_free {x y boxes core} {
  lassign $core left bottom right top
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} { return 0 }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# a grid point inside a blocked box moves to the nearest free point just
# outside one of its edges, so that channels narrower than the pitch get
# clusters too; points closer than half a pitch to a kept one are dropped
proc spare_points {pitch halo} {
  lassign [core_box] left bottom right top
  set clearance 4.0
  set core [list [expr {$left + $clearance}] [expr {$bottom + 1.0}] [expr {$right - $clearance}] [expr {$top - 1.0}]]
  set boxes [blocked_boxes $halo]
  set points {}
  for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$left + $pitch / 2}]} {$x < $right} {set x [expr {$x + $pitch}]} {
      set candidates [list [list $x $y]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
        set candidates [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + 0.5}] $y] \
          [list $x [expr {$y0 - 1.0}]] [list $x [expr {$y1 + 1.0}]]]
        break
      }
      set best ""
      foreach candidate $candidates {
        lassign $candidate cx cy
        if {![point_free $cx $cy $boxes $core]} continue
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance > $pitch / 2} continue
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $cx $cy $distance] }
      }
      if {$best eq ""} continue
      lassign $best cx cy
      set near 0
      foreach point $points {
        if {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) < $pitch / 2} { set near 1; break }
      }
      if {!$near} { lappend points [list $cx $cy] }
    }
  }
  return $points
}

# the clock port of the register nearest to a point, if one lies within the
# distance; spare flops join the clock of their neighbourhood
proc registers {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)x1_} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend found [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  return $found
}

proc nearest_clock {registers x y distance} {
  set best ""
  foreach register $registers {
    lassign $register inst rx ry
    set gap [expr {hypot($rx - $x, $ry - $y)}]
    if {$gap > $distance} continue
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $inst $gap] }
  }
  if {$best eq ""} { return "" }
  clock_port [[lindex $best 0] findITerm CLK]
}

proc region_at {x y} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $units >= [$box xMin] && $x * $units <= [$box xMax] && $y * $units >= [$box yMin] && $y * $units <= [$box yMax]} {
        return [$region getName]
      }
    }
  }
  return ""
}

# one cluster: gates in rows of about 4 um from the point, both ties and the
# flop, placed roughly for the detailed placement to legalize
proc add_spare_cluster {name x y registers} {
  global spare_gates
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set row 0.27
  set site 0.054
  lassign [core_box] left bottom

  set low [odb::dbNet_create $block ${name}_low]
  set cells {}
  foreach {role cell} [list tie_low TIELOx1 tie_high TIEHIx1 {*}$spare_gates] {
    lappend cells [odb::dbInst_create $block [spare_master $cell] ${name}_$role]
  }
  [[$block findInst ${name}_tie_low] findITerm L] connect $low

  set clock [nearest_clock $registers $x $y 10.0]
  if {$clock ne ""} {
    set flop [odb::dbInst_create $block [spare_master DFFHQNx1] ${name}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend cells $flop
  }
  foreach inst $cells {
    if {[string match *_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { $iterm connect $low }
    }
  }

  set region [region_at $x $y]
  set start [expr {$left + $site * round(($x - $left) / $site)}]
  set cursor $start
  set line [expr {$bottom + $row * round(($y - $bottom) / $row)}]
  foreach inst $cells {
    if {$region ne ""} { [$block findGroup $region] addInst $inst }
    $inst setLocation [expr {round($cursor * $units)}] [expr {round($line * $units)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + double([[$inst getMaster] getWidth]) / $units}]
    if {$cursor - $start > 4.0} {
      set cursor $start
      set line [expr {$line + $row}]
    }
  }
  llength $cells
}

# clusters at every grid point; returns {clusters cells flops}
proc insert_spare_cells {pitch halo} {
  set clusters 0
  set cells 0
  set registers [registers]
  foreach point [spare_points $pitch $halo] {
    lassign $point x y
    incr cells [add_spare_cluster [format spare_%03d $clusters] $x $y $registers]
    incr clusters
  }
  connect_supplies
  keep_spare_cells
  set flops [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_*_flop]]
  puts "spares: $clusters clusters, $cells cells, $flops flops at a pitch of $pitch um"
  list $clusters $cells $flops
}

# every later stage keeps the spare gates and their ties as they are; a DEF
# does not carry the mark, so each stage sets it again
proc keep_spare_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
  }
}
