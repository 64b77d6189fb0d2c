# the tree on M5 with strong buffers: the platform's default clock wire is
# nearly three times as resistive
proc build_clock_tree {} {
  global clock_max_skew
  set_wire_rc -clock -layer M5
  set limits [expr {[info exists clock_max_skew] ? [list -max_skew $clock_max_skew] : {}}]
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable {*}$limits
  set_propagated_clock [all_clocks]

  # the port budgets count from the tree's mean arrival once it exists
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# setup first, then hold at every corner; the functional constraints hold
# scan_en at 0, so the shift paths join the hold repair with it released
proc repair_after_tree {hold_margin} {
  repair_design
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

# one more buffer in front of each partition's clock pin, placed beside the
# pin, for a top whose tree leaves the partitions' registers early
proc delay_partition_clocks {cell {levels sou_*}} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  foreach inst [get_cells -filter "ref_name =~ $levels"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name clkdelay
  }
  detailed_placement
  estimate_parasitics -placement
}

# a buffer placed at x y that takes the given sink pins off their net, which
# is named after it with _clk, since the netlist may not give a wire and a
# cell one name; spare flops are dont_touch, so they are released for the
# move only
proc clock_trunk_buffer {name cell x y iterms} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[lindex $iterms 0] getNet]
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    set sink [$iterm getInst]
    set kept [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $sink setDoNotTouch $kept
  }
  return $net
}

proc clock_pin_location {pin} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set box [[$block findITerm $pin] getBBox]
  list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  return $loads
}

# early and late arrival of clk at a pin at SS
proc clock_arrival_at {pin} {
  with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "clock trunk: no arrival of clk at [get_full_name $pin]" }
  list $early $late
}

# a partition's own insertion delay at SS, midway between the shortest and
# the longest clock path that its view gives for the slew at its clock pin
proc partition_insertion_delay {view slew} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
    if {![regexp $pattern $text -> template values]} { error "clock trunk: no $type in $view" }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
    if {![regexp $pattern $text -> index]} { error "clock trunk: no template $template in $view" }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index $i-1]
        set share [expr {double($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend paths $value
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

# mean clock arrival at SS of a group behind a tap: the partitions' by their
# clock pin and view, the top's own registers as the port budgets count them
proc clock_group_arrival {instances} {
  global variant
  if {$instances eq "own"} { return [mean_clock_arrival clk SS] }
  set sum 0.0
  foreach instance $instances {
    set pin [get_pins $instance/clk]
    set block [get_property [get_cells $instance] ref_name]
    lassign [clock_arrival_at $pin] early late
    set slew [get_property $pin slew_max_rise]
    set sum [expr {$sum + ($early + $late) / 2 + [partition_insertion_delay build/$block$variant/views/${block}_SS.lib $slew]}]
  }
  expr {$sum / [llength $instances]}
}

# a shared trunk for the top over slices in two rows: a hub in the central
# channel midway between the slices' clock pins, one tap for each column of
# slices between its two pins, a chain along the central and west channels to
# the admission's clock pin, and a tap beside the hub for the top's own
# registers, under which the tree builder builds the rest; the trunk is
# placed by hand, because a tree built from the port splits near its root
# and leaves most of each partition's insertion delay unshared
proc build_clock_trunk {cell delay_cell} {
  global clock_max_skew west_channel build platform
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set port_net [[$block findBTerm clk] getNet]
  set admission_box [[$block findInst u_admission] getBBox]
  set west_channel_x [expr {double([$admission_box xMax]) / $units + $west_channel / 2}]

  lassign [clock_pin_location u_slice0/clk] west_x north_y
  lassign [clock_pin_location u_slice2/clk] - south_y
  lassign [clock_pin_location u_slice1/clk] east_x
  lassign [clock_pin_location u_admission/clk] - admission_y
  set channel_y [expr {($north_y + $south_y) / 2}]
  set hub_x [expr {($west_x + $east_x) / 2}]

  set hub_net [clock_trunk_buffer clktrunk_hub $cell $hub_x $channel_y [clock_loads $port_net]]
  clock_trunk_buffer clktrunk_west $cell $west_x $channel_y \
    [list [$block findITerm u_slice0/clk] [$block findITerm u_slice2/clk]]
  clock_trunk_buffer clktrunk_east $cell $east_x $channel_y \
    [list [$block findITerm u_slice1/clk] [$block findITerm u_slice3/clk]]

  # admission: along the central channel to the west channel, then south,
  # built from the pin back to the hub
  set stops [list \
    [list [expr {($hub_x + $west_channel_x) / 2}] $channel_y] \
    [list $west_channel_x $channel_y] \
    [list $west_channel_x [expr {($channel_y + $admission_y) / 2}]]]
  set sink u_admission/clk
  for {set index [llength $stops]} {$index > 0} {incr index -1} {
    clock_trunk_buffer clktrunk_admission$index $cell {*}[lindex $stops $index-1] [list [$block findITerm $sink]]
    set sink clktrunk_admission$index/A
  }

  set own {}
  foreach iterm [clock_loads $hub_net] {
    if {![string match clktrunk_* [[$iterm getInst] getName]]} { lappend own $iterm }
  }
  clock_trunk_buffer clktrunk_top $cell $hub_x $channel_y $own
  detailed_placement

  # the tree below the trunk by the tree builder, which leaves the trunk alone
  set nets [list [$port_net getName]]
  foreach net [get_nets clktrunk_*_clk] {
    if {[get_full_name $net] ne "clktrunk_top_clk"} { lappend nets [get_full_name $net] }
  }
  foreach cell [get_cells clktrunk_*] { set_dont_touch $cell }
  set_cts_config -skip_nets $nets
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -max_skew $clock_max_skew
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # the earliest group behind a tap is made one step later for as long as
  # that narrows the spread of the groups' mean arrivals; the estimates
  # follow the extraction, since the placement's wire values put the top's
  # own tree about 20 ps later against the partitions than the routed layout
  # has it
  set_extraction_rules_file $platform/rcx_patterns.rules
  set groups [dict create clktrunk_west {u_slice0 u_slice2} clktrunk_east {u_slice1 u_slice3} \
    clktrunk_admission1 u_admission clktrunk_top own]
  set report [open $build/clock.trunk.rpt w]
  estimate_parasitics -placement
  set arrivals [dict map {tap instances} $groups { clock_group_arrival $instances }]
  for {set round 1} {$round <= 16} {incr round} {
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts $report "[join [lmap {tap arrival} $arrivals { format "%s %.1f" $tap $arrival }]] spread [format %.1f $spread]"
    set earliest [lindex [lsort -stride 2 -index 1 -real $arrivals] 0]
    set step [clock_tap_slower $earliest $delay_cell $round]
    estimate_parasitics -placement
    set trial [dict map {tap instances} $groups { clock_group_arrival $instances }]
    if {[tcl::mathfunc::max {*}[dict values $trial]] - [tcl::mathfunc::min {*}[dict values $trial]] >= $spread} {
      clock_tap_undo $step
      estimate_parasitics -placement
      break
    }
    puts $report "$earliest: [lrange $step 0 1]"
    set arrivals $trial
  }
  close $report
  foreach cell [get_cells clktrunk_*] { set_dont_touch $cell }
  detailed_placement
  estimate_parasitics -placement
}

# a group made later by one step: the threshold voltage of its tap, or of the
# delay cell in front of it, raised from SLVT to LVT and RVT, else one more
# delay cell in SLVT in front of it
proc clock_tap_slower {tap delay_cell count} {
  set block [ord::get_db_block]
  set chain [list [$block findInst $tap]]
  while 1 {
    set driver ""
    foreach iterm [[[[lindex $chain end] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clktrunk_delay* [$driver getName]]} break
    lappend chain $driver
  }
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    foreach {from to} {_SL _L _L _R} {
      if {[string match *$from $master]} {
        swap_kept_master $inst [string range $master 0 end-[string length $from]]$to
        return [list swap [$inst getName] $master]
      }
    }
  }
  set name clktrunk_delay$count
  set first [[lindex $chain end] getName]
  lassign [clock_pin_location $first/A] x y
  clock_trunk_buffer $name $delay_cell $x $y [list [$block findITerm $first/A]]
  return [list delay $name]
}

proc swap_kept_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

proc clock_tap_undo {step} {
  lassign $step kind name master
  if {$kind eq "swap"} {
    swap_kept_master [[ord::get_db_block] findInst $name] $master
  } else {
    remove_clock_trunk_buffer $name
  }
}

proc remove_clock_trunk_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set source [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  foreach iterm [clock_loads $net] {
    set sink [$iterm getInst]
    set kept [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $source
    $sink setDoNotTouch $kept
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
