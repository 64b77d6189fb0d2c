include tools/checks.mk

# netlists of a level with its scan ports for the shift simulation, placed
# in CI and signed in sign-off (SCAN_STAGE=eco), each in a folder of its own
SCAN_STAGE ?= place
SCAN_DIR = build/scan/$(SCAN_STAGE)

$(SCAN_DIR)/netlist/%.v: build/%/$(SCAN_STAGE).def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS='$(NETLIST_LEFS)' $(LAYOUT) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

# the top's partitions are instances of their abstracts, which its placement read
$(SCAN_DIR)/netlist/sou_top.v: NETLIST_LEFS = $(foreach block,$(PARTITIONS),build/$(block)/views/$(block).lef)

# the placed netlist without its scan outputs for the equivalence check
build/ci/netlist/functional/%.v: build/%/place.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_DROP='scan_out*' $(LAYOUT) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

# scan shift through every chain of a partition, with cell models written
# from the slow corner's Liberty; the top shifts its own chains and, from its
# ports, those of every partition copy on the partitions' netlists of the same stage

SCAN_LIBS := $(wildcard $(foreach vt,RVT LVT SLVT,$(KIT_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SCAN_PARTITION_NETLISTS = $(foreach block,$(PARTITIONS),$(SCAN_DIR)/netlist/$(block).v)

$(SCAN_DIR)/%/cells.v: $(SCAN_DIR)/netlist/%.v scripts/liberty_models.py
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py $(addprefix --lib ,$(SCAN_LIBS)) $(addprefix --netlist ,$(filter %.v,$^)) \
	  --skip fakeregfile_128x64 -o $@
$(SCAN_DIR)/sou_top/cells.v: $(SCAN_PARTITION_NETLISTS)

.PHONY: $(foreach level,$(LEVELS),scan-shift-$(level))
$(foreach level,$(PARTITIONS),scan-shift-$(level)): scan-shift-%: $(SCAN_DIR)/netlist/%.v $(SCAN_DIR)/%/cells.v \
    build/%/scan_chains.txt scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py $* --netlist $(SCAN_DIR)/netlist/$*.v --chains build/$*/scan_chains.txt \
	  --model $(SCAN_DIR)/$*/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --out $(SCAN_DIR)/$*

scan-shift-sou_top: $(SCAN_DIR)/netlist/sou_top.v $(SCAN_DIR)/sou_top/cells.v build/sou_top/scan_chains.txt \
    $(SCAN_PARTITION_NETLISTS) $(foreach block,$(PARTITIONS),build/$(block)/scan_chains.txt) scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py sou_top $(addprefix --netlist ,$(SCAN_DIR)/netlist/sou_top.v $(SCAN_PARTITION_NETLISTS)) \
	  --chains build/sou_top/scan_chains.txt $(foreach block,$(PARTITIONS),--partition $(block)=build/$(block)/scan_chains.txt) \
	  --model $(SCAN_DIR)/sou_top/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --reset reg_rst_n \
	  --out $(SCAN_DIR)/sou_top

# floorplan and targets of the placed levels

.PHONY: $(foreach config,$(CONFIGS),floorplan-check-$(config)) targets
$(foreach config,$(CONFIGS),floorplan-check-$(config)): floorplan-check-%: build/%/place.def
	python3 scripts/check_floorplan.py $*

targets: $(foreach level,$(LEVELS),build/$(level)/place.def)
	python3 scripts/check_targets.py --top sou_top --partition sou_slice=4 --partition sou_admission=1 \
	  $(foreach block,$(PARTITIONS),--lef build/$(block)/views/$(block).lef)

# continuous integration: every step runs and leaves its log and result in
# build/ci/results; a step whose inputs come from a failed step fails unrun,
# and the summary fails when any step failed

CI_RESULTS := build/ci/results
CI_JOBS ?= 5
CI_STEP = python3 scripts/ci_steps.py run --results $(CI_RESULTS)
# the two benches with mutants take most of the time, so they come first and
# make starts them first; the derivative's copy, which its bench needs, is
# made before the others, since make starts a step that waits for another
# only once it has been through the whole list
CI_STEPS := function-sou_top slots8-source function-sou_top-slots8 function-sou_slice function-sou_admission \
  eco-source function-sou_top-eco \
  place-sou_slice place-sou_admission synth-sou_top place-sou_top \
  place-sou_slice-compact place-sou_admission-compact synth-sou_top-compact place-sou_top-compact \
  place-sou_slice-speed place-sou_admission-speed synth-sou_top-speed place-sou_top-speed \
  lp-source function-sou_top-lp port-clocks-lp-rtl \
  place-sou_slice-lp place-sou_admission-lp synth-sou_top-lp place-sou_top-lp \
  port-clocks-slots8-rtl \
  place-sou_slice-slots8 place-sou_admission-slots8 synth-sou_top-slots8 place-sou_top-slots8 \
  equivalence-sou_slice $(foreach config,$(CONFIGS),early-$(config)) \
  $(foreach config,$(CONFIGS),floorplan-check-$(config)) $(foreach level,$(LEVELS),scan-shift-$(level)) \
  xcheck xcheck-lp xcheck-slots8 targets targets-compact targets-speed targets-lp targets-slots8 pytest

.PHONY: ci ci-steps
ci:
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_RESULTS)/slots8-source.result; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps; \
	echo "steps took $$(( $$(date +%s) - start )) s"
	@python3 scripts/ci_steps.py summary --results $(CI_RESULTS) $(CI_STEPS)

ci-steps: $(addprefix $(CI_RESULTS)/,$(addsuffix .result,$(CI_STEPS)))

# sign-off of the function on the RTL: design description and testbench
$(CI_RESULTS)/function-%.result:
	@$(CI_STEP) --name function-$* -- signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/ci-$*-function

# the top holds every module, so its bench also answers for coverage and for
# the mutants drawn over the whole RTL
$(CI_RESULTS)/function-sou_top.result:
	@$(CI_STEP) --name function-sou_top -- signoff run signoff/sou_top.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-sou_top-function

# the ECO's patched copy, which the compact top is also synthesized from: it
# is made once, in a step of its own, because making it empties build/eco/src
# and so must not run beside anything that works there
$(CI_RESULTS)/eco-source.result:
	+@$(CI_STEP) --name eco-source -- $(MAKE) --no-print-directory eco-source

# the copy's design description and testbench
$(CI_RESULTS)/function-sou_top-eco.result: | $(CI_RESULTS)/eco-source.result
	@$(CI_STEP) --name function-sou_top-eco --after eco-source \
	  -- signoff run signoff/sou_top-eco.toml --only lock,design,bench --out build/signoff/ci-sou_top-eco-function

# the flow through placement: the slice is the main partition; the top is
# synthesized against the partitions' views, which the flow takes from their
# routed layouts, and placed for its channels and its early check
$(CI_RESULTS)/place-sou_slice.result:
	+@$(CI_STEP) --name place-sou_slice -- $(MAKE) --no-print-directory place-sou_slice

$(CI_RESULTS)/place-sou_admission.result:
	+@$(CI_STEP) --name place-sou_admission -- $(MAKE) --no-print-directory place-sou_admission

$(CI_RESULTS)/synth-sou_top.result: | $(CI_RESULTS)/place-sou_slice.result $(CI_RESULTS)/place-sou_admission.result
	+@$(CI_STEP) --name synth-sou_top --after place-sou_slice --after place-sou_admission \
	  -- $(MAKE) --no-print-directory synth-sou_top

$(CI_RESULTS)/place-sou_top.result: | $(CI_RESULTS)/synth-sou_top.result
	+@$(CI_STEP) --name place-sou_top --after synth-sou_top -- $(MAKE) --no-print-directory place-sou_top

# the compact partitions start from copies of the netlists that the release
# 1.1 steps synthesize, so they wait for those; the compact top is the patched
# copy synthesized against the compact partitions' views
$(CI_RESULTS)/place-%-compact.result: | $(CI_RESULTS)/place-%.result
	+@$(CI_STEP) --name place-$*-compact --after place-$* -- $(MAKE) --no-print-directory place-$*-compact

$(CI_RESULTS)/synth-sou_top-compact.result: | $(foreach block,$(PARTITIONS),$(CI_RESULTS)/place-$(block)-compact.result) \
    $(CI_RESULTS)/eco-source.result
	+@$(CI_STEP) --name synth-sou_top-compact $(foreach block,$(PARTITIONS),--after place-$(block)-compact) --after eco-source \
	  -- $(MAKE) --no-print-directory synth-sou_top-compact

$(CI_RESULTS)/place-sou_top-compact.result: | $(CI_RESULTS)/synth-sou_top-compact.result
	+@$(CI_STEP) --name place-sou_top-compact --after synth-sou_top-compact -- $(MAKE) --no-print-directory place-sou_top-compact

# the speed grade's partitions are the same netlists again, and its top the
# patched copy synthesized against the grade's partition views
$(CI_RESULTS)/place-%-speed.result: | $(CI_RESULTS)/place-%.result
	+@$(CI_STEP) --name place-$*-speed --after place-$* -- $(MAKE) --no-print-directory place-$*-speed

$(CI_RESULTS)/synth-sou_top-speed.result: | $(foreach block,$(PARTITIONS),$(CI_RESULTS)/place-$(block)-speed.result) \
    $(CI_RESULTS)/eco-source.result
	+@$(CI_STEP) --name synth-sou_top-speed $(foreach block,$(PARTITIONS),--after place-$(block)-speed) --after eco-source \
	  -- $(MAKE) --no-print-directory synth-sou_top-speed

$(CI_RESULTS)/place-sou_top-speed.result: | $(CI_RESULTS)/synth-sou_top-speed.result
	+@$(CI_STEP) --name place-sou_top-speed --after synth-sou_top-speed -- $(MAKE) --no-print-directory place-sou_top-speed

# release 1.4 synthesizes every level from its own patched copy, made once
# in a step of its own for the same reason as the ECO's; its top's bench with
# the port clock assertion on the copy's RTL
$(CI_RESULTS)/lp-source.result:
	+@$(CI_STEP) --name lp-source -- $(MAKE) --no-print-directory lp-source

$(CI_RESULTS)/function-sou_top-lp.result: | $(CI_RESULTS)/lp-source.result
	@$(CI_STEP) --name function-sou_top-lp --after lp-source \
	  -- signoff run signoff/sou_top-lp.toml --only lock,design,bench --out build/signoff/ci-sou_top-lp-function

$(CI_RESULTS)/port-clocks-lp-rtl.result: | $(CI_RESULTS)/lp-source.result
	+@$(CI_STEP) --name port-clocks-lp-rtl --after lp-source -- $(MAKE) --no-print-directory port-clocks-lp-rtl

$(CI_RESULTS)/place-%-lp.result: | $(CI_RESULTS)/lp-source.result
	+@$(CI_STEP) --name place-$*-lp --after lp-source -- $(MAKE) --no-print-directory place-$*-lp

$(CI_RESULTS)/synth-sou_top-lp.result: | $(foreach block,$(PARTITIONS),$(CI_RESULTS)/place-$(block)-lp.result)
	+@$(CI_STEP) --name synth-sou_top-lp $(foreach block,$(PARTITIONS),--after place-$(block)-lp) \
	  -- $(MAKE) --no-print-directory synth-sou_top-lp

$(CI_RESULTS)/place-sou_top-lp.result: | $(CI_RESULTS)/synth-sou_top-lp.result
	+@$(CI_STEP) --name place-sou_top-lp --after synth-sou_top-lp -- $(MAKE) --no-print-directory place-sou_top-lp

# the derivative's copy and bench, made once in a step of its own for the
# same reason; its top's bench with the mutants drawn from the copy, and the
# port clock assertion on the copy's RTL
$(CI_RESULTS)/slots8-source.result:
	+@$(CI_STEP) --name slots8-source -- $(MAKE) --no-print-directory slots8-bench

$(CI_RESULTS)/function-sou_top-slots8.result: | $(CI_RESULTS)/slots8-source.result
	@$(CI_STEP) --name function-sou_top-slots8 --after slots8-source \
	  -- signoff run signoff/sou_top-slots8.toml --only lock,design,bench,mutants --out build/signoff/ci-sou_top-slots8-function

$(CI_RESULTS)/port-clocks-slots8-rtl.result: | $(CI_RESULTS)/slots8-source.result
	+@$(CI_STEP) --name port-clocks-slots8-rtl --after slots8-source -- $(MAKE) --no-print-directory port-clocks-slots8-rtl

# the derivative's slice from the copy; its admission is release 1.4's
# netlist, so it waits for release 1.4's admission to make it
$(CI_RESULTS)/place-sou_slice-slots8.result: | $(CI_RESULTS)/slots8-source.result
	+@$(CI_STEP) --name place-sou_slice-slots8 --after slots8-source -- $(MAKE) --no-print-directory place-sou_slice-slots8

$(CI_RESULTS)/place-sou_admission-slots8.result: | $(CI_RESULTS)/place-sou_admission-lp.result
	+@$(CI_STEP) --name place-sou_admission-slots8 --after place-sou_admission-lp \
	  -- $(MAKE) --no-print-directory place-sou_admission-slots8

$(CI_RESULTS)/synth-sou_top-slots8.result: | $(foreach block,$(PARTITIONS),$(CI_RESULTS)/place-$(block)-slots8.result)
	+@$(CI_STEP) --name synth-sou_top-slots8 $(foreach block,$(PARTITIONS),--after place-$(block)-slots8) \
	  -- $(MAKE) --no-print-directory synth-sou_top-slots8

$(CI_RESULTS)/place-sou_top-slots8.result: | $(CI_RESULTS)/synth-sou_top-slots8.result
	+@$(CI_STEP) --name place-sou_top-slots8 --after synth-sou_top-slots8 -- $(MAKE) --no-print-directory place-sou_top-slots8

$(CI_RESULTS)/equivalence-sou_slice.result: | $(CI_RESULTS)/place-sou_slice.result
	+@$(CI_STEP) --name equivalence-sou_slice --after place-sou_slice -- $(MAKE) --no-print-directory equivalence-sou_slice

# early sign-off of each level's constraints on its placed DEF
$(CI_RESULTS)/early-sou_slice.result: | $(CI_RESULTS)/place-sou_slice.result
	@$(CI_STEP) --name early-sou_slice --after place-sou_slice \
	  -- signoff run signoff/sou_slice.toml --early build/sou_slice/place.def --out build/signoff/ci-sou_slice-early

$(CI_RESULTS)/early-sou_admission.result: | $(CI_RESULTS)/place-sou_admission.result
	@$(CI_STEP) --name early-sou_admission --after place-sou_admission \
	  -- signoff run signoff/sou_admission.toml --early build/sou_admission/place.def --out build/signoff/ci-sou_admission-early

$(CI_RESULTS)/early-sou_top.result: | $(CI_RESULTS)/place-sou_top.result
	@$(CI_STEP) --name early-sou_top --after place-sou_top \
	  -- signoff run signoff/sou_top.toml --early build/sou_top/place.def --out build/signoff/ci-sou_top-early

$(CI_RESULTS)/early-%-compact.result: | $(CI_RESULTS)/place-%-compact.result
	@$(CI_STEP) --name early-$*-compact --after place-$*-compact \
	  -- signoff run signoff/$*-compact.toml --early build/$*-compact/place.def --out build/signoff/ci-$*-compact-early

$(CI_RESULTS)/early-%-speed.result: | $(CI_RESULTS)/place-%-speed.result
	@$(CI_STEP) --name early-$*-speed --after place-$*-speed \
	  -- signoff run signoff/$*-speed.toml --early build/$*-speed/place.def --out build/signoff/ci-$*-speed-early

$(CI_RESULTS)/early-%-lp.result: | $(CI_RESULTS)/place-%-lp.result
	@$(CI_STEP) --name early-$*-lp --after place-$*-lp \
	  -- signoff run signoff/$*-lp.toml --early build/$*-lp/place.def --out build/signoff/ci-$*-lp-early

$(CI_RESULTS)/early-%-slots8.result: | $(CI_RESULTS)/place-%-slots8.result
	@$(CI_STEP) --name early-$*-slots8 --after place-$*-slots8 \
	  -- signoff run signoff/$*-slots8.toml --early build/$*-slots8/place.def --out build/signoff/ci-$*-slots8-early

# floorplan and scan targets of every configuration on its placed DEF; a top
# also reads its partitions' abstracts, which its synthesis step made
$(CI_RESULTS)/floorplan-check-%.result: | $(CI_RESULTS)/place-%.result
	@$(CI_STEP) --name floorplan-check-$* --after place-$* -- python3 scripts/check_floorplan.py $*

$(CI_RESULTS)/scan-shift-%.result: | $(CI_RESULTS)/place-%.result
	+@$(CI_STEP) --name scan-shift-$* --after place-$* -- $(MAKE) --no-print-directory scan-shift-$*

# the top's shift reads the partitions' netlists, so it waits for their own
# shifts to write them rather than write them at the same time
$(CI_RESULTS)/scan-shift-sou_top.result: | $(foreach block,$(PARTITIONS),$(CI_RESULTS)/scan-shift-$(block).result)

$(CI_RESULTS)/xcheck.result:
	+@$(CI_STEP) --name xcheck -- $(MAKE) --no-print-directory xcheck

$(CI_RESULTS)/targets.result: | $(foreach level,$(LEVELS),$(CI_RESULTS)/place-$(level).result)
	+@$(CI_STEP) --name targets $(foreach level,$(LEVELS),--after place-$(level)) -- $(MAKE) --no-print-directory targets

$(CI_RESULTS)/targets-compact.result: | $(foreach level,$(LEVELS),$(CI_RESULTS)/place-$(level)-compact.result)
	+@$(CI_STEP) --name targets-compact $(foreach level,$(LEVELS),--after place-$(level)-compact) \
	  -- $(MAKE) --no-print-directory targets-compact

$(CI_RESULTS)/targets-speed.result: | $(foreach level,$(LEVELS),$(CI_RESULTS)/place-$(level)-speed.result)
	+@$(CI_STEP) --name targets-speed $(foreach level,$(LEVELS),--after place-$(level)-speed) \
	  -- $(MAKE) --no-print-directory targets-speed

$(CI_RESULTS)/xcheck-lp.result: | $(CI_RESULTS)/lp-source.result
	+@$(CI_STEP) --name xcheck-lp --after lp-source -- $(MAKE) --no-print-directory xcheck-lp

$(CI_RESULTS)/targets-lp.result: | $(foreach level,$(LEVELS),$(CI_RESULTS)/place-$(level)-lp.result)
	+@$(CI_STEP) --name targets-lp $(foreach level,$(LEVELS),--after place-$(level)-lp) \
	  -- $(MAKE) --no-print-directory targets-lp

$(CI_RESULTS)/xcheck-slots8.result: | $(CI_RESULTS)/slots8-source.result
	+@$(CI_STEP) --name xcheck-slots8 --after slots8-source -- $(MAKE) --no-print-directory xcheck-slots8

$(CI_RESULTS)/targets-slots8.result: | $(foreach level,$(LEVELS),$(CI_RESULTS)/place-$(level)-slots8.result)
	+@$(CI_STEP) --name targets-slots8 $(foreach level,$(LEVELS),--after place-$(level)-slots8) \
	  -- $(MAKE) --no-print-directory targets-slots8

$(CI_RESULTS)/pytest.result:
	@$(CI_STEP) --name pytest -- python3 -m pytest -q -p no:cacheprovider tests
