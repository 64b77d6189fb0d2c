# release 1.4: release 1.2's unit with each register-file port's clock stopped
# while its enable is low, a new full layout of every level in the compact
# outline at 1.0 GHz; rtl/ stays at 1.0 and the revision 1.1 patch as it is,
# and the gates come from a second patch applied after it to a copy that all
# three levels are synthesized from

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := eco/rev-1.1.patch eco/rel-1.4-port-clock-gates.patch
LP_COPIED := $(ECO_COPIED) designs/sou_slice.json designs/sou_admission.json constraints/sou_slice.func.sdc \
  constraints/sou_admission.func.sdc

.PHONY: lp-source
lp-source: $(LP_DIR)/source.done

# the same rules as the revision 1.1 copy: a hunk that needs fuzz or an
# offset fails
$(LP_DIR)/source.done: $(LP_PATCHES) $(LP_COPIED) scripts/eco_design.py
	rm -rf $@ $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp --parents $(LP_COPIED) $(LP_SRC)/
	for patch in $(abspath $(LP_PATCHES)); do \
	  patch -d $(LP_SRC) -p1 -F0 -N --no-backup-if-mismatch -i $$patch > $(LP_DIR)/patch.log 2>&1 \
	    || { cat $(LP_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  cat $(LP_DIR)/patch.log; \
	  if grep -q -i -e offset -e fuzz $(LP_DIR)/patch.log; then echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
	for level in $(LEVELS); do python3 scripts/eco_design.py $(LP_SRC)/designs/$$level.json --copy $(LP_SRC) || exit 1; done
	touch $@

LP := $(addsuffix -lp,$(LEVELS))
LP_PARTITIONS := $(addsuffix -lp,$(PARTITIONS))

# the partitions synthesized natively from the copy
build/sou_slice-lp/synth.v build/sou_admission-lp/synth.v: build/%-lp/synth.v: $(LP_DIR)/source.done tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $@ $(LP_SRC)/build/$*-lp
	mkdir -p $(LP_SRC)/build/$*-lp
	cd $(LP_SRC) && $(SYNTHESIZE) $* build/$*-lp constraints/$*.func.sdc \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }
	cp $(LP_SRC)/build/$*-lp/synth.*.rpt $(@D)/
	cp $(LP_SRC)/build/$*-lp/synth.v $@

# the top from the same copy, against the release's partition views
build/sou_top-lp/synth.v: $(LP_DIR)/source.done $(foreach block,$(LP_PARTITIONS),build/$(block)/views.done) tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $@ $(LP_SRC)/build/sou_top-lp
	for block in $(LP_PARTITIONS); do \
	  mkdir -p $(LP_SRC)/build/$$block; \
	  ln -sfn $(CURDIR)/build/$$block/views $(LP_SRC)/build/$$block/views; \
	done
	cd $(LP_SRC) && $(SYNTHESIZE) sou_top build/sou_top-lp constraints/sou_top.func.sdc $(PARTITIONS) \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }
	cp $(LP_SRC)/build/sou_top-lp/synth.*.rpt $(@D)/
	cp $(LP_SRC)/build/sou_top-lp/synth.v $@

# the release takes the compact floorplans
build/sou_slice-lp/floorplan.def: flow/sou_slice-compact/floorplan.tcl
build/sou_admission-lp/floorplan.def: flow/sou_admission-compact/floorplan.tcl
build/sou_top-lp/floorplan.def: flow/sou_top-compact/floorplan.tcl

# the release's levels under their levels' names, for the checks that read a
# build folder of levels (flat timing, skew, drop, targets, hand-off)
LP_BUILD := build/lp
.PHONY: lp-links
lp-links:
	@mkdir -p $(LP_BUILD)
	@for level in $(LEVELS); do ln -sfn ../$$level-lp $(LP_BUILD)/$$level; done

.PHONY: flat-timing-lp clock-skew-lp top-ir-lp targets-lp
flat-timing-lp: lp-links
	+$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(LP_BUILD) FLAT_SIGNOFF=build/signoff

clock-skew-lp: lp-links
	+$(MAKE) --no-print-directory clock-skew FLAT_BUILD=$(LP_BUILD) FLAT_SIGNOFF=build/signoff

top-ir-lp: lp-links
	+$(MAKE) --no-print-directory top-ir TOP_IR_DEF=build/sou_top-lp/eco.def TOP_IR_BUILD=$(LP_BUILD) \
	  TOP_IR_RUNS='sou_slice build/signoff/sou_slice-lp/report.json sou_admission build/signoff/sou_admission-lp/report.json' \
	  TOP_IR_OUT=build/top_ir-lp

LP_TARGETS_STAGE ?= place
targets-lp: $(foreach config,$(LP),build/$(config)/$(LP_TARGETS_STAGE).def) lp-links
	python3 scripts/check_targets.py --build $(LP_BUILD) --stage $(LP_TARGETS_STAGE) \
	  --top sou_top --partition sou_slice=4 --partition sou_admission=1 \
	  $(foreach block,$(PARTITIONS),--lef build/$(block)-lp/views/$(block).lef)

# scan shift on the release's netlists
$(SCAN_DIR)/netlist/sou_top-lp.v: NETLIST_LEFS = $(lefs_sou_top-lp)
$(SCAN_DIR)/sou_top-lp/cells.v: $(foreach block,$(LP_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v)

.PHONY: $(foreach config,$(LP),scan-shift-$(config))
$(foreach config,$(LP_PARTITIONS),scan-shift-$(config)): scan-shift-%: $(SCAN_DIR)/netlist/%.v $(SCAN_DIR)/%/cells.v \
    build/%/scan_chains.txt scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py $(call level_of,$*) --netlist $(SCAN_DIR)/netlist/$*.v --chains build/$*/scan_chains.txt \
	  --model $(SCAN_DIR)/$*/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --out $(SCAN_DIR)/$*

scan-shift-sou_top-lp: $(SCAN_DIR)/netlist/sou_top-lp.v $(SCAN_DIR)/sou_top-lp/cells.v \
    build/sou_top-lp/scan_chains.txt $(foreach block,$(LP_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v build/$(block)/scan_chains.txt) \
    scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py sou_top \
	  $(addprefix --netlist ,$(SCAN_DIR)/netlist/sou_top-lp.v $(foreach block,$(LP_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v)) \
	  --chains build/sou_top-lp/scan_chains.txt $(foreach block,$(PARTITIONS),--partition $(block)=build/$(block)-lp/scan_chains.txt) \
	  --model $(SCAN_DIR)/sou_top-lp/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --reset reg_rst_n \
	  --out $(SCAN_DIR)/sou_top-lp

# unknown outputs after reset on the release's sources
.PHONY: xcheck-lp
xcheck-lp: $(LP_DIR)/source.done
	+$(MAKE) --no-print-directory xcheck XCHECK_FILES='$(sort $(wildcard $(LP_SRC)/rtl/*.sv)) $(wildcard sim/*.sv)' \
	  XCHECK_DIR=build/ci/xcheck-lp

# the enable paths into the port clock gates and the clock's arrival at the
# gates and at the macros, at the slow and the fast corner, on the stage given
GATE_STAGE ?= place
.PHONY: $(foreach config,$(LP_PARTITIONS),gate-paths-$(config))
$(foreach config,$(LP_PARTITIONS),gate-paths-$(config)): gate-paths-%: build/%/$(GATE_STAGE).def flow/common/gate_paths.tcl
	for corner in SS FF; do \
	  FLOW_BLOCK=$* FLOW_STAGE=$(GATE_STAGE) FLOW_CORNER=$$corner $(LAYOUT) flow/common/gate_paths.tcl \
	    > build/$*/$(GATE_STAGE).gates.$$corner.log 2>&1 || { tail -20 build/$*/$(GATE_STAGE).gates.$$corner.log; exit 1; }; \
	  tail -1 build/$*/$(GATE_STAGE).gates.$$corner.rpt; \
	done

# hand-off of release 1.4 as of the compact variant, through the links of lp-links
HANDOFF_LP_SIGNOFF ?= $(LP_BUILD)/signoff
.PHONY: handoff-lp
handoff-lp: lp-links $(foreach config,$(LP),build/$(config)/views.done)
	mkdir -p $(HANDOFF_LP_SIGNOFF)
	for level in $(LEVELS); do ln -sfn $(CURDIR)/build/signoff/$$level-lp $(HANDOFF_LP_SIGNOFF)/$$level; done
	+$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(LP_BUILD) HANDOFF_SIGNOFF=$(HANDOFF_LP_SIGNOFF) \
	  HANDOFF=$(call handoff_variant_folder,HANDOFF,$(LP_BUILD)/handoff) \
	  HANDOFF_WORK=$(call handoff_variant_folder,HANDOFF_WORK,$(LP_BUILD)/handoff-readback) \
	  HANDOFF_KEY_SUFFIX=-lp HANDOFF_FLAT=flat-timing-lp FLAT_BUILD=$(LP_BUILD) FLAT_SIGNOFF=build/signoff
