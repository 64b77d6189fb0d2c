# release 1.5 (slots8): release 1.4's unit with eight pending-signal slots per
# connection, in an outline of its own; a third patch after release 1.4's
# sets the slice to eight slots and adds the CONFIG register, and the
# derivative's bench is a patch of its own on the copy of the locked bench

SLOTS8_DIR := build/slots8
SLOTS8_SRC := $(SLOTS8_DIR)/src
SLOTS8_PATCHES := eco/rev-1.1.patch eco/rel-1.4-port-clock-gates.patch eco/rel-1.5-slots8.patch
SLOTS8_BENCH_PATCH := eco/rel-1.5-slots8-bench.patch
SLOTS8_COPIED := $(LP_COPIED)

.PHONY: slots8-source slots8-bench
slots8-source: $(SLOTS8_DIR)/source.done
slots8-bench: $(SLOTS8_DIR)/bench.done

# the design patches, with the same rules as the other copies: a hunk that
# needs fuzz or an offset fails; the bench as patched by them is kept aside,
# so that the bench patch applies to it again whenever it changes
$(SLOTS8_DIR)/source.done: $(SLOTS8_PATCHES) $(SLOTS8_COPIED) scripts/eco_design.py
	rm -rf $@ $(SLOTS8_SRC) $(SLOTS8_DIR)/base
	mkdir -p $(SLOTS8_SRC)
	cp --parents $(SLOTS8_COPIED) $(SLOTS8_SRC)/
	for patch in $(abspath $(SLOTS8_PATCHES)); do \
	  patch -d $(SLOTS8_SRC) -p1 -F0 -N --no-backup-if-mismatch -i $$patch > $(SLOTS8_DIR)/patch.log 2>&1 \
	    || { cat $(SLOTS8_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  cat $(SLOTS8_DIR)/patch.log; \
	  if grep -q -i -e offset -e fuzz $(SLOTS8_DIR)/patch.log; then echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
	mkdir -p $(SLOTS8_DIR)/base
	cp -r $(SLOTS8_SRC)/tb $(SLOTS8_SRC)/designs $(SLOTS8_SRC)/model $(SLOTS8_SRC)/tests $(SLOTS8_DIR)/base/
	for level in $(LEVELS); do python3 scripts/eco_design.py $(SLOTS8_SRC)/designs/$$level.json --copy $(SLOTS8_SRC) || exit 1; done
	touch $@

# the derivative's bench; synthesis reads none of the files it changes
$(SLOTS8_DIR)/bench.done: $(SLOTS8_DIR)/source.done $(SLOTS8_BENCH_PATCH) scripts/eco_design.py
	rm -rf $@ $(addprefix $(SLOTS8_SRC)/,tb designs model tests)
	cp -r $(addprefix $(SLOTS8_DIR)/base/,tb designs model tests) $(SLOTS8_SRC)/
	patch -d $(SLOTS8_SRC) -p1 -F0 -N --no-backup-if-mismatch -i $(abspath $(SLOTS8_BENCH_PATCH)) > $(SLOTS8_DIR)/bench.log 2>&1 \
	  || { cat $(SLOTS8_DIR)/bench.log; echo "$(SLOTS8_BENCH_PATCH) does not apply"; exit 1; }
	cat $(SLOTS8_DIR)/bench.log
	if grep -q -i -e offset -e fuzz $(SLOTS8_DIR)/bench.log; then echo "$(SLOTS8_BENCH_PATCH) does not apply cleanly"; exit 1; fi
	for level in $(LEVELS); do python3 scripts/eco_design.py $(SLOTS8_SRC)/designs/$$level.json --copy $(SLOTS8_SRC) || exit 1; done
	touch $@

SLOTS8 := $(addsuffix -slots8,$(LEVELS))
SLOTS8_PARTITIONS := $(addsuffix -slots8,$(PARTITIONS))

# the slice synthesized natively from the copy
build/sou_slice-slots8/synth.v: $(SLOTS8_DIR)/source.done tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $@ $(SLOTS8_SRC)/build/sou_slice-slots8
	mkdir -p $(SLOTS8_SRC)/build/sou_slice-slots8
	cd $(SLOTS8_SRC) && $(SYNTHESIZE) sou_slice build/sou_slice-slots8 constraints/sou_slice.func.sdc \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }
	cp $(SLOTS8_SRC)/build/sou_slice-slots8/synth.*.rpt $(@D)/
	cp $(SLOTS8_SRC)/build/sou_slice-slots8/synth.v $@

# the admission is release 1.4's netlist in release 1.4's outline
build/sou_admission-slots8/synth.v: build/sou_admission-lp/synth.v
	@mkdir -p $(@D)
	cp $< $@

# the top from the copy, against the derivative's partition views
build/sou_top-slots8/synth.v: $(SLOTS8_DIR)/source.done $(foreach block,$(SLOTS8_PARTITIONS),build/$(block)/views.done) tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $@ $(SLOTS8_SRC)/build/sou_top-slots8
	for block in $(SLOTS8_PARTITIONS); do \
	  mkdir -p $(SLOTS8_SRC)/build/$$block; \
	  ln -sfn $(CURDIR)/build/$$block/views $(SLOTS8_SRC)/build/$$block/views; \
	done
	cd $(SLOTS8_SRC) && $(SYNTHESIZE) sou_top build/sou_top-slots8 constraints/sou_top.func.sdc $(PARTITIONS) \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }
	cp $(SLOTS8_SRC)/build/sou_top-slots8/synth.*.rpt $(@D)/
	cp $(SLOTS8_SRC)/build/sou_top-slots8/synth.v $@

# the derivative takes the compact floorplans, with its own outline settings
build/sou_slice-slots8/floorplan.def: flow/sou_slice-compact/floorplan.tcl
build/sou_admission-slots8/floorplan.def: flow/sou_admission-compact/floorplan.tcl flow/sou_admission-lp/floorplan.tcl
$(foreach stage,floorplan place clock groute route final eco,build/sou_admission-slots8/$(stage).def): flow/sou_admission-lp/setup.tcl
build/sou_top-slots8/floorplan.def: flow/sou_top-compact/floorplan.tcl

# the derivative's levels under their levels' names, for the checks that
# read a build folder of levels (flat timing, skew, drop, targets, hand-off)
SLOTS8_BUILD := build/slots8
.PHONY: slots8-links
slots8-links:
	@mkdir -p $(SLOTS8_BUILD)
	@for level in $(LEVELS); do ln -sfn ../$$level-slots8 $(SLOTS8_BUILD)/$$level; done

.PHONY: flat-timing-slots8 clock-skew-slots8 clock-skew-slots8-cts top-ir-slots8 targets-slots8
flat-timing-slots8: slots8-links
	+$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(SLOTS8_BUILD) FLAT_SIGNOFF=build/signoff

clock-skew-slots8: slots8-links
	+$(MAKE) --no-print-directory clock-skew FLAT_BUILD=$(SLOTS8_BUILD) FLAT_SIGNOFF=build/signoff

# the skew with the top's tree built and not yet routed: its netlist and wire
# estimates at the clock stage, the partitions routed
SLOTS8_CTS := $(SLOTS8_DIR)/cts
$(SLOTS8_CTS)/sou_top/clock.spef: build/sou_top-slots8/clock.def flow/common/stage_parasitics.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=sou_top-slots8 FLOW_STAGE=clock FLOW_OUT=$(@D) $(LAYOUT) flow/common/stage_parasitics.tcl \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

clock-skew-slots8-cts: $(SLOTS8_CTS)/sou_top/clock.spef $(foreach block,$(SLOTS8_PARTITIONS),build/$(block)/eco.def)
	@for level in $(PARTITIONS); do ln -sfn ../../$$level-slots8 $(SLOTS8_CTS)/$$level; done
	+$(MAKE) --no-print-directory clock-skew FLAT_BUILD=$(SLOTS8_CTS) FLAT_SIGNOFF=build/signoff \
	  SKEW_OUT=$(SLOTS8_CTS)/skew FLAT_TOP_STAGE=clock

top-ir-slots8: slots8-links
	+$(MAKE) --no-print-directory top-ir TOP_IR_DEF=build/sou_top-slots8/eco.def TOP_IR_BUILD=$(SLOTS8_BUILD) \
	  TOP_IR_RUNS='sou_slice build/signoff/sou_slice-slots8/report.json sou_admission build/signoff/sou_admission-slots8/report.json' \
	  TOP_IR_OUT=build/top_ir-slots8

SLOTS8_TARGETS_STAGE ?= place
targets-slots8: $(foreach config,$(SLOTS8),build/$(config)/$(SLOTS8_TARGETS_STAGE).def) slots8-links
	python3 scripts/check_targets.py --build $(SLOTS8_BUILD) --stage $(SLOTS8_TARGETS_STAGE) \
	  --top sou_top --partition sou_slice=4 --partition sou_admission=1 \
	  $(foreach block,$(PARTITIONS),--lef build/$(block)-slots8/views/$(block).lef)

# scan shift on the derivative's netlists
$(SCAN_DIR)/netlist/sou_top-slots8.v: NETLIST_LEFS = $(lefs_sou_top-slots8)
$(SCAN_DIR)/sou_top-slots8/cells.v: $(foreach block,$(SLOTS8_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v)

.PHONY: $(foreach config,$(SLOTS8),scan-shift-$(config))
$(foreach config,$(SLOTS8_PARTITIONS),scan-shift-$(config)): scan-shift-%: $(SCAN_DIR)/netlist/%.v $(SCAN_DIR)/%/cells.v \
    build/%/scan_chains.txt scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py $(call level_of,$*) --netlist $(SCAN_DIR)/netlist/$*.v --chains build/$*/scan_chains.txt \
	  --model $(SCAN_DIR)/$*/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --out $(SCAN_DIR)/$*

scan-shift-sou_top-slots8: $(SCAN_DIR)/netlist/sou_top-slots8.v $(SCAN_DIR)/sou_top-slots8/cells.v \
    build/sou_top-slots8/scan_chains.txt $(foreach block,$(SLOTS8_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v build/$(block)/scan_chains.txt) \
    scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py sou_top \
	  $(addprefix --netlist ,$(SCAN_DIR)/netlist/sou_top-slots8.v $(foreach block,$(SLOTS8_PARTITIONS),$(SCAN_DIR)/netlist/$(block).v)) \
	  --chains build/sou_top-slots8/scan_chains.txt $(foreach block,$(PARTITIONS),--partition $(block)=build/$(block)-slots8/scan_chains.txt) \
	  --model $(SCAN_DIR)/sou_top-slots8/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --reset reg_rst_n \
	  --out $(SCAN_DIR)/sou_top-slots8

# unknown outputs after reset on the derivative's sources
.PHONY: xcheck-slots8
xcheck-slots8: $(SLOTS8_DIR)/source.done
	+$(MAKE) --no-print-directory xcheck XCHECK_FILES='$(sort $(wildcard $(SLOTS8_SRC)/rtl/*.sv)) $(wildcard sim/*.sv)' \
	  XCHECK_DIR=build/ci/xcheck-slots8

# port clock gates of the derivative's partitions
.PHONY: $(foreach config,$(SLOTS8_PARTITIONS),gate-paths-$(config))
$(foreach config,$(SLOTS8_PARTITIONS),gate-paths-$(config)): gate-paths-%: build/%/$(GATE_STAGE).def flow/common/gate_paths.tcl
	for corner in SS FF; do \
	  FLOW_BLOCK=$* FLOW_STAGE=$(GATE_STAGE) FLOW_CORNER=$$corner $(LAYOUT) flow/common/gate_paths.tcl \
	    > build/$*/$(GATE_STAGE).gates.$$corner.log 2>&1 || { tail -20 build/$*/$(GATE_STAGE).gates.$$corner.log; exit 1; }; \
	  tail -1 build/$*/$(GATE_STAGE).gates.$$corner.rpt; \
	done

# derivative's bench: model cases and traffic window

# the reference model against the copy's model tests, the derivative's cases
# at eight slots included
.PHONY: slots8-model
slots8-model: $(SLOTS8_DIR)/bench.done
	python3 -m pytest -q -p no:cacheprovider $(SLOTS8_SRC)/tests/model

# traffic-window-slots8 runs the simulator, so it stands in tools/
include tools/checks_slots8.mk
