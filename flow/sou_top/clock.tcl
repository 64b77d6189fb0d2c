set corners {SS FF}
source flow/sou_top/setup.tcl
source flow/common/clock.tcl
load_stage place

# the partitions' clock pins are sinks whose views give the tree inside them,
# so the tree builder balances each partition's own insertion delay against
# the top's registers and the other partitions
build_clock_tree
repair_after_tree $hold_margin

check_setup -verbose
report_stage clock
report_paths clock
report_clock_skew -include_internal_latency > $build/clock.skew.rpt
foreach corner $corners {
  report_clock_latency -include_internal_latency -corner $corner >> $build/clock.skew.rpt
}
write_def $build/clock.def
