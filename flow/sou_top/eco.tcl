set corners {SS FF}
source flow/sou_top/setup.tcl
source flow/common/eco_stage.tcl
