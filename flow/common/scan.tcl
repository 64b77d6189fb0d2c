proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $port connect $net
  }
  return $net
}

# swap every functional DFFHQNx1 for the SDFHx1 of the same threshold voltage;
# the synchronizer stages stay plain flops and join no chain
proc swap_scan_flops {enable_port synchronizer_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> vt]} continue
    set name [$inst getName]
    if {[regexp $synchronizer_pattern $name]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# the clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

# the constant that synthesis ties an unstitched scan output to goes, with its
# buffers, once it drives nothing else
proc drop_dead_driver {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} return
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs { drop_dead_driver $input }
}

# chains: a list of {clock scan_in scan_out ?patterns?}; a chain with name
# patterns takes the registers of its clock that match them, and the other
# registers of each clock are cut into as many stripes from west to east as the
# clock has chains without patterns; each chain is walked in rows of band um,
# alternating direction
proc stitch_scan_chains {chains max_length band report} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]

  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan: no clock port behind [$inst getName]" }
    lassign [$inst getLocation] x y
    dict lappend registers $clock [list [$inst getName] [expr {double($x) / $units}] [expr {double($y) / $units}] $inst]
  }

  # registers of the chains with patterns first
  set ports {}
  set stripes {}
  foreach chain $chains {
    lassign $chain clock scan_in scan_out patterns
    if {![dict exists $registers $clock]} { error "scan: no register on $clock for $scan_in" }
    if {![llength $patterns]} {
      dict lappend ports $clock [list $scan_in $scan_out]
      continue
    }
    set taken {}
    set left {}
    foreach member [dict get $registers $clock] {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [lindex $member 0]]} { set matched 1; break }
      }
      if {$matched} { lappend taken $member } else { lappend left $member }
    }
    if {![llength $taken]} { error "scan: no register matches the patterns of $scan_in" }
    if {[llength $taken] > $max_length} { error "scan: $scan_in would hold [llength $taken] registers" }
    dict set registers $clock $left
    lappend stripes [list $clock $scan_in $scan_out $taken]
  }

  # the rest in stripes from west to east
  dict for {clock members} $registers {
    set count [llength $members]
    if {!$count} continue
    if {![dict exists $ports $clock]} { error "scan: $count registers on $clock have no chain" }
    set pairs [dict get $ports $clock]
    set length [expr {($count + [llength $pairs] - 1) / [llength $pairs]}]
    if {$length > $max_length} { error "scan: $count registers on $clock need chains of $length" }
    set members [lsort -real -index 1 [lsort -index 0 $members]]
    set start 0
    foreach pair $pairs {
      lassign $pair scan_in scan_out
      lappend stripes [list $clock $scan_in $scan_out [lrange $members $start [expr {$start + $length - 1}]]]
      incr start $length
    }
  }

  set out [open $report w]
  foreach entry $stripes {
    lassign $entry clock scan_in scan_out stripe
    set walk {}
    foreach member $stripe {
      lassign $member name x y
      set row [expr {int($y / $band)}]
      lappend walk [list $row [expr {$row % 2 ? -$x : $x}] $member]
    }
    set walk [lsort -real -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]

    set previous [port_net $scan_in]
    foreach step $walk {
      set inst [lindex $step 2 3]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} { drop_dead_driver $old }
    puts $out "$clock $scan_in $scan_out [llength $walk]"
  }
  close $out
}
