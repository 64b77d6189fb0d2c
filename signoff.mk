include tools/flat.mk

# flat timing of the top with every partition copy, one session a corner

FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_TOP ?= sou_top
FLAT_PARTITIONS ?= sou_slice {u_slice0 u_slice1 u_slice2 u_slice3} sou_admission {u_admission}
FLAT_BUILD ?= build
FLAT_SIGNOFF ?= $(FLAT_BUILD)/signoff
FLAT_CONSTRAINTS ?= constraints
FLAT_OUT ?= $(FLAT_BUILD)/flat
FLAT_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_ENV = FLAT_TOP='$(FLAT_TOP)' FLAT_PARTITIONS='$(FLAT_PARTITIONS)' FLAT_MODES='$(FLAT_MODES)' \
  FLAT_BUILD='$(FLAT_BUILD)' FLAT_SIGNOFF='$(FLAT_SIGNOFF)' FLAT_CONSTRAINTS='$(FLAT_CONSTRAINTS)' \
  FLAT_OUT='$(FLAT_OUT)' FLAT_LIBRARY='$(FLAT_LIBRARY)' FLAT_ALLOWED_MESSAGES='$(FLAT_ALLOWED_MESSAGES)'

# the corners run side by side; a corner that ends without its summary fails
.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl scripts/flat_load.tcl
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)
	@status=0; pids=""; \
	for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner $(FLAT_ENV) $(FLAT_TIMING) scripts/flat_timing.tcl > $(FLAT_OUT)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(FLAT_CORNERS); do \
	  if [ -f $(FLAT_OUT)/$$corner/summary.txt ]; then cat $(FLAT_OUT)/$$corner/summary.txt; \
	  else echo "corner $$corner"; echo "  flat timing $$corner FAIL: no summary, see $(FLAT_OUT)/$$corner.log"; status=1; fi; \
	done > $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

# clock insertion delay and skew flat across both levels, on the inputs of
# flat timing; every clock names the groups that must hold its registers
SKEW_CORNERS ?= $(FLAT_CORNERS)
SKEW_CLOCKS ?= clk {u_slice0 u_slice1 u_slice2 u_slice3 u_admission $(FLAT_TOP)} reg_clk {$(FLAT_TOP)}
SKEW_MACRO_CELLS ?= fakeregfile_128x64
SKEW_BUDGET ?= 100
SKEW_OUT ?= $(FLAT_BUILD)/skew
SKEW_ENV = SKEW_CLOCKS='$(SKEW_CLOCKS)' SKEW_MACRO_CELLS='$(SKEW_MACRO_CELLS)' SKEW_BUDGET='$(SKEW_BUDGET)' SKEW_OUT='$(SKEW_OUT)'

.PHONY: clock-skew
clock-skew: scripts/clock_skew.tcl scripts/flat_load.tcl
	@rm -rf $(SKEW_OUT)
	@mkdir -p $(SKEW_OUT)
	@status=0; pids=""; \
	for corner in $(SKEW_CORNERS); do \
	  FLAT_CORNER=$$corner $(FLAT_ENV) $(SKEW_ENV) $(FLAT_TIMING) scripts/clock_skew.tcl > $(SKEW_OUT)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "clock insertion delay and skew flat across both levels, written by make clock-skew" > $(SKEW_OUT)/summary.txt; \
	for corner in $(SKEW_CORNERS); do \
	  if [ -f $(SKEW_OUT)/$$corner/summary.txt ]; then cat $(SKEW_OUT)/$$corner/summary.txt; \
	  else echo "corner $$corner"; echo "  clock skew $$corner FAIL: no summary, see $(SKEW_OUT)/$$corner.log"; status=1; fi; \
	done >> $(SKEW_OUT)/summary.txt; \
	cat $(SKEW_OUT)/summary.txt; \
	exit $$status

# sign-off of the whole design: every level rebuilt to GDS as far as its
# inputs changed, its ECO stage included, the sign-off command on each level
# in turn, then the project's own checks; every step runs and is reported,
# and the target fails when any step failed or any level's verdict is short
# of SIGNOFF PASS

# the speed grade's top is synthesized from the same patched sources as the
# compact top, so xcheck-compact answers for both
SIGNOFF_RESULTS := build/signoff/steps
SIGNOFF_STEP = python3 scripts/ci_steps.py run --results $(SIGNOFF_RESULTS)
# expanded where it is used, since the variants' names come from their own
# make files, which are included after this one
SIGNOFF_STEPS = $(addprefix layout-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) flat-timing clock-skew \
  scan-shift-sou_slice scan-shift-sou_admission scan-shift-sou_top xcheck targets top-ir \
  layout-sou_top-eco signoff-sou_top-eco flat-timing-eco scan-shift-sou_top-eco \
  $(addprefix layout-,$(COMPACT)) $(addprefix signoff-,$(COMPACT)) flat-timing-compact clock-skew-compact \
  $(addprefix scan-shift-,$(COMPACT)) xcheck-compact targets-compact top-ir-compact \
  $(addprefix layout-,$(SPEED)) $(addprefix signoff-,$(SPEED)) flat-timing-speed clock-skew-speed \
  $(addprefix scan-shift-,$(SPEED)) targets-speed top-ir-speed \
  $(addprefix layout-,$(LP)) $(addprefix signoff-,$(LP)) flat-timing-lp clock-skew-lp \
  $(addprefix scan-shift-,$(LP)) xcheck-lp port-clocks-lp targets-lp top-ir-lp

# a level passes on SIGNOFF PASS alone: OPEN and PARTIAL also end with exit 0;
# the core count is pinned so that a run repeats, and SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(1); \
  grep -q "\"verdict\": \"PASS\"" build/signoff/$(1)/report.json

# a top's run waits for its layout and for its partitions' runs to pass,
# since its levels check reads their verdicts
.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	+@$(SIGNOFF_STEP) --name layout-sou_slice -- $(MAKE) --no-print-directory eco-sou_slice views-sou_slice
	+@$(SIGNOFF_STEP) --name layout-sou_admission -- $(MAKE) --no-print-directory eco-sou_admission views-sou_admission
	+@$(SIGNOFF_STEP) --name layout-sou_top --after layout-sou_slice --after layout-sou_admission \
	  -- $(MAKE) --no-print-directory eco-sou_top
	@$(SIGNOFF_STEP) --name signoff-sou_slice --after layout-sou_slice -- bash -c '$(call signoff_level,sou_slice)'
	@$(SIGNOFF_STEP) --name signoff-sou_admission --after layout-sou_admission -- bash -c '$(call signoff_level,sou_admission)'
	@$(SIGNOFF_STEP) --name signoff-sou_top --after layout-sou_top $(foreach block,$(PARTITIONS),--after signoff-$(block)) \
	  -- bash -c '$(call signoff_level,sou_top)'
	+@$(SIGNOFF_STEP) --name flat-timing --after layout-sou_top -- $(MAKE) --no-print-directory flat-timing
	+@$(SIGNOFF_STEP) --name clock-skew --after layout-sou_top -- $(MAKE) --no-print-directory clock-skew
	+@$(SIGNOFF_STEP) --name scan-shift-sou_slice --after layout-sou_slice -- $(MAKE) --no-print-directory scan-shift-sou_slice SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_admission --after layout-sou_admission \
	  -- $(MAKE) --no-print-directory scan-shift-sou_admission SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_top --after layout-sou_top -- $(MAKE) --no-print-directory scan-shift-sou_top SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name xcheck -- $(MAKE) --no-print-directory xcheck
	+@$(SIGNOFF_STEP) --name targets --after layout-sou_top -- $(MAKE) --no-print-directory targets
	+@$(SIGNOFF_STEP) --name top-ir --after layout-sou_top -- $(MAKE) --no-print-directory top-ir
	+@$(SIGNOFF_STEP) --name layout-sou_top-eco --after layout-sou_top -- $(MAKE) --no-print-directory metal-eco-sou_top
	@$(SIGNOFF_STEP) --name signoff-sou_top-eco --after layout-sou_top-eco $(foreach block,$(PARTITIONS),--after signoff-$(block)) \
	  -- bash -c '$(call signoff_level,sou_top-eco)'
	+@$(SIGNOFF_STEP) --name flat-timing-eco --after layout-sou_top-eco \
	  -- $(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(METAL_ECO) FLAT_SIGNOFF=build/signoff
	+@$(SIGNOFF_STEP) --name scan-shift-sou_top-eco --after layout-sou_top-eco -- $(MAKE) --no-print-directory scan-shift-sou_top-eco SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name layout-sou_slice-compact -- $(MAKE) --no-print-directory eco-sou_slice-compact views-sou_slice-compact
	+@$(SIGNOFF_STEP) --name layout-sou_admission-compact -- $(MAKE) --no-print-directory eco-sou_admission-compact views-sou_admission-compact
	+@$(SIGNOFF_STEP) --name layout-sou_top-compact --after layout-sou_slice-compact --after layout-sou_admission-compact \
	  -- $(MAKE) --no-print-directory eco-sou_top-compact
	@$(SIGNOFF_STEP) --name signoff-sou_slice-compact --after layout-sou_slice-compact -- bash -c '$(call signoff_level,sou_slice-compact)'
	@$(SIGNOFF_STEP) --name signoff-sou_admission-compact --after layout-sou_admission-compact \
	  -- bash -c '$(call signoff_level,sou_admission-compact)'
	@$(SIGNOFF_STEP) --name signoff-sou_top-compact --after layout-sou_top-compact \
	  $(foreach block,$(COMPACT_PARTITIONS),--after signoff-$(block)) -- bash -c '$(call signoff_level,sou_top-compact)'
	+@$(SIGNOFF_STEP) --name flat-timing-compact --after layout-sou_top-compact -- $(MAKE) --no-print-directory flat-timing-compact
	+@$(SIGNOFF_STEP) --name clock-skew-compact --after layout-sou_top-compact -- $(MAKE) --no-print-directory clock-skew-compact
	+@$(SIGNOFF_STEP) --name scan-shift-sou_slice-compact --after layout-sou_slice-compact \
	  -- $(MAKE) --no-print-directory scan-shift-sou_slice-compact SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_admission-compact --after layout-sou_admission-compact \
	  -- $(MAKE) --no-print-directory scan-shift-sou_admission-compact SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_top-compact --after layout-sou_top-compact \
	  -- $(MAKE) --no-print-directory scan-shift-sou_top-compact SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name xcheck-compact -- $(MAKE) --no-print-directory xcheck-compact
	+@$(SIGNOFF_STEP) --name targets-compact --after layout-sou_top-compact -- $(MAKE) --no-print-directory targets-compact
	+@$(SIGNOFF_STEP) --name top-ir-compact --after layout-sou_top-compact -- $(MAKE) --no-print-directory top-ir-compact
	+@$(SIGNOFF_STEP) --name layout-sou_slice-speed -- $(MAKE) --no-print-directory eco-sou_slice-speed views-sou_slice-speed
	+@$(SIGNOFF_STEP) --name layout-sou_admission-speed -- $(MAKE) --no-print-directory eco-sou_admission-speed views-sou_admission-speed
	+@$(SIGNOFF_STEP) --name layout-sou_top-speed --after layout-sou_slice-speed --after layout-sou_admission-speed \
	  -- $(MAKE) --no-print-directory eco-sou_top-speed
	@$(SIGNOFF_STEP) --name signoff-sou_slice-speed --after layout-sou_slice-speed -- bash -c '$(call signoff_level,sou_slice-speed)'
	@$(SIGNOFF_STEP) --name signoff-sou_admission-speed --after layout-sou_admission-speed \
	  -- bash -c '$(call signoff_level,sou_admission-speed)'
	@$(SIGNOFF_STEP) --name signoff-sou_top-speed --after layout-sou_top-speed \
	  $(foreach block,$(SPEED_PARTITIONS),--after signoff-$(block)) -- bash -c '$(call signoff_level,sou_top-speed)'
	+@$(SIGNOFF_STEP) --name flat-timing-speed --after layout-sou_top-speed -- $(MAKE) --no-print-directory flat-timing-speed
	+@$(SIGNOFF_STEP) --name clock-skew-speed --after layout-sou_top-speed -- $(MAKE) --no-print-directory clock-skew-speed
	+@$(SIGNOFF_STEP) --name scan-shift-sou_slice-speed --after layout-sou_slice-speed \
	  -- $(MAKE) --no-print-directory scan-shift-sou_slice-speed SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_admission-speed --after layout-sou_admission-speed \
	  -- $(MAKE) --no-print-directory scan-shift-sou_admission-speed SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_top-speed --after layout-sou_top-speed \
	  -- $(MAKE) --no-print-directory scan-shift-sou_top-speed SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name targets-speed --after layout-sou_top-speed -- $(MAKE) --no-print-directory targets-speed SPEED_TARGETS_STAGE=eco
	+@$(SIGNOFF_STEP) --name top-ir-speed --after layout-sou_top-speed -- $(MAKE) --no-print-directory top-ir-speed
	+@$(SIGNOFF_STEP) --name layout-sou_slice-lp -- $(MAKE) --no-print-directory eco-sou_slice-lp views-sou_slice-lp
	+@$(SIGNOFF_STEP) --name layout-sou_admission-lp -- $(MAKE) --no-print-directory eco-sou_admission-lp views-sou_admission-lp
	+@$(SIGNOFF_STEP) --name layout-sou_top-lp --after layout-sou_slice-lp --after layout-sou_admission-lp \
	  -- $(MAKE) --no-print-directory eco-sou_top-lp
	@$(SIGNOFF_STEP) --name signoff-sou_slice-lp --after layout-sou_slice-lp -- bash -c '$(call signoff_level,sou_slice-lp)'
	@$(SIGNOFF_STEP) --name signoff-sou_admission-lp --after layout-sou_admission-lp \
	  -- bash -c '$(call signoff_level,sou_admission-lp)'
	@$(SIGNOFF_STEP) --name signoff-sou_top-lp --after layout-sou_top-lp \
	  $(foreach block,$(LP_PARTITIONS),--after signoff-$(block)) -- bash -c '$(call signoff_level,sou_top-lp)'
	+@$(SIGNOFF_STEP) --name flat-timing-lp --after layout-sou_top-lp -- $(MAKE) --no-print-directory flat-timing-lp
	+@$(SIGNOFF_STEP) --name clock-skew-lp --after layout-sou_top-lp -- $(MAKE) --no-print-directory clock-skew-lp
	+@$(SIGNOFF_STEP) --name scan-shift-sou_slice-lp --after layout-sou_slice-lp \
	  -- $(MAKE) --no-print-directory scan-shift-sou_slice-lp SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_admission-lp --after layout-sou_admission-lp \
	  -- $(MAKE) --no-print-directory scan-shift-sou_admission-lp SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name scan-shift-sou_top-lp --after layout-sou_top-lp \
	  -- $(MAKE) --no-print-directory scan-shift-sou_top-lp SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name xcheck-lp -- $(MAKE) --no-print-directory xcheck-lp
	+@$(SIGNOFF_STEP) --name port-clocks-lp --after layout-sou_top-lp -- $(MAKE) --no-print-directory port-clocks-lp SCAN_STAGE=eco
	+@$(SIGNOFF_STEP) --name targets-lp --after layout-sou_top-lp -- $(MAKE) --no-print-directory targets-lp LP_TARGETS_STAGE=eco
	+@$(SIGNOFF_STEP) --name top-ir-lp --after layout-sou_top-lp -- $(MAKE) --no-print-directory top-ir-lp
	@echo
	@for level in $(LEVELS) sou_top-eco $(COMPACT) $(SPEED) $(LP); do \
	  verdict=$$(grep -o '"verdict": "[A-Z]*"' build/signoff/$$level/report.json 2>/dev/null | cut -d'"' -f4); \
	  echo "$$level: SIGNOFF $${verdict:-not run}"; \
	done
	@grep -h 'flat timing' $(FLAT_OUT)/summary.txt 2>/dev/null || echo "flat timing: not run"
	@grep -h 'flat timing' $(METAL_ECO)/flat/summary.txt 2>/dev/null | sed 's/^/ECO: /' || echo "ECO flat timing: not run"
	@grep -h 'flat timing' $(COMPACT_BUILD)/flat/summary.txt 2>/dev/null | sed 's/^/compact: /' || echo "compact flat timing: not run"
	@grep -h 'flat timing' $(SPEED_BUILD)/flat/summary.txt 2>/dev/null | sed 's/^/speed: /' || echo "speed flat timing: not run"
	@grep -h 'flat timing' $(LP_BUILD)/flat/summary.txt 2>/dev/null | sed 's/^/lp: /' || echo "lp flat timing: not run"
	@python3 scripts/ci_steps.py summary --results $(SIGNOFF_RESULTS) $(SIGNOFF_STEPS)
