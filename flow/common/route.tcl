# clocks as built, with the port budgets counted from the tree's mean arrival
proc time_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# the functional constraints hold scan_en at 0, so the shift paths join the
# hold repair with it released
proc repair_hold {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# overflowing gcell edges, one marker each in the congestion report, which the
# router writes only when some edge overflows
proc route_globally {report} {
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  overflow_count $report
}

proc overflow_count {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*bbox} [read $file]]
  close $file
  return $count
}

proc extraction_rules {} {
  global platform
  return $platform/rcx_patterns.rules
}

proc corner_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [format %.1f $worst]
}

# every corner, and hold also with scan_en released for the shift paths
proc report_corners {stage} {
  global build corners
  set out [open $build/$stage.corners.rpt w]
  foreach corner $corners {
    puts $out "$corner setup_ps [corner_slack $corner max] hold_ps [corner_slack $corner min]"
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner $corners {
    puts $out "$corner hold_with_scan_ps [corner_slack $corner min]"
  }
  set_case_analysis 0 [get_ports scan_en]
  close $out
}
