# the tree on M5 with strong buffers: the platform's default clock wire is
# nearly three times as resistive
proc build_clock_tree {} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable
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
