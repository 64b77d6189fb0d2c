set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set partitions $::env(HANDOFF_PARTITIONS)
set what $::env(HANDOFF_READ)
set result_file $::env(HANDOFF_RESULT)
# the views at every corner, a mode in one session a corner as sign-off times it
set corners {SS TT FF}
if {$what ne "views"} {
  lassign [split $what .] mode corners
  if {$corners ni {SS TT FF}} { error "HANDOFF_READ is $what, not views or MODE.CORNER" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

set problems {}
set figures {}

# a step that prints any warning or error fails the read-back
proc step {label script} {
  global problems
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $script } result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    lappend problems "$label: $result"
    return 0
  }
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} { lappend problems "$label: [string trim $line]" }
  }
  return 1
}

proc require {path} {
  global problems
  if {![file readable $path]} { lappend problems "missing $path" }
  return $path
}

# the kit, whose own messages are not the hand-off's, with SLVT for the speed grade
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

if {$what eq "views"} {
  # the level's own abstract and Liberty, linked as one instance of a shell
  set lef [require $folder/$level/$level.lef]
  step "$level.lef" [list read_lef $lef]
  foreach corner $corners {
    set lib [require $folder/$level/${level}_$corner.lib]
    step [file tail $lib] [list read_liberty -corner $corner $lib]
  }
  set shell [file normalize $folder/.${level}_shell.v]
  set handle [open $shell w]
  puts $handle "module ${level}_shell ();\n  $level u_view ();\nendmodule"
  close $handle
  step "link of $level as a block" [list read_verilog $shell]
  step "link of $level as a block" [list link_design ${level}_shell]
  file delete $shell
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    lappend problems "$level.lef: no block named $level"
  } else {
    lappend figures "lef_pins=[llength [$master getMTerms]]"
  }
  foreach corner $corners {
    if {[llength [get_lib_cells -quiet ${level}_$corner/$level]] != 1} { lappend problems "${level}_$corner.lib: no cell $level" }
  }
} else {
  # the level's netlist linked against the kit and the partitions' views,
  # sign-off's extraction and the mode's constraints of the corner
  foreach block $partitions {
    step "$block.lef" [list read_lef [require $folder/$block/$block.lef]]
    foreach corner $corners {
      step "${block}_$corner.lib" [list read_liberty -corner $corner [require $folder/$block/${block}_$corner.lib]]
    }
  }
  step "$level.v" [list read_verilog [require $folder/$level/$level.v]]
  step "link of $level.v" [list link_design $level]
  foreach corner $corners {
    step "${level}_$corner.spef" [list read_spef -corner $corner [require $folder/$level/${level}_$corner.spef]]
  }
  set sdc [require $folder/$level/${level}_$corners.$mode.sdc]
  if {[step [file tail $sdc] [list read_sdc $sdc]] && ![llength $problems]} {
    foreach corner $corners {
      lappend figures [format "setup_%s=%.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
      lappend figures [format "hold_%s=%.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
  }
}

set handle [open $result_file w]
if {[llength $problems]} {
  puts $handle "FAIL [join $problems { | }]"
} else {
  puts $handle "PASS [join $figures { }]"
}
close $handle
foreach problem $problems { puts "handoff read-back: $problem" }
if {[llength $problems]} { exit 1 }
