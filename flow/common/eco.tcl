proc scene_name {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# the libraries of a corner: those whose file names it, and the views that
# name no corner of the session (the register file's typical view)
proc corner_libraries {corner} {
  global corners
  set files {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    set tail [file tail $file]
    set named [lmap other $corners { if {[regexp "_${other}(_|\\.)" $tail]} { set other } else continue }]
    if {$corner in $named || ![llength $named]} { lappend files $file }
  }
  lsort -unique $files
}

# the shift mode gets scenes of its own beside the functional mode's corners,
# so that each mode is timed with its own constraints in one session
proc define_modes {} {
  global corners
  set_mode func
  set_mode shift
  foreach corner $corners {
    define_scene [scene_name shift $corner] -mode shift -liberty [corner_libraries $corner]
  }
  set_mode func
}

# read after the parasitics, so that the port budgets count from the mean
# clock arrival on extracted wires, as sign-off counts them
proc read_mode_constraints {} {
  set ::clock_tree_built 1
  foreach mode {func shift} {
    with_output_to_variable messages { read_sdc -mode $mode [constraint_file $mode] }
    puts -nonewline $messages
    if {[regexp {not found} $messages]} { error "constraints: a name in the $mode constraints matches nothing" }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc corner_files {file} {
  global corners
  set files {}
  foreach corner $corners { dict set files $corner $file }
  return $files
}

proc read_scene_parasitics {files} {
  global corners
  foreach corner $corners {
    foreach mode {func shift} { read_spef -corner [scene_name $mode $corner] [dict get $files $corner] }
  }
}

# sign-off's extraction where sign-off has judged this very DEF, else the
# flow's own extraction of it: {description {corner file}}
proc layout_parasitics {} {
  global block build corners
  set signoff build/signoff/[file tail $build]
  set files {}
  foreach corner $corners { dict set files $corner $signoff/parasitics/$corner.spef }
  set present [file exists $signoff/layout/final.def]
  foreach file [dict values $files] { if {![file exists $file]} { set present 0 } }
  if {$present && ![catch {exec cmp -s $signoff/layout/final.def $build/final.def}]} {
    return [list "sign-off's extraction of this layout, $signoff/parasitics/{[join $corners ,]}.spef" $files]
  }
  list "the flow's extraction $build/final.spef, since sign-off has no extraction of this layout" [corner_files $build/final.spef]
}

# the result is measured on the flow's extraction, so the start is measured
# on it too where sign-off's was read
proc flow_extraction_lines {files} {
  global build
  set flow [corner_files $build/final.spef]
  if {$files eq $flow} { return {} }
  read_scene_parasitics $flow
  set lines [slack_lines before_on_flow_extraction [mode_slacks]]
  read_scene_parasitics $files
  return $lines
}

# worst slack and failing endpoints of one side of one scene
proc scene_slack {scene side} {
  set worst ""
  set failing {}
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { lappend failing [get_full_name [get_property $path endpoint]] }
  }
  if {$worst eq ""} { error "timing: scene $scene has no $side path" }
  list [format %.1f $worst] [llength [lsort -unique $failing]]
}

# setup at SS and hold at FF in each mode: {mode {setup_ps setup_failing hold_ps hold_failing}}
proc mode_slacks {} {
  set slacks {}
  foreach mode {func shift} {
    dict set slacks $mode [concat [scene_slack [scene_name $mode SS] max] [scene_slack [scene_name $mode FF] min]]
  }
  return $slacks
}

proc failing_endpoints {slacks} {
  set count 0
  dict for {mode figures} $slacks { incr count [expr {[lindex $figures 1] + [lindex $figures 3]}] }
  return $count
}

proc slack_lines {label slacks} {
  set lines {}
  dict for {mode figures} $slacks {
    lassign $figures setup setup_failing hold hold_failing
    lappend lines "$label $mode setup_SS_ps $setup failing $setup_failing hold_FF_ps $hold failing $hold_failing"
  }
  return $lines
}

# every cell but the fill: {name {master x_um y_um orient}}
proc cell_snapshot {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set place [lmap value [$inst getLocation] { format %.3f [expr {double($value) / $units}] }]
    dict set cells [$inst getName] [list $master {*}$place [$inst getOrient]]
  }
  return $cells
}

# the pins of every signal and clock net: {name {inst/pin ... port ...}}
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# cells added, removed, resized and moved against a snapshot
proc cell_changes {start} {
  set now [cell_snapshot]
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name place} $now {
    if {![dict exists $start $name]} {
      dict lappend changes added [list $name {*}$place]
      continue
    }
    set old [dict get $start $name]
    if {[lindex $old 0] ne [lindex $place 0]} { dict lappend changes resized [list $name [lindex $old 0] [lindex $place 0]] }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} { dict lappend changes moved [list $name {*}[lrange $old 1 2] {*}[lrange $place 1 2]] }
  }
  dict for {name place} $start {
    if {![dict exists $now $name]} { dict lappend changes removed [list $name [lindex $place 0]] }
  }
  return $changes
}

# cells that the repair added, sized or moved are legalized around the
# others, which are locked for the step and placed again after it
proc place_changed_cells {start} {
  set locked {}
  dict for {name place} [cell_snapshot] {
    if {![dict exists $start $name] || [dict get $start $name] ne $place} continue
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# nets whose pins changed, or whose cells were added, resized or moved
proc touched_nets {start_nets changes} {
  set block [ord::get_db_block]
  set names {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} { lappend names $name }
  }
  foreach kind {added resized moved} {
    foreach entry [dict get $changes $kind] {
      foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend names [$net getName] }
      }
    }
  }
  lsort -unique $names
}

proc remove_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# the final layout stands as the ECO's result; a copy keeps the date of its
# source, which would leave it older than the stage's own inputs
proc keep_final_layout {} {
  global build
  foreach kind {def v spef} {
    file copy -force $build/final.$kind $build/eco.$kind
    file mtime $build/eco.$kind [clock seconds]
  }
}

proc write_eco_report {file lines changes} {
  set out [open $file w]
  foreach line $lines { puts $out $line }
  foreach kind {added resized moved removed} {
    set entries [dict get $changes $kind]
    puts $out "cells_$kind [llength $entries]"
    foreach entry [lsort -index 0 $entries] { puts $out "  $kind $entry" }
  }
  close $out
}
