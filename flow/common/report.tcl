# figures of a stage, as name value lines in build/<level>/<stage>.metrics
proc report_stage {stage {extra {}}} {
  global build
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set area_unit [expr {double($units) * $units}]

  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macros 0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set lvt 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $area_unit}]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match FILLER* $name]} {
      continue
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_L $name]} { incr lvt }
      if {[string match *_SL $name]} { incr slvt }
      if {[regexp {^(DFF|SDF)} $name]} { incr flops }
      if {[string match SDF* $name]} { incr scan_flops }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $area_unit}]

  set figures [dict create \
    cells $cells cell_area_um2 [format %.1f $cell_area] \
    macros $macros macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    flops $flops scan_flops $scan_flops \
    lvt_pct [format %.1f [expr {$cells ? 100.0 * $lvt / $cells : 0}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
  if {[llength [all_clocks]]} {
    dict set figures worst_slack_ps [format %.1f [sta::worst_slack -max]]
    dict set figures tns_ps [format %.1f [sta::total_negative_slack -max]]
    dict set figures hold_slack_ps [format %.1f [sta::worst_slack -min]]
  }
  set figures [dict merge $figures $extra]

  set out [open $build/$stage.metrics w]
  dict for {name value} $figures { puts $out "$name $value" }
  close $out
  dict for {name value} $figures { puts "$stage $name $value" }
}

proc report_paths {stage} {
  global build
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/$stage.paths.rpt
  report_checks -path_delay max -group_path_count 200 -format end > $build/$stage.ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.drv.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $build/$stage.hold.rpt
}

# an unconstrained endpoint or an unconnected supply pin stops the flow
proc require_constrained {} {
  with_output_to_variable messages { check_setup -verbose }
  puts -nonewline $messages
  if {[string match *Warning* $messages]} { error "constraints: check_setup is not clean" }
}

proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "supplies: $open supply pins are unconnected" }
}
