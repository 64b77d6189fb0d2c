source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(SKEW_OUT)/$corner
file mkdir $out
set clocks $::env(SKEW_CLOCKS)
set macro_cells $::env(SKEW_MACRO_CELLS)
set budget $::env(SKEW_BUDGET)
set rows {}
set skews {}
set over 0
set pairs {}
set linked_skews {}
set over_linked 0
set reached {}

proc group {pin} {
  global instances top
  set head [lindex [split [get_full_name $pin] /] 0]
  if {$head in $instances} { return $head }
  return $top
}

# the edge (rise or fall) that a register's clock pin acts on, from the
# clock-to-output and setup arcs of its Liberty cell
proc active_edge {pin} {
  global edges
  set cell [[$pin instance] liberty_cell]
  set port [[$pin liberty_port] name]
  set key [$cell name]/$port
  if {![info exists edges($key)]} {
    set found {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] ni {"Reg Clk to Q" setup} || [[$arcs from] name] ne $port} continue
      foreach arc [$arcs timing_arcs] {
        if {[$arc from_edge_name] ni $found} { lappend found [$arc from_edge_name] }
      }
    }
    set edges($key) $found
  }
  return $edges($key)
}

# the top-level clock path of a sink, from the cell that drives it back to
# the clock port: a partition's sink enters through the partition's clock
# pin; each step is the output pin of a buffer, inverter or clock gate
proc clock_path {name} {
  global instances
  set head [lindex [split $name /] 0]
  if {$head in $instances} {
    set pin [get_pins $head/clk]
  } else {
    set pin [get_pins $name]
  }
  set path {}
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output" && [[$other instance] is_leaf]} { set driver $other; break }
    }
    if {$driver eq ""} break
    lappend path [get_full_name $driver]
    set instance [$driver instance]
    set next ""
    foreach input [get_pins -of_objects $instance] {
      if {[get_property $input direction] ne "input"} continue
      if {[[$input liberty_port] name] in {A CLK}} { set next $input; break }
    }
    if {$next eq ""} break
    set pin $next
  }
  return $path
}

# late minus early arrival of the clock at a pin of the shared tree, which
# both ends of a pair see once and which the pair's skew gives back
proc shared_credit {late_pin early_pin clock scene} {
  set late_path [clock_path $late_pin]
  set early_path [clock_path $early_pin]
  set common ""
  foreach first [lreverse $late_path] second [lreverse $early_path] {
    if {$first ne $second || $first eq ""} break
    set common $first
  }
  if {$common eq ""} { return [list 0.0 "the clock port"] }
  with_output_to_variable text { report_arrival -scene $scene -digits 6 [get_pins $common] }
  set credit ""
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> source early late] && $source eq $clock} {
      set credit [expr {$late - $early}]
    }
  }
  if {$credit eq ""} { error "no arrival of $clock at the shared pin $common" }
  list $credit $common
}

if {$loaded && [catch {

# clock pins of the macros, the write clock included, which is no register
# clock pin to the timer because no output follows it
set macro_pins {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] eq "NULL" || [[$instance liberty_cell] name] ni $macro_cells} continue
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin liberty_port] ne "NULL" && [llength [active_edge $pin]]} { dict set macro_pins [get_full_name $pin] $pin }
  }
}

set arrivals [open $out/arrivals.txt w]
puts $arrivals "# clock mode group pin early late (ps)"

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  dict for {clock expected} $clocks {
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
      lappend problems "$mode: no clock $clock"
      continue
    }
    lassign [lmap time [$object waveform] { sta::time_sta_ui $time }] rise_time fall_time

    # early and late latency of every register clock pin; a macro pin that
    # this clock doesn't reach belongs to another clock
    set candidates {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] { dict set candidates [get_full_name $pin] $pin }
    set candidates [dict merge $macro_pins $candidates]
    set sinks {}
    set unread {}
    dict for {name pin} $candidates {
      set edge [active_edge $pin]
      if {[llength $edge] != 1} {
        lappend problems "$mode $clock: no single active edge at $name ($edge)"
        continue
      }
      set transition [expr {$edge eq "rise" ? "r" : "f"}]
      with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
      set found {}
      foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> source mark rise_early rise_late fall_early fall_late]} {
          lappend problems "$mode $clock: unparsed arrival at $name: $line"
          continue
        }
        if {$source ne $clock} continue
        lassign [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set origin [expr {$mark eq "^" ? $rise_time : $fall_time}]
        lappend found [list [expr {$early - $origin}] [expr {$late - $origin}]]
      }
      if {![llength $found] && [dict exists $macro_pins $name]} continue
      if {[llength $found] != 1} {
        lappend unread $name
        continue
      }
      dict set reached $mode $name 1
      lassign [lindex $found 0] early late
      set kind [expr {[dict exists $macro_pins $name] ? "macros" : "flops"}]
      dict lappend sinks [list [group $pin] $kind] [list $name $early $late]
      puts $arrivals [format "%s %s %s %s %.3f %.3f" $clock $mode [group $pin] $name $early $late]
    }
    if {[llength $unread]} {
      lappend problems "$mode $clock: [llength $unread] register clock pins without one arrival of the active edge, first [lindex $unread 0]"
    }
    if {![dict size $sinks]} {
      lappend problems "$mode: $clock reaches no register"
      continue
    }
    foreach name $expected {
      if {![dict exists $sinks [list $name flops]]} { lappend problems "$mode $clock: no register of $name" }
    }

    # insertion delay of each group, flops first, then macros
    set extremes {}
    foreach name [concat $instances [list $top]] {
      foreach kind {flops macros} {
        if {![dict exists $sinks [list $name $kind]]} continue
        set pins [dict get $sinks [list $name $kind]]
        set mid [lmap entry $pins { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]
        set earliest [lindex [lsort -real -index 1 $pins] 0]
        set latest [lindex [lsort -real -index 2 $pins] end]
        set row [list $clock $mode $name $kind [llength $pins] [tcl::mathfunc::min {*}$mid] \
          [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}] [tcl::mathfunc::max {*}$mid] \
          [lindex $earliest 1] [lindex $latest 2]]
        lappend rows $row
        if {$kind eq "flops"} {
          dict set extremes $name [list [lindex $row 5] [lindex $row 7] $earliest $latest]
        }
      }
    }

    # skew between groups: the latest late arrival in one group minus the
    # earliest early arrival in another, less the late-early difference that
    # both see on their shared clock path: the skew and the OCV of the
    # unshared paths, as the crossing budget counts them
    set worst {}
    set ordered {}
    dict for {late_group late_figures} $extremes {
      dict for {early_group early_figures} $extremes {
        if {$late_group eq $early_group} continue
        set spread [expr {[lindex $late_figures 1] - [lindex $early_figures 0]}]
        lassign [shared_credit [lindex $late_figures 3 0] [lindex $early_figures 2 0] $clock $scene] credit common
        set skew [expr {[lindex $late_figures 3 2] - [lindex $early_figures 2 1] - $credit}]
        set figures [list $spread $skew $late_group [lindex $late_figures 3 0] $early_group [lindex $early_figures 2 0] $credit $common]
        dict set ordered [list $late_group $early_group] $figures
        if {$worst eq "" || $skew > [lindex $worst 1]} {
          set worst $figures
        }
      }
    }
    if {$worst eq ""} {
      lappend skews [list $clock $mode {}]
    } else {
      if {[lindex $worst 1] > $budget} { set over 1 }
      lappend skews [list $clock $mode $worst]
    }

    # ordered pairs of groups with a constrained path from the registers of
    # one to those of the other; a search that fails or returns a path
    # outside the pair leaves the pair undecided, never without a path
    set launch {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] { dict lappend launch [group $pin] $pin }
    set capture {}
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] { dict lappend capture [group $pin] $pin }
    set links {}
    set started [clock milliseconds]
    foreach from [dict keys $extremes] {
      foreach to [dict keys $extremes] {
        if {$from eq $to} continue
        if {![dict exists $launch $from] || ![dict exists $capture $to]} {
          lappend problems "$mode $clock: no register pins to search from $from to $to"
          dict set links [list $from $to] undecided
          continue
        }
        if {[catch {find_timing_paths -from [dict get $launch $from] -to [dict get $capture $to] \
            -scenes $scene -path_delay min_max -group_path_count 1} ends]} {
          lappend problems "$mode $clock: path search from $from to $to failed: $ends"
          dict set links [list $from $to] undecided
          continue
        }
        set state [expr {[llength $ends] ? "paths" : "none"}]
        foreach end $ends {
          set start [get_property $end startpoint]
          set finish [get_property $end endpoint]
          if {[group $start] ne $from || [group $finish] ne $to} {
            lappend problems "$mode $clock: path search from $from to $to returned [get_full_name $start] to [get_full_name $finish]"
            set state undecided
          }
        }
        dict set links [list $from $to] $state
      }
    }
    puts [format "%s %s: %d path searches in %.1f s" $mode $clock [dict size $links] [expr {([clock milliseconds] - $started) / 1000.0}]]

    # skew of each pair with paths in either order, taken both ways round:
    # a late launch against an early capture limits setup, the reverse hold
    set groups [dict keys $extremes]
    set worst_linked {}
    set undecided 0
    foreach first $groups {
      foreach second [lrange $groups [expr {[lsearch -exact $groups $first] + 1}] end] {
        set forward [dict get $links [list $first $second]]
        set backward [dict get $links [list $second $first]]
        if {"undecided" in [list $forward $backward]} {
          incr undecided
          lappend pairs [list $clock $mode $first $second undecided]
          continue
        }
        if {$forward ne "paths" && $backward ne "paths"} {
          lappend pairs [list $clock $mode $first $second none]
          continue
        }
        set direction [expr {$forward ne "paths" ? "$second to $first" : $backward ne "paths" ? "$first to $second" : "both ways"}]
        set figures [dict get $ordered [list $first $second]]
        set reverse [dict get $ordered [list $second $first]]
        if {[lindex $reverse 1] > [lindex $figures 1]} { set figures $reverse }
        lappend pairs [list $clock $mode $first $second $direction $figures]
        if {$worst_linked eq "" || [lindex $figures 1] > [lindex $worst_linked 1]} { set worst_linked $figures }
      }
    }
    if {$worst_linked ne "" && [lindex $worst_linked 1] > $budget} { set over_linked 1 }
    lappend linked_skews [list $clock $mode [llength $groups] $undecided $worst_linked]
  }
}
close $arrivals

# a register that none of the clocks above reaches has no insertion delay
foreach mode $modes {
  set_mode $mode
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] { dict set unclocked [get_full_name $pin] 1 }
  dict for {name pin} [dict merge $macro_pins $unclocked] {
    if {![dict exists $reached $mode $name]} { lappend problems "$mode: no clock reaches $name" }
  }
}

} error]} {
  lappend problems "stopped: $error"
}

# summary of this corner
set handle [open $out/summary.txt w]
puts $handle "corner $corner"
dict for {level files} $sources {
  lassign $files netlist spef origin
  puts $handle [format "  %-14s %s, %s (%s)" $level $netlist $spef $origin]
}
if {[llength $tied]} {
  puts $handle "  [llength $tied] nets of the top that a tie cell holds constant have no wire estimate: [join [lrange $tied 0 9] {, }]"
}
puts $handle "  sinks: clock pins of the edge-triggered flops; the read and write clock pins of the macros ([join $macro_cells {, }]) stand on lines of their own and are left out of the skew"
puts $handle "  arrival in ps: min, mean and max of the mid arrival, midway between early and late; early min and late max are the timer's early and late arrivals, the constraints' derate included"
puts $handle [format "  %-7s %-6s %-18s %6s %8s %8s %8s %9s %9s" clock mode group sinks "min" "mean" "max" "early min" "late max"]
foreach row $rows {
  lassign $row clock mode name kind count low mean high early late
  set label [expr {$kind eq "macros" ? "$name macros" : $name}]
  puts $handle [format "  %-7s %-6s %-18s %6d %8.1f %8.1f %8.1f %9.1f %9.1f" $clock $mode $label $count $low $mean $high $early $late]
}
puts $handle "  skew between groups: the latest late arrival in one group minus the earliest early arrival in another, less the late-early difference at the last clock pin that both share"
foreach entry $skews {
  lassign $entry clock mode worst
  if {$worst eq ""} {
    puts $handle [format "  %-7s %-6s skew none, registers in one group only" $clock $mode]
    continue
  }
  lassign $worst spread skew late_group late_pin early_group early_pin credit common
  puts $handle [format "  %-7s %-6s skew %.1f ps, budget %.1f ps, %s: late %s, early %s, shared to %s (%.1f ps given back; mid arrivals of %s and %s %.1f ps apart)" \
    $clock $mode $skew $budget [expr {$skew > $budget ? "FAIL" : "PASS"}] $late_pin $early_pin $common $credit $late_group $early_group $spread]
}
puts $handle "  skew between groups with paths: pairs with a constrained path from the registers of one group to those of the other in either order, each taken both ways round, as a late launch limits setup and a late capture limits hold"
foreach entry $pairs {
  lassign $entry clock mode first second direction figures
  set label [format "  %-7s %-6s pair %-12s %-12s" $clock $mode $first $second]
  if {$direction eq "none"} {
    puts $handle "$label no path"
  } elseif {$direction eq "undecided"} {
    puts $handle "$label undecided, FAIL"
  } else {
    lassign $figures spread skew late_group late_pin early_group
    puts $handle [format "%s paths %s, skew %.1f ps, budget %.1f ps, %s: late %s, early %s" \
      $label $direction $skew $budget [expr {$skew > $budget ? "FAIL" : "PASS"}] $late_group $early_group]
  }
}
foreach entry $linked_skews {
  lassign $entry clock mode count undecided worst
  set label [format "  %-7s %-6s skew between groups with paths" $clock $mode]
  if {$undecided} {
    puts $handle [format "%s undecided, budget %.1f ps, FAIL: %d pairs undecided" $label $budget $undecided]
  } elseif {$count < 2} {
    puts $handle "$label none, registers in one group only"
  } elseif {$worst eq ""} {
    puts $handle "$label none, no pair of groups has a path"
  } else {
    lassign $worst spread skew late_group late_pin early_group early_pin credit common
    puts $handle [format "%s %.1f ps, budget %.1f ps, %s: late %s, early %s, shared to %s (%.1f ps given back; mid arrivals of %s and %s %.1f ps apart)" \
      $label $skew $budget [expr {$skew > $budget ? "FAIL" : "PASS"}] $late_pin $early_pin $common $credit $late_group $early_group $spread]
  }
}
foreach problem [lrange $problems 0 49] { puts $handle "  problem: $problem" }
if {[llength $problems] > 50} { puts $handle "  problem: [expr {[llength $problems] - 50}] more in the log" }
if {[llength $problems]} {
  set verdict "FAIL: [llength $problems] input or constraint problems"
} elseif {$over_linked} {
  set verdict "FAIL: skew over the budget of [format %.1f $budget] ps between groups with paths"
} elseif {$over} {
  set verdict "FAIL: skew over the budget of [format %.1f $budget] ps on all pairs, within it between groups with paths"
} else {
  set verdict PASS
}
puts $handle "  clock skew $corner $verdict"
close $handle

foreach problem $problems { puts "problem: $problem" }
puts "clock skew $corner $verdict"
exit [expr {$verdict ne "PASS"}]
