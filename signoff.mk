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
# inputs changed, its ECO stage included, the sign-off command on each level,
# then the project's own checks; every step runs and is reported, and the
# target fails when any step failed or any level's verdict is short of
# SIGNOFF PASS

SIGNOFF_RESULTS := build/signoff/steps
SIGNOFF_STEP = python3 scripts/ci_steps.py run --results $(SIGNOFF_RESULTS)

# a level passes on SIGNOFF PASS alone: OPEN and PARTIAL also end with exit 0;
# the core count is pinned so that a run repeats, and SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(1); \
  grep -q "\"verdict\": \"PASS\"" build/signoff/$(1)/report.json

# job slots
# steps run as make jobs over their result files, as in ci.mk, and every tool
# keeps the thread count that it pins, so that each result is a serial run's.
# A sign-off run is by far the largest job: the derivative's top held 30.5 GB
# at its peak, in its layout checks, so two runs side by side could exhaust
# the machine's 47 GB. The runs therefore go in one queue, one at a time,
# and the other jobs take layouts and checks (a layout held 1.5 GB at most).
# SIGNOFF_QUEUES=2 gives the partitions and the tops queues of their own, for
# a machine with the memory for two runs; with --record every run rewrites
# runs/signoff.csv, so all runs then share one queue.
SIGNOFF_JOBS ?= 3
SIGNOFF_QUEUES ?= 1
signoff_queue = $(if $(or $(filter --record,$(SIGNOFF_FLAGS)),$(filter 1,$(SIGNOFF_QUEUES))),partitions,$(1))

SIGNOFF_STEPS :=
signoff_results = $(addprefix $(SIGNOFF_RESULTS)/,$(addsuffix .result,$(1)))

# a step: its name, the steps that it needs to have passed (it fails unrun
# otherwise), the steps that it only waits for, and its make goals
define signoff_make_rule
SIGNOFF_STEPS += $(1)
$(call signoff_results,$(1)): | $(call signoff_results,$(2) $(3))
	+@$$(SIGNOFF_STEP) --name $(1) $(addprefix --after ,$(2)) -- $$(MAKE) --no-print-directory $(4)
endef
signoff_make = $(eval $(signoff_make_rule))

# a sign-off run: its level, its queue and the steps that it needs to have
# passed; it also waits for the run before it in its queue. A top's run needs
# its partitions' runs, since its levels check reads their verdicts.
define signoff_run_rule
SIGNOFF_STEPS += signoff-$(1)
$(call signoff_results,signoff-$(1)): | $(call signoff_results,$(3) $(signoff_last_$(call signoff_queue,$(2))))
	@$$(SIGNOFF_STEP) --name signoff-$(1) $(addprefix --after ,$(3)) -- bash -c '$$(call signoff_level,$(1))'
signoff_last_$(call signoff_queue,$(2)) := signoff-$(1)
endef
signoff_run = $(eval $(signoff_run_rule))

# steps that share a built file wait for one another, so that no two make
# calls build it at once. The compact and speed partitions copy the netlists
# of release 1.1's partitions, the metal ECO makes the patched copy and
# empties the folder that the compact and speed tops are synthesized in, and
# release 1.4's slice makes that release's copy. A top's shift and the port
# clock check read the netlists that the partitions' shifts write. Flat
# timing and skew take the sign-off runs' extraction of the same layouts, and
# the drop check the partitions' power, so they wait for those runs as they
# do in a serial run.

# release 1.1
$(call signoff_make,layout-sou_slice,,,eco-sou_slice views-sou_slice)
$(call signoff_make,layout-sou_admission,,,eco-sou_admission views-sou_admission)
$(call signoff_make,layout-sou_top,layout-sou_slice layout-sou_admission,,eco-sou_top)
$(call signoff_run,sou_slice,partitions,layout-sou_slice)
$(call signoff_run,sou_admission,partitions,layout-sou_admission)
$(call signoff_run,sou_top,tops,layout-sou_top signoff-sou_slice signoff-sou_admission)
$(call signoff_make,flat-timing,layout-sou_top,signoff-sou_slice signoff-sou_admission signoff-sou_top,flat-timing)
$(call signoff_make,clock-skew,layout-sou_top,signoff-sou_slice signoff-sou_admission signoff-sou_top,clock-skew)
$(call signoff_make,scan-shift-sou_slice,layout-sou_slice,,scan-shift-sou_slice SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_admission,layout-sou_admission,,scan-shift-sou_admission SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_top,layout-sou_top,scan-shift-sou_slice scan-shift-sou_admission,scan-shift-sou_top SCAN_STAGE=eco)
$(call signoff_make,xcheck,,,xcheck)
$(call signoff_make,targets,layout-sou_top,,targets)
$(call signoff_make,top-ir,layout-sou_top,signoff-sou_slice signoff-sou_admission,top-ir)

# metal ECO of revision 1.1
$(call signoff_make,layout-sou_top-eco,layout-sou_top,,metal-eco-sou_top)
$(call signoff_run,sou_top-eco,tops,layout-sou_top-eco signoff-sou_slice signoff-sou_admission)
$(call signoff_make,flat-timing-eco,layout-sou_top-eco,signoff-sou_slice signoff-sou_admission signoff-sou_top-eco,flat-timing FLAT_BUILD=$$(METAL_ECO) FLAT_SIGNOFF=build/signoff)
$(call signoff_make,scan-shift-sou_top-eco,layout-sou_top-eco,scan-shift-sou_slice scan-shift-sou_admission,scan-shift-sou_top-eco SCAN_STAGE=eco)

# release 1.2, compact outline
$(call signoff_make,layout-sou_slice-compact,,layout-sou_slice,eco-sou_slice-compact views-sou_slice-compact)
$(call signoff_make,layout-sou_admission-compact,,layout-sou_admission,eco-sou_admission-compact views-sou_admission-compact)
$(call signoff_make,layout-sou_top-compact,layout-sou_slice-compact layout-sou_admission-compact,layout-sou_top-eco,eco-sou_top-compact)
$(call signoff_run,sou_slice-compact,partitions,layout-sou_slice-compact)
$(call signoff_run,sou_admission-compact,partitions,layout-sou_admission-compact)
$(call signoff_run,sou_top-compact,tops,layout-sou_top-compact signoff-sou_slice-compact signoff-sou_admission-compact)
$(call signoff_make,flat-timing-compact,layout-sou_top-compact,signoff-sou_slice-compact signoff-sou_admission-compact signoff-sou_top-compact,flat-timing-compact)
$(call signoff_make,clock-skew-compact,layout-sou_top-compact,signoff-sou_slice-compact signoff-sou_admission-compact signoff-sou_top-compact,clock-skew-compact)
$(call signoff_make,scan-shift-sou_slice-compact,layout-sou_slice-compact,,scan-shift-sou_slice-compact SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_admission-compact,layout-sou_admission-compact,,scan-shift-sou_admission-compact SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_top-compact,layout-sou_top-compact,scan-shift-sou_slice-compact scan-shift-sou_admission-compact,scan-shift-sou_top-compact SCAN_STAGE=eco)
# the speed grade's top is synthesized from the same patched sources as the
# compact top, so xcheck-compact answers for both
$(call signoff_make,xcheck-compact,,layout-sou_top-eco,xcheck-compact)
$(call signoff_make,targets-compact,layout-sou_top-compact,,targets-compact)
$(call signoff_make,top-ir-compact,layout-sou_top-compact,signoff-sou_slice-compact signoff-sou_admission-compact,top-ir-compact)

# release 1.3, speed grade
$(call signoff_make,layout-sou_slice-speed,,layout-sou_slice,eco-sou_slice-speed views-sou_slice-speed)
$(call signoff_make,layout-sou_admission-speed,,layout-sou_admission,eco-sou_admission-speed views-sou_admission-speed)
$(call signoff_make,layout-sou_top-speed,layout-sou_slice-speed layout-sou_admission-speed,layout-sou_top-compact,eco-sou_top-speed)
$(call signoff_run,sou_slice-speed,partitions,layout-sou_slice-speed)
$(call signoff_run,sou_admission-speed,partitions,layout-sou_admission-speed)
$(call signoff_run,sou_top-speed,tops,layout-sou_top-speed signoff-sou_slice-speed signoff-sou_admission-speed)
$(call signoff_make,flat-timing-speed,layout-sou_top-speed,signoff-sou_slice-speed signoff-sou_admission-speed signoff-sou_top-speed,flat-timing-speed)
$(call signoff_make,clock-skew-speed,layout-sou_top-speed,signoff-sou_slice-speed signoff-sou_admission-speed signoff-sou_top-speed,clock-skew-speed)
$(call signoff_make,scan-shift-sou_slice-speed,layout-sou_slice-speed,,scan-shift-sou_slice-speed SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_admission-speed,layout-sou_admission-speed,,scan-shift-sou_admission-speed SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_top-speed,layout-sou_top-speed,scan-shift-sou_slice-speed scan-shift-sou_admission-speed,scan-shift-sou_top-speed SCAN_STAGE=eco)
$(call signoff_make,targets-speed,layout-sou_top-speed,,targets-speed SPEED_TARGETS_STAGE=eco)
$(call signoff_make,top-ir-speed,layout-sou_top-speed,signoff-sou_slice-speed signoff-sou_admission-speed,top-ir-speed)

# release 1.4, port clocks gated
$(call signoff_make,layout-sou_slice-lp,,,eco-sou_slice-lp views-sou_slice-lp)
$(call signoff_make,layout-sou_admission-lp,,layout-sou_slice-lp,eco-sou_admission-lp views-sou_admission-lp)
$(call signoff_make,layout-sou_top-lp,layout-sou_slice-lp layout-sou_admission-lp,,eco-sou_top-lp)
$(call signoff_run,sou_slice-lp,partitions,layout-sou_slice-lp)
$(call signoff_run,sou_admission-lp,partitions,layout-sou_admission-lp)
$(call signoff_run,sou_top-lp,tops,layout-sou_top-lp signoff-sou_slice-lp signoff-sou_admission-lp)
$(call signoff_make,flat-timing-lp,layout-sou_top-lp,signoff-sou_slice-lp signoff-sou_admission-lp signoff-sou_top-lp,flat-timing-lp)
$(call signoff_make,clock-skew-lp,layout-sou_top-lp,signoff-sou_slice-lp signoff-sou_admission-lp signoff-sou_top-lp,clock-skew-lp)
$(call signoff_make,scan-shift-sou_slice-lp,layout-sou_slice-lp,,scan-shift-sou_slice-lp SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_admission-lp,layout-sou_admission-lp,,scan-shift-sou_admission-lp SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_top-lp,layout-sou_top-lp,scan-shift-sou_slice-lp scan-shift-sou_admission-lp,scan-shift-sou_top-lp SCAN_STAGE=eco)
$(call signoff_make,xcheck-lp,,layout-sou_slice-lp,xcheck-lp)
$(call signoff_make,port-clocks-lp,layout-sou_top-lp,scan-shift-sou_slice-lp scan-shift-sou_admission-lp scan-shift-sou_top-lp,port-clocks-lp SCAN_STAGE=eco)
$(call signoff_make,targets-lp,layout-sou_top-lp,,targets-lp LP_TARGETS_STAGE=eco)
$(call signoff_make,top-ir-lp,layout-sou_top-lp,signoff-sou_slice-lp signoff-sou_admission-lp,top-ir-lp)

# release 1.5, eight slots
$(call signoff_make,slots8-source,,,slots8-bench)
$(call signoff_make,layout-sou_slice-slots8,slots8-source,,eco-sou_slice-slots8 views-sou_slice-slots8)
$(call signoff_make,layout-sou_admission-slots8,,layout-sou_admission-lp,eco-sou_admission-slots8 views-sou_admission-slots8)
$(call signoff_make,layout-sou_top-slots8,layout-sou_slice-slots8 layout-sou_admission-slots8,,eco-sou_top-slots8)
$(call signoff_run,sou_slice-slots8,partitions,layout-sou_slice-slots8)
$(call signoff_run,sou_admission-slots8,partitions,layout-sou_admission-slots8 slots8-source)
$(call signoff_run,sou_top-slots8,tops,layout-sou_top-slots8 signoff-sou_slice-slots8 signoff-sou_admission-slots8)
$(call signoff_make,flat-timing-slots8,layout-sou_top-slots8,signoff-sou_slice-slots8 signoff-sou_admission-slots8 signoff-sou_top-slots8,flat-timing-slots8)
$(call signoff_make,clock-skew-slots8,layout-sou_top-slots8,signoff-sou_slice-slots8 signoff-sou_admission-slots8 signoff-sou_top-slots8,clock-skew-slots8)
$(call signoff_make,scan-shift-sou_slice-slots8,layout-sou_slice-slots8,,scan-shift-sou_slice-slots8 SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_admission-slots8,layout-sou_admission-slots8,,scan-shift-sou_admission-slots8 SCAN_STAGE=eco)
$(call signoff_make,scan-shift-sou_top-slots8,layout-sou_top-slots8,scan-shift-sou_slice-slots8 scan-shift-sou_admission-slots8,scan-shift-sou_top-slots8 SCAN_STAGE=eco)
$(call signoff_make,xcheck-slots8,slots8-source,,xcheck-slots8)
$(call signoff_make,port-clocks-slots8,layout-sou_top-slots8,scan-shift-sou_slice-slots8 scan-shift-sou_admission-slots8 scan-shift-sou_top-slots8,port-clocks-slots8 SCAN_STAGE=eco)
$(call signoff_make,targets-slots8,layout-sou_top-slots8,,targets-slots8 SLOTS8_TARGETS_STAGE=eco)
$(call signoff_make,top-ir-slots8,layout-sou_top-slots8,signoff-sou_slice-slots8 signoff-sou_admission-slots8,top-ir-slots8)

.PHONY: signoff signoff-steps
signoff:
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps; \
	echo "steps took $$(( $$(date +%s) - start )) s"
	@echo
	@for level in $(patsubst signoff-%,%,$(filter signoff-%,$(SIGNOFF_STEPS))); do \
	  verdict=$$(grep -o '"verdict": "[A-Z]*"' build/signoff/$$level/report.json 2>/dev/null | cut -d'"' -f4); \
	  echo "$$level: SIGNOFF $${verdict:-not run}"; \
	done
	@grep -h 'flat timing' $(FLAT_OUT)/summary.txt 2>/dev/null || echo "flat timing: not run"
	@for variant in $(patsubst flat-timing-%,%,$(filter flat-timing-%,$(SIGNOFF_STEPS))); do \
	  if [ $$variant = eco ]; then folder=$(METAL_ECO); label=ECO; else folder=build/$$variant; label=$$variant; fi; \
	  grep -h 'flat timing' $$folder/flat/summary.txt 2>/dev/null | sed "s/^/$$label: /" || echo "$$label flat timing: not run"; \
	done
	@python3 scripts/ci_steps.py summary --results $(SIGNOFF_RESULTS) $(SIGNOFF_STEPS)

signoff-steps: $(call signoff_results,$(SIGNOFF_STEPS))
