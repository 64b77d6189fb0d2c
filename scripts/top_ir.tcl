set design $::env(TOP_IR_DESIGN)
set layout $::env(TOP_IR_DEF)
set constraints $::env(TOP_IR_SDC)
set build $::env(TOP_IR_BUILD)
set runs $::env(TOP_IR_RUNS)
set supply $::env(TOP_IR_SUPPLY)
set limit $::env(TOP_IR_LIMIT)
set out $::env(TOP_IR_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set allowed [expr {[info exists ::env(TOP_IR_ALLOWED_MESSAGES)] ? $::env(TOP_IR_ALLOWED_MESSAGES) : {}}]
file mkdir $out

set problems {}
set lines {}
set rails {}
set analysed 0

# every warning of a step fails the check, except the codes that the tool's
# make include allows, and an error stops it
proc run_step {label script} {
  global allowed problems step_script step_status step_result
  # the body runs in the global scope in one tool and in this one in the other
  set step_script $script
  with_output_to_variable text { set ::step_status [catch { uplevel #0 $::step_script } ::step_result] }
  puts -nonewline $text
  set found {}
  foreach line [split $text \n] {
    if {![regexp -nocase {warning|error} $line]} continue
    set excused 0
    foreach code $allowed { if {[string first $code $line] >= 0} { set excused 1 } }
    if {!$excused} { lappend found "$label: [string trim $line]" }
  }
  lappend problems {*}[lrange $found 0 9]
  if {[llength $found] > 10} { lappend problems "$label: [expr {[llength $found] - 10}] more warnings in the log" }
  if {$step_status} { error "$label: $step_result" }
  return $text
}

proc require_file {path} {
  if {![file readable $path]} { error "missing $path" }
  return $path
}

# the partition's power from its own sign-off run: the run must be of that
# partition, or of a variant of it, and its power check must have passed
proc run_power {partition report} {
  set handle [open [require_file $report]]
  set text [read $handle]
  close $handle
  if {![regexp {"name":\s*"([^"]*)"} $text -> name] || ![regexp "^$partition\(-\[a-z0-9\]+\)?\$" $name]} {
    error "$report is not a sign-off run of $partition"
  }
  if {![regexp {"figures":\s*\{([^\}]*)\}} $text -> figures]
      || ![regexp {"power_mw":\s*([-+0-9.eE]+)\s*[,\n]} $figures -> power]
      || ![string is double -strict $power] || $power <= 0} {
    error "$report gives no power_mw"
  }
  if {![regexp {"power":\s*\{\s*"status":\s*"([a-z]+)"} $text -> status] || $status ne "pass"} {
    error "$report: the power check did not pass"
  }
  return [list $power $text]
}

# whether the sign-off run was made on the layout that the partition's
# abstract now comes from
proc same_layout {partition text} {
  global build
  set layout $build/$partition/eco.def
  if {![file readable $layout]} { return "layout not found" }
  set digest [lindex [exec sha256sum $layout] 0]
  # a variant's run names its own folder (build/sou_slice-lp/eco.def), so
  # the digest decides
  if {[regexp "\"\[^\"\]*$partition\[^\"/\]*/eco.def\":\\s*\"$digest\"" $text]} { return "same layout" }
  return "an earlier layout"
}

# worst drop of a rail, from the solver's report
proc analyze_rail {net} {
  global out
  set text [run_step "grid $net" [list analyze_power_grid -net $net \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt]]
  if {![regexp {Worstcase IR drop:\s*([-+0-9.eE]+)\s*V} $text -> drop]
      || ![regexp {Percentage drop\s*:\s*([-+0-9.eE]+)\s*%} $text -> percent]
      || ![regexp {Total power\s*:\s*([-+0-9.eE]+)\s*W} $text -> total]} {
    error "grid $net: no drop reported"
  }
  list $drop $percent $total
}

# drop at each instance's supply pins, from the solver's voltage file
proc pin_drops {net voltage} {
  global out
  set drops {}
  set handle [open $out/$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$voltage > 0 ? $voltage - $volts : $volts}]
    dict set drops $instance [list $drop $x $y]
  }
  close $handle
  return $drops
}

if {[catch {

# partitions' power, each from its own sign-off run
set partition_power {}
dict for {partition report} $runs {
  lassign [run_power $partition $report] power text
  dict set partition_power $partition $power
  lappend lines [format "  %-14s %7.2f mW from %s (%s)" $partition $power $report [same_layout $partition $text]]
}

# abstracts: the kit's cells and register file, then each partition
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef] {
  run_step "lef" [list read_lef [require_file $platform/lef/$file]]
}
dict for {partition report} $runs {
  run_step "lef $partition" [list read_lef [require_file $build/$partition/views/$partition.lef]]
}

# typical corner only: power and drop are judged at TT, so no other corner is read
set library $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    run_step "liberty" [list read_liberty [require_file $library/asap7sc7p5t_$name]]
  }
}
run_step "liberty" [list read_liberty [require_file $library/fakeregfile_128x64.lib]]
dict for {partition report} $runs {
  run_step "liberty $partition" [list read_liberty [require_file $build/$partition/views/${partition}_TT.lib]]
}

run_step "layout" [list read_def [require_file $layout]]
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "$layout holds [$block getName], not $design" }
run_step "constraints" [list read_sdc [require_file $constraints]]

# every hardened block of the layout is a partition with a sign-off run, and
# every partition has an instance
set instances {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    if {![dict exists $runs [$master getName]]} {
      lappend problems "[$instance getName]: [$master getName] has no sign-off run"
      continue
    }
    dict set instances [$instance getName] [$master getName]
  }
}
dict for {partition report} $runs {
  if {$partition ni [dict values $instances]} { lappend problems "no instance of $partition in $layout" }
}

# a cell without a timing view has no power: allowed only where no signal
# net reaches it (taps and fill)
foreach instance [get_cells *] {
  if {[$instance liberty_cell] ne "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin net] ne "NULL"} {
      lappend problems "[get_full_name $instance] has no timing view but connected pins"
      break
    }
  }
}

# the top's own cells at the timer's default activity: every input toggles
# 0.1 times a clk cycle at a duty of 0.5, propagated through the logic
set_power_activity -input -activity 0.1 -duty 0.5
set corner [expr {[llength [info commands sta::cmd_corner]] ? [sta::cmd_corner] : [sta::cmd_scene]}]
set own_power 0.0
foreach instance [get_cells *] {
  if {[dict exists $instances [get_full_name $instance]]} continue
  set own_power [expr {$own_power + [lindex [sta::instance_power $instance $corner] 3]}]
}
set own_power [expr {1e3 * $own_power}]

# each partition copy draws its own run's power, which counts its register
# files at the specification's 1.5 mW each
set partitions_power 0.0
dict for {instance partition} $instances {
  set power [dict get $partition_power $partition]
  set partitions_power [expr {$partitions_power + $power}]
  set_pdnsim_inst_power -inst $instance -power [expr {1e-3 * $power}]
}
set expected_power [expr {$own_power + $partitions_power}]

# wire resistance: the platform's values, and M8 and M9, which it leaves at
# zero, at the value that the sign-off command takes
source $platform/setRC.tcl
with_output_to_variable rc_text { report_layer_rc }
set rc_note "the platform's"
foreach layer {M8 M9} {
  if {![regexp "\\m$layer\\s*\\|\\s*(\[-+0-9.eE\]+)" $rc_text -> resistance]} { error "no resistance reported for $layer" }
  if {$resistance == 0} {
    set_layer_rc -layer $layer -resistance 0.01
    append rc_note ", $layer 0.01 kohm/um"
  }
}

# the rails are fed over the top's M9 grid pins, the die's supply pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set worst 0.0
foreach {net voltage} [list VDD $supply VSS 0.0] {
  if {[catch { analyze_rail $net } result]} {
    lappend problems $result
    lappend rails "$net: not analysed: FAIL"
    continue
  }
  lassign $result drop percent total
  incr analysed
  set percent [expr {100.0 * $drop / $supply}]
  if {abs(1e3 * $total - $expected_power) > 0.01 * $expected_power} {
    lappend problems [format "grid %s: the solver took %.2f mW, not the %.2f mW set" $net [expr {1e3 * $total}] $expected_power]
  }
  set pins [pin_drops $net $voltage]
  set at_partitions {}
  dict for {instance partition} $instances {
    if {![dict exists $pins $instance]} {
      lappend problems "grid $net: no voltage at the pins of $instance"
      continue
    }
    lassign [dict get $pins $instance] pin_drop
    lappend at_partitions [format "%s %.2f mV (%.3f %%)" $instance [expr {1e3 * $pin_drop}] [expr {100.0 * $pin_drop / $supply}]]
  }
  set worst_pin ""
  set worst_pin_drop -1.0
  dict for {instance entry} $pins {
    lassign $entry pin_drop x y
    if {$pin_drop > $worst_pin_drop} {
      set worst_pin_drop $pin_drop
      set worst_pin "$instance ($x, $y)"
    }
  }
  if {$worst_pin_drop > $drop} {
    set drop $worst_pin_drop
    set percent [expr {100.0 * $drop / $supply}]
  }
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$percent > $worst} { set worst $percent }
  lappend rails [format "%s: worst drop %.2f mV, %.3f %% of %.2f V (at most %.2f %%), worst pin %s: %s" \
    $net [expr {1e3 * $drop}] $percent $supply $limit $worst_pin $verdict]
  lappend rails "  at the partitions' pins: [join $at_partitions {, }]"
}

} message]} {
  lappend problems $message
}

# summary
set failed [expr {[llength $problems] > 0}]
set handle [open $out/summary.txt w]
puts $handle "top grid static drop of $design at TT"
if {[info exists expected_power]} {
  puts $handle [format "power: %.2f mW, partitions %.2f mW and the top's own cells %.3f mW (timer, inputs at 0.1 transitions a cycle, duty 0.5)" \
    $expected_power $partitions_power $own_power]
}
foreach line $lines { puts $handle $line }
if {[info exists rc_note]} { puts $handle "resistance: $rc_note" }
foreach line $rails {
  puts $handle $line
  if {[string match "*: FAIL" $line]} { set failed 1 }
}
foreach problem $problems { puts $handle "problem: $problem" }
if {![llength $rails]} { set failed 1 }
puts $handle [format "top grid drop %s%s" [expr {$failed ? "FAIL" : "PASS"}] \
  [expr {$analysed ? [format " (worst %.3f %%)" $worst] : ""}]]
close $handle

set handle [open $out/summary.txt]
puts -nonewline [read $handle]
close $handle
if {$failed} { exit 1 }
