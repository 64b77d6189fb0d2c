set corners {SS FF}
source flow/sou_slice/setup.tcl
source flow/common/eco_stage.tcl
