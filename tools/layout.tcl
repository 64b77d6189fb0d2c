# Procedures of the layout flow that use laypnr's own commands. The stage
# scripts in flow/ call them by these names; another router provides its own.

# markers that the router's checker finds in the wiring as it stands
proc count_route_markers {report} {
  detailed_route -check_only -output_drc $report
  drt::detailed_route_num_drvs
}

# setup, hold and limits repaired on extracted wires, with routing after each
# round; the markers left are mended where the router can
proc repair_on_routes {hold_margin rules report} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -hold_margin $hold_margin -route_args [list -output_drc $report]
  if {[count_route_markers $report]} { finish_route }
  count_route_markers $report
}

# repairs on a top over hardened blocks: no buffers against crosstalk into or
# over the blocks, which no limit of the specification asks for and which
# crowd the channels
proc limit_top_repairs {} {
  set_signoff_parts -noise_cures 0
}
