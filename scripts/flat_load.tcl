set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set modes $::env(FLAT_MODES)
set build $::env(FLAT_BUILD)
set signoff_runs $::env(FLAT_SIGNOFF)
set constraints $::env(FLAT_CONSTRAINTS)
set allowed [expr {[info exists ::env(FLAT_ALLOWED_MESSAGES)] ? $::env(FLAT_ALLOWED_MESSAGES) : {}}]
# with a top's wire estimates, the timer's count of nets without parasitics
# (STA-3366) is allowed, since every such net is judged one by one below
if {[info exists ::env(FLAT_TOP_STAGE)] && $::env(FLAT_TOP_STAGE) ne ""} { lappend allowed STA-3366 }

set problems {}
set sources {}
set instances {}
set unloaded {}
set tied {}

# every warning of a read step fails the run, except the codes that the
# tool's make include allows, and an error stops it
proc read_step {label script} {
  global allowed problems
  with_output_to_variable text { set status [catch { uplevel #0 $script } result] }
  puts -nonewline $text
  if {$status} { error "$label: $result" }
  foreach line [split $text \n] {
    if {![regexp -nocase {warning|error} $line]} continue
    set excused 0
    foreach code $allowed { if {[string first $code $line] >= 0} { set excused 1 } }
    if {!$excused} { lappend problems "$label: [string trim $line]" }
  }
  return $result
}

proc require_file {path} {
  global problems
  if {![file readable $path]} { lappend problems "missing $path" }
  return $path
}

# a sign-off run's own export and extraction serve where that run was made on
# the very layout that the flow left; otherwise the flow's netlist and SPEF;
# FLAT_TOP_STAGE takes the top's netlist and wire estimates from an earlier
# stage, written by the flow's stage_parasitics.tcl
proc level_sources {level} {
  global build signoff_runs corner top
  if {$level eq $top && [info exists ::env(FLAT_TOP_STAGE)] && $::env(FLAT_TOP_STAGE) ne ""} {
    set stage $::env(FLAT_TOP_STAGE)
    return [list $build/$level/$stage.v $build/$level/$stage.spef "estimates at $stage"]
  }
  set layout $build/$level/eco.def
  if {[file readable $layout]} {
    set digest [lindex [exec sha256sum $layout] 0]
    set runs [concat [glob -nocomplain -type d $signoff_runs/$level] \
      [lsort [glob -nocomplain -type d $signoff_runs/$level-*]]]
    foreach run $runs {
      if {![file readable $run/report.json]} continue
      set handle [open $run/report.json]
      set report [read $handle]
      close $handle
      set pattern "\"\[^\"\]*/eco.def\": \"$digest\""
      if {[regexp $pattern $report] && [file readable $run/parasitics/$corner.spef] && [file readable $run/layout/final.v]} {
        return [list $run/layout/final.v $run/parasitics/$corner.spef "sign-off extraction of $run"]
      }
    }
  }
  return [list $build/$level/eco.v $build/$level/eco.spef "flow extraction"]
}

# loads of a pin's net, across the hierarchy
proc load_count {pin} {
  set loads 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load]} { incr loads }
  }
  $others finish
  return $loads
}

# a driver whose net a tie cell holds constant, directly or through buffers
proc tie_output {pin} {
  for {set step 0} {$step < 8} {incr step} {
    if {$pin eq "" || [$pin is_top_level_port]} { return 0 }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} { return 0 }
    if {[string match TIE* [$cell name]]} { return 1 }
    if {![string match BUF* [$cell name]]} { return 0 }
    set input [get_pins -quiet [get_full_name [$pin instance]]/A]
    set pin ""
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input]] {
      if {[get_property $other direction] eq "output"} { set pin $other }
    }
  }
  return 0
}

# a pin by its full name, the top's ports included
proc named_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [[sta::top_instance] find_pin $name] }
  return $pin
}

set loaded 0
if {[catch {

# cell libraries of the corner, every threshold voltage
set library $::env(FLAT_LIBRARY)
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    lappend libraries [require_file $library/asap7sc7p5t_$name]
  }
}
# the register file has a typical view only, derated in the constraints
lappend libraries [require_file $library/fakeregfile_128x64.lib]
foreach file $libraries { read_step "liberty" [list read_liberty $file] }

# netlists of the top and of every partition
dict for {level copies} $partitions { lappend instances {*}$copies }
foreach level [concat [dict keys $partitions] $top] {
  lassign [level_sources $level] netlist spef origin
  dict set sources $level [list [require_file $netlist] [require_file $spef] $origin]
}
if {[llength $problems]} { error "inputs missing" }
dict for {level files} $sources { read_step "netlist $level" [list read_verilog [lindex $files 0]] }
if {![read_step "link" [list link_design $top]]} { error "$top did not link" }

# a cell without a timing view is only allowed where nothing connects to it
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin net] ne "NULL"} {
      lappend problems "[get_full_name $instance] has no timing view but connected pins"
      break
    }
  }
}

# one scene for each mode at this corner
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# parasitics: each partition copy by its hierarchical path, then the top
dict for {level copies} $partitions {
  foreach copy $copies { read_step "parasitics $copy" [list read_spef -path $copy [lindex [dict get $sources $level] 1]] }
}
read_step "parasitics $top" [list read_spef [lindex [dict get $sources $top] 1]]

# parasitics read before the scenes exist reach only the first one, so every
# scene is checked for wire capacitance at each level
foreach scene [sta::scenes] {
  foreach level [concat $instances [list ""]] {
    set pattern [expr {$level eq "" ? "*" : "$level/*"}]
    set wire 0.0
    foreach net [lrange [get_nets -quiet $pattern] 0 199] {
      set wire [expr {$wire + [$net wire_capacitance $scene max]}]
    }
    if {$wire <= 0} { lappend problems "[$scene name]: no wire capacitance on the nets of [expr {$level eq {} ? $top : $level}]" }
  }
}

# constraints after the tree: port delays count from the mean arrival at the
# registers of every level
set ::clock_tree_built 1
foreach mode $modes {
  read_step "constraints $mode" [list read_sdc -mode $mode [require_file $constraints/$top.$mode.sdc]]
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# unannotated drivers, except those of nets that nothing reads
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [named_pin $name]
  if {[info exists ::env(FLAT_TOP_STAGE)] && $::env(FLAT_TOP_STAGE) ne "" && [tie_output $pin]} {
    # the wire estimator leaves out nets that a tie cell holds constant
    lappend tied $name
  } elseif {[load_count $pin]} {
    lappend problems "no parasitics on the net of $name"
  } else {
    lappend unloaded $name
  }
}

set loaded 1
} error]} {
  lappend problems "stopped: $error"
}
