# release 1.3: the compact unit of release 1.2 as a 1.1 GHz speed grade, a new
# full layout of every level in the compact outline; the partitions are
# release 1.2's netlists, sped up after placement, and the top is the patched
# copy synthesized against the grade's partition views at the grade's clock

# design descriptions at the grade's clock, for the bench, gate simulation and
# power of sign-off: the partitions' from their own, the top's from the patched copy
SPEED_DESIGNS := build/speed/designs
$(SPEED_DESIGNS)/sou_slice.json $(SPEED_DESIGNS)/sou_admission.json: $(SPEED_DESIGNS)/%.json: designs/%.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --clock clk --period 0.909 --sdc constraints/$*-speed.func.sdc -o $@
$(SPEED_DESIGNS)/sou_top.json: $(ECO_DIR)/source.done scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_SRC)/designs/sou_top.json --clock clk --period 0.909 \
	  --sdc constraints/sou_top-speed.func.sdc -o $@
build/sou_slice-speed/synth.v: | $(SPEED_DESIGNS)/sou_slice.json
build/sou_admission-speed/synth.v: | $(SPEED_DESIGNS)/sou_admission.json

build/sou_top-speed/synth.v: $(ECO_DIR)/source.done $(foreach block,$(SPEED_PARTITIONS),build/$(block)/views.done) \
    constraints/sou_top-speed.func.sdc tools/synth.tcl | $(SPEED_DESIGNS)/sou_top.json
	@mkdir -p $(@D)
	rm -rf $@ $(ECO_SRC)/build/sou_top-speed
	for block in $(SPEED_PARTITIONS); do \
	  mkdir -p $(ECO_SRC)/build/$$block; \
	  ln -sfn $(CURDIR)/build/$$block/views $(ECO_SRC)/build/$$block/views; \
	done
	cd $(ECO_SRC) && $(SYNTHESIZE) sou_top build/sou_top-speed $(CURDIR)/constraints/sou_top-speed.func.sdc $(PARTITIONS) \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }
	cp $(ECO_SRC)/build/sou_top-speed/synth.*.rpt $(@D)/
	cp $(ECO_SRC)/build/sou_top-speed/synth.v $@

# the grade takes the compact floorplans, which read the grade's setup
build/sou_slice-speed/floorplan.def: flow/sou_slice-compact/floorplan.tcl
build/sou_admission-speed/floorplan.def: flow/sou_admission-compact/floorplan.tcl
build/sou_top-speed/floorplan.def: flow/sou_top-compact/floorplan.tcl

# the grade's levels and constraints under their levels' names, for the
# checks that read a build folder of levels (flat timing, skew, drop, targets)
SPEED_BUILD := build/speed
SPEED_CONSTRAINTS := $(SPEED_BUILD)/constraints
.PHONY: speed-links
speed-links:
	@mkdir -p $(SPEED_CONSTRAINTS)
	@for level in $(LEVELS); do ln -sfn ../$$level-speed $(SPEED_BUILD)/$$level; done
	@for level in $(LEVELS); do for mode in func shift; do \
	  ln -sfn $(CURDIR)/constraints/$$level-speed.$$mode.sdc $(SPEED_CONSTRAINTS)/$$level.$$mode.sdc; \
	done; done

# skew and OCV between partitions within the grade's budget of 90 ps
.PHONY: flat-timing-speed clock-skew-speed top-ir-speed targets-speed
flat-timing-speed: speed-links
	+$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(SPEED_BUILD) FLAT_SIGNOFF=build/signoff \
	  FLAT_CONSTRAINTS=$(SPEED_CONSTRAINTS)

clock-skew-speed: speed-links
	+$(MAKE) --no-print-directory clock-skew FLAT_BUILD=$(SPEED_BUILD) FLAT_SIGNOFF=build/signoff \
	  FLAT_CONSTRAINTS=$(SPEED_CONSTRAINTS) SKEW_BUDGET=90

top-ir-speed: speed-links
	+$(MAKE) --no-print-directory top-ir TOP_IR_DEF=build/sou_top-speed/eco.def TOP_IR_BUILD=$(SPEED_BUILD) \
	  TOP_IR_SDC=constraints/sou_top-speed.func.sdc \
	  TOP_IR_RUNS='sou_slice build/signoff/sou_slice-speed/report.json sou_admission build/signoff/sou_admission-speed/report.json' \
	  TOP_IR_OUT=build/top_ir-speed

# the threshold voltage shares of the grade count on the stage given, which
# make signoff sets to the signed layout
SPEED_TARGETS_STAGE ?= place
targets-speed: $(foreach config,$(SPEED),build/$(config)/$(SPEED_TARGETS_STAGE).def) speed-links
	python3 scripts/check_targets.py --build $(SPEED_BUILD) --stage $(SPEED_TARGETS_STAGE) \
	  --top sou_top --partition sou_slice=4 --partition sou_admission=1 \
	  $(foreach block,$(PARTITIONS),--lef build/$(block)-speed/views/$(block).lef)

# scan shift on the grade's netlists
$(SCAN_DIR)/netlist/sou_top-speed.v: NETLIST_LEFS = $(lefs_sou_top-speed)
$(SCAN_DIR)/sou_top-speed/cells.v: $(foreach block,$(SPEED_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v)

.PHONY: $(foreach config,$(SPEED),scan-shift-$(config))
$(foreach config,$(SPEED_PARTITIONS),scan-shift-$(config)): scan-shift-%: $(SCAN_DIR)/netlist/%.v $(SCAN_DIR)/%/cells.v \
    build/%/scan_chains.txt scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py $(call level_of,$*) --netlist $(SCAN_DIR)/netlist/$*.v --chains build/$*/scan_chains.txt \
	  --model $(SCAN_DIR)/$*/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --out $(SCAN_DIR)/$*

scan-shift-sou_top-speed: $(SCAN_DIR)/netlist/sou_top-speed.v $(SCAN_DIR)/sou_top-speed/cells.v \
    build/sou_top-speed/scan_chains.txt $(foreach block,$(SPEED_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v build/$(block)/scan_chains.txt) \
    scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py sou_top \
	  $(addprefix --netlist ,$(SCAN_DIR)/netlist/sou_top-speed.v $(foreach block,$(SPEED_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v)) \
	  --chains build/sou_top-speed/scan_chains.txt $(foreach block,$(PARTITIONS),--partition $(block)=build/$(block)-speed/scan_chains.txt) \
	  --model $(SCAN_DIR)/sou_top-speed/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --reset reg_rst_n \
	  --out $(SCAN_DIR)/sou_top-speed
