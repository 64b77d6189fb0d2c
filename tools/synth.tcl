# gatesyn tools/synth.tcl TOP OUT_DIR SDC [BLOCK ...]
# BLOCK names a hardened partition that stays an instance; its routed view at
# the slow corner is read from OUT_DIR/../BLOCK/views/BLOCK_SS.lib, or for a
# variant's OUT_DIR (sou_top-compact) from OUT_DIR/../BLOCK-compact/views.

lassign $argv top out sdc
set blocks [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS

set_thread_count 4

# standard cells first: they set ps and fF for the constraints
foreach vt {R L} {
  set tag [dict get {R RVT L LVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
set variant ""
regexp -- {-[a-z0-9]+$} [file tail $out] variant
foreach block $blocks {
  read_liberty [file join [file dirname $out] $block$variant views ${block}_$corner.lib]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# every functional flop is DFFHQNx1, which the flow swaps for SDFHx1 after the
# floorplan, except the register bridge's two flops with an asynchronous
# clear, which become DFFASRHQNx1 and join no chain; the kit cells that the
# RTL instantiates stay as written
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* SDF* ICG*
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set rtl [lsort [glob rtl/*.sv]]
foreach block $blocks {
  read_rtl -blackbox $block
}
read_rtl -top $top $rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium

file mkdir $out
report_results > $out/synth.results.rpt
report_cell_usage > $out/synth.cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/synth.timing.rpt
report_self_check > $out/synth.selfcheck.rpt
write_netlist $out/synth.v
