source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(FLAT_OUT)/$corner
file mkdir $out
set rows {}
set unread {}

proc owner {pin} {
  global instances
  if {[$pin is_top_level_port]} { return port }
  set head [lindex [split [get_full_name $pin] /] 0]
  if {$head in $instances} { return $head }
  return top
}

proc path_class {start end} {
  if {"port" in [list $start $end]} { return "at top ports" }
  if {$start eq $end && $start ne "top"} { return "inside a partition" }
  if {$start eq "top" && $end eq "top"} { return "top logic" }
  return "across partitions"
}

proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} { return 0 }
  expr {[load_count [named_pin $name]] == 0}
}

if {$loaded && [catch {

# constraint gaps in each mode; a top input that drives nothing is no endpoint
foreach mode $modes {
  set_mode $mode
  with_output_to_variable text { check_setup -verbose }
  set gaps {}
  set heading ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)} $line -> name]} {
      set heading [string trim $line]
      dict set gaps $heading {}
    } elseif {[unread_input $name]} {
      if {$name ni $unread} { lappend unread $name }
    } else {
      dict lappend gaps $heading $name
    }
  }
  dict for {heading names} $gaps {
    if {[llength $names]} { lappend problems "$mode: $heading [llength $names] counted, first [lindex $names 0]" }
  }
}

# worst path of each endpoint, by mode and check
foreach mode $modes {
  set scene ${mode}_$corner
  foreach {check delay} {setup max hold min} {
    set report $out/$mode.$check.rpt
    close [open $report w]
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    set total 0.0
    set failing 0
    set endpoints 0
    set seen {}
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set finish [[$end vertex] pin]
      if {[dict exists $seen $finish]} continue
      dict set seen $finish 1
      incr endpoints
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      set start [$end startpoint]
      set class [path_class [owner $start] [owner $finish]]
      if {![dict exists $worst $class]} {
        dict set worst $class [list $slack [get_full_name $start] [get_full_name $finish]]
        report_checks -scenes $scene -path_delay $delay -from $start -to $finish \
          -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
      }
    }
    if {!$endpoints} { lappend problems "$mode $check: no timed endpoint" }
    lappend rows [list $mode $check $endpoints $failing $total $worst]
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
set classes {"inside a partition" "across partitions" "at top ports" "top logic"}
set negative 0
puts $handle [format "  %-6s %-6s %9s %7s %10s  %-19s %9s  %s" mode check endpoints failing "tns (ps)" class "slack" "startpoint -> endpoint"]
foreach row $rows {
  lassign $row mode check endpoints failing total worst
  if {$failing} { set negative 1 }
  set first 1
  foreach class $classes {
    if {![dict exists $worst $class]} continue
    lassign [dict get $worst $class] slack start finish
    if {$first} {
      puts $handle [format "  %-6s %-6s %9d %7d %10.1f  %-19s %9.1f  %s -> %s" $mode $check $endpoints $failing $total $class $slack $start $finish]
    } else {
      puts $handle [format "  %-6s %-6s %9s %7s %10s  %-19s %9.1f  %s -> %s" "" "" "" "" "" $class $slack $start $finish]
    }
    set first 0
  }
}
if {[llength $unloaded]} {
  puts $handle "  [llength $unloaded] drivers of nets without a load have no parasitics and are not counted: [join [lrange $unloaded 0 9] {, }]"
}
if {[llength $unread]} {
  puts $handle "  [llength $unread] top inputs drive nothing and are not counted as endpoints: [join [lrange $unread 0 9] {, }]"
}
foreach problem [lrange $problems 0 49] { puts $handle "  problem: $problem" }
if {[llength $problems] > 50} { puts $handle "  problem: [expr {[llength $problems] - 50}] more in the log" }
if {[llength $problems]} {
  set verdict "FAIL: [llength $problems] input or constraint problems"
} elseif {$negative} {
  set verdict "FAIL: negative slack"
} else {
  set verdict PASS
}
puts $handle "  flat timing $corner $verdict"
close $handle

foreach problem $problems { puts "problem: $problem" }
puts "flat timing $corner $verdict"
exit [expr {$verdict ne "PASS"}]
