proc define_tracks {} {
  global platform signal_layers
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers
}

proc place_taps {row_halo} {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# partitions own M1 to M6; the M6 straps become pins that the top's M7 lands on
proc build_partition_grid {{strap_pitch 5.4}} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # register files: their M4 supply bars meet the M5 straps that cross them
  define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE
  add_pdn_connect -grid register_files -layers {M4 M5}
  pdngen
}

# the top owns M7 to M9: M7 lands on the partitions' M6 pins and drops to the
# rails of its own rows, M8 and M9 spread the supply from above
proc build_top_grid {partitions} {
  global top_strap_pitch
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  # the sign-off solver feeds each partition at the middle of its M6 pin
  # straps, so M7 lands on them every 5.4 um and M8 and M9 gather it every
  # 10.8 um; at twice these pitches the drop there was 4.3%
  set pitch 10.8
  set offset 5.4
  if {[info exists top_strap_pitch]} {
    set pitch $top_strap_pitch
    set offset [expr {$top_strap_pitch / 2}]
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch $pitch -offset $offset
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers {M1 M2}
  # the V6 cuts of the stack keep the deck's spacing only at this pitch
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  # the V8 cuts likewise
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
  pdngen
}
