# Command of the top's static drop check (scripts/top_ir.tcl), which stands in
# for the sign-off command's power and ir checks at the top: laypnr reads the
# routed top with the partitions' abstracts and solves each rail.

TOP_IR = laypnr -threads 4 -exit

TOP_IR_DESIGN ?= sou_top
TOP_IR_DEF ?= build/sou_top/eco.def
TOP_IR_SDC ?= constraints/sou_top.func.sdc
TOP_IR_BUILD ?= build
# each partition with the sign-off run whose power its copies draw
TOP_IR_RUNS ?= sou_slice build/signoff/sou_slice/report.json sou_admission build/signoff/sou_admission/report.json
TOP_IR_SUPPLY ?= 0.7
TOP_IR_LIMIT ?= 2.0
TOP_IR_OUT ?= build/top_ir
TOP_IR_ENV = TOP_IR_DESIGN='$(TOP_IR_DESIGN)' TOP_IR_DEF='$(TOP_IR_DEF)' TOP_IR_SDC='$(TOP_IR_SDC)' \
  TOP_IR_BUILD='$(TOP_IR_BUILD)' TOP_IR_RUNS='$(TOP_IR_RUNS)' TOP_IR_SUPPLY='$(TOP_IR_SUPPLY)' \
  TOP_IR_LIMIT='$(TOP_IR_LIMIT)' TOP_IR_OUT='$(TOP_IR_OUT)'

# a run that ends without its summary fails
.PHONY: top-ir
top-ir: scripts/top_ir.tcl
	@mkdir -p $(TOP_IR_OUT)
	@rm -f $(TOP_IR_OUT)/summary.txt
	@$(TOP_IR_ENV) $(TOP_IR) scripts/top_ir.tcl > $(TOP_IR_OUT)/top_ir.log 2>&1; status=$$?; \
	if [ -f $(TOP_IR_OUT)/summary.txt ]; then cat $(TOP_IR_OUT)/summary.txt; \
	else echo "top grid drop FAIL: no summary, see $(TOP_IR_OUT)/top_ir.log"; status=1; fi; \
	exit $$status
