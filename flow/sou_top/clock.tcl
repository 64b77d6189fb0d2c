set corners {SS FF}
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/common/clock.tcl
load_stage place

# the partitions' clock pins are sinks whose views give the tree inside them,
# so the tree builder balances each partition's own insertion delay against
# the top's registers and the other partitions
if {[info exists clock_trunk]} {
  build_clock_trunk {*}$clock_trunk
} else {
  build_clock_tree
}
if {[info exists partition_clock_buffer]} {
  delay_partition_clocks $partition_clock_buffer [expr {[info exists partition_clock_levels] ? $partition_clock_levels : "sou_*"}]
}
repair_after_tree $hold_margin

check_setup -verbose
report_stage clock
report_paths clock
report_clock_skew -include_internal_latency > $build/clock.skew.rpt
foreach corner $corners {
  report_clock_latency -include_internal_latency -corner $corner >> $build/clock.skew.rpt
}

# late arrival at each partition's clock pin, to add to the insertion delay
# that its view gives, against the top's own clk registers
set out [open $build/clock.balance.rpt w]
foreach inst [get_cells -filter "ref_name =~ sou_*"] {
  set pin [get_pins [get_full_name $inst]/clk]
  puts $out "[get_full_name $inst] clk_pin_ps [format %.1f [get_property $pin arrival_max_rise]]"
}
dict for {region patterns} $regions {
  set arrivals {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_register_clock == 1"] {
      if {[get_name [get_property $pin clocks]] eq "clk"} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out "$region registers [llength $arrivals] min_ps [format %.1f [lindex $arrivals 0]] mean_ps [format %.1f $mean] max_ps [format %.1f [lindex $arrivals end]]"
}
close $out
write_def $build/clock.def
