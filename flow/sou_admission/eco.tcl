set corners {SS FF}
source flow/sou_admission/setup.tcl
source flow/common/eco_stage.tcl
