set core_utilization 0.53
set core_margin 1.0
set macro_halo 2.0
set pin_edges {
  west  {in_data*}
  south {clk scan_en scan_in* scan_out*}
}
set signal_layers M2-M6
set synchronizer_pattern {u_stage[12]$}
set scan_chains {
  {clk scan_in[0] scan_out[0]}
}
