# netlist of a placed or routed level: NETLIST_DEF in, NETLIST_OUT out, the abstracts of
# the partitions that it holds in NETLIST_LEFS, and the output ports that match
# NETLIST_DROP taken off with nothing else changed
source flow/common/platform.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach abstract [expr {[info exists ::env(NETLIST_LEFS)] ? $::env(NETLIST_LEFS) : ""}] {
  read_lef $abstract
}
read_def $::env(NETLIST_DEF)

set patterns [expr {[info exists ::env(NETLIST_DROP)] ? $::env(NETLIST_DROP) : ""}]
foreach pattern $patterns {
  set dropped 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getIoType] eq "OUTPUT"} {
      odb::dbBTerm_destroy $port
      incr dropped
    }
  }
  if {!$dropped} { error "netlist: no output port matches $pattern" }
}

# tap and fill cells carry no signal and no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(NETLIST_OUT)
