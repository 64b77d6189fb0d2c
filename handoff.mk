# hand-off to chip integration

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-readback
HANDOFF_MODES := func shift
# In shift mode scan_en holds the clock gates' SE at 1, through which the
# timer alone passes no clock edge, so that mode's slack is listed beside
# sign-off's but only the functional mode's must agree with it.
HANDOFF_COMPARED_MODES := func
HANDOFF_SOURCES := rtl constraints flow tools scripts Makefile $(wildcard *.mk)
# the signed-off layout of every level and its sign-off runs
HANDOFF_BUILD ?= build
HANDOFF_STAGE ?= eco
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_FLAT ?= flat-timing
# the constraints that the levels were signed off with, LEVEL.MODE.sdc
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_TIMER = openroad -threads 4 -no_init -no_splash -exit
# the read-back needs KLayout's Python module
HANDOFF_READBACK = $(or $(PYTHON_EXE),python3) scripts/handoff_readback.py

# the top's abstract and timing views, one corner a session like the
# partitions', with the partitions' own views standing for the blocks
views-sou_top: build/sou_top/views.done

# abstracts: signal pins up to the level's routing layer, supply pins on its
# top strap layer, obstructions on every metal that the level uses
handoff_signal_top_sou_top := 7
handoff_signal_top_sou_slice := 6
handoff_signal_top_sou_admission := 6
handoff_obstruction_top_sou_top := 9
handoff_obstruction_top_sou_slice := 6
handoff_obstruction_top_sou_admission := 6
handoff_supply_sou_top := M9
handoff_supply_sou_slice := M6
handoff_supply_sou_admission := M6
handoff_blocks_sou_top := $(PARTITIONS)

handoff_layout = $(HANDOFF_BUILD)/$(1)/$(HANDOFF_STAGE)
handoff_views = $(HANDOFF_BUILD)/$(1)/views/$(1)
# the files that sign-off must have read for the level: its own layout, and
# at the top the partitions' views and streams as well
handoff_signed_inputs = $(call handoff_layout,$(1)).def $(call handoff_layout,$(1)).gds \
  $(if $(filter sou_top,$(1)),$(foreach block,$(PARTITIONS),$(call handoff_layout,$(block)).gds \
    $(call handoff_views,$(block)).lef $(foreach corner,$(VIEW_CORNERS),$(call handoff_views,$(block))_$(corner).lib)))
# a file's name among a sign-off run's inputs: the project's build folder,
# unless a run read it where it lies (HANDOFF_KEEP_PATHS, patterns), with a
# variant's suffix on the level's folder (HANDOFF_KEY_SUFFIX, such as -compact)
HANDOFF_KEEP_PATHS ?=
HANDOFF_KEY_SUFFIX ?=
handoff_key_path = $(foreach level,$(firstword $(subst /, ,$(1))),$(patsubst $(level)/%,$(level)$(HANDOFF_KEY_SUFFIX)/%,$(1)))
handoff_key = $(if $(filter $(HANDOFF_KEEP_PATHS),$(1)),$(1),build/$(call handoff_key_path,$(patsubst $(HANDOFF_BUILD)/%,%,$(1))))

HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(call handoff_signed_inputs,$(level)) \
  $(call handoff_views,$(level)).lef $(foreach corner,$(VIEW_CORNERS),$(call handoff_views,$(level))_$(corner).lib))

# constraints a corner, since sign-off refers the port delays to a clock pin
# of its own at each corner
handoff_sdc = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),_$(corner).$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(level)/$(level),.gds .lef .v _pins.txt \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(handoff_sdc))) \
  $(foreach level,$(PARTITIONS),$(level)/$(level)_budgets.txt) flat_timing.txt
HANDOFF_RESULTS := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_WORK)/$(level).,signed.txt views.txt \
  $(foreach read,views $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(VIEW_CORNERS))),timer.$(read).txt)))

# views come from their level's views step in the project's own build
ifeq ($(HANDOFF_BUILD),build)
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level)).lef \
  $(foreach corner,$(VIEW_CORNERS),$(call handoff_views,$(level))_$(corner).lib): build/$(level)/views.done ;))
endif

# one clean run: the folder is emptied, flat timing runs again, every view is
# copied or written and read back, and the manifest judges the read-backs
.PHONY: handoff handoff-files
handoff: $(HANDOFF_INPUTS) scripts/handoff_readback.py scripts/handoff_sdc.tcl scripts/handoff_timing.tcl
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(if $(HANDOFF_FLAT),+$(MAKE) --no-print-directory $(HANDOFF_FLAT) || echo "handoff: flat timing reports a miss")
	+$(MAKE) --no-print-directory -k handoff-files || true
	$(HANDOFF_READBACK) manifest --folder $(HANDOFF) --work $(HANDOFF_WORK) --signoff $(HANDOFF_SIGNOFF) \
	  $(addprefix --level ,$(LEVELS)) $(addprefix --mode ,$(HANDOFF_MODES)) \
	  $(addprefix --compare ,$(HANDOFF_COMPARED_MODES)) $(addprefix --expect ,$(HANDOFF_FILES)) $(addprefix --source ,$(HANDOFF_SOURCES))

handoff-files: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_RESULTS)

# flat timing: a corner that reports a miss still goes into the hand-off,
# since its summary is the record of that miss, but a corner that ran to no
# summary, or timed a level on other than sign-off's extraction, stops it
$(HANDOFF)/flat_timing.txt:
	@if grep -q 'no summary' $(FLAT_OUT)/summary.txt; then echo "handoff: flat timing did not run"; exit 1; fi
	@if grep -q 'flow extraction' $(FLAT_OUT)/summary.txt; then echo "handoff: flat timing did not read sign-off's extraction"; exit 1; fi
	cp $(FLAT_OUT)/summary.txt $@

# a level whose sign-off run is not on these files or did not pass gets no
# views; its result is kept, so that the manifest gives the reason
$(foreach level,$(LEVELS),$(eval .PRECIOUS: $(HANDOFF_WORK)/$(level).signed.txt))

define handoff_level
$(HANDOFF_WORK)/$(1).signed.txt:
	$(HANDOFF_READBACK) signed --run $(HANDOFF_SIGNOFF)/$(1) \
	  $(foreach file,$(call handoff_signed_inputs,$(1)),--input $(call handoff_key,$(file))=$(file)) -o $$@

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).signed.txt
	@mkdir -p $$(@D)
	cp $(call handoff_layout,$(1)).gds $$@
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1).signed.txt
	@mkdir -p $$(@D)
	cp $(call handoff_views,$(1)).lef $$@
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1).signed.txt
	@mkdir -p $$(@D)
	cp $(call handoff_views,$(1))_$$*.lib $$@
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).signed.txt
	@mkdir -p $$(@D)
	cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $$@
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).signed.txt
	@mkdir -p $$(@D)
	cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$*.spef $$@
$(HANDOFF)/$(1)/$(1)_pins.txt: $(HANDOFF_WORK)/$(1).signed.txt
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $(call handoff_layout,$(1)).def -o $$@

# constraints of a mode with the clock arrival helper resolved, one file a
# corner with the reference pins of sign-off's session at that corner
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).%.sdc): $(HANDOFF_WORK)/$(1).signed.txt \
    $(HANDOFF_CONSTRAINTS)/$(1).%.sdc \
    $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF)/$(block)/$(block).lef \
      $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(block)/$(block)_$(corner).lib))
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) HANDOFF_DEF=$(call handoff_layout,$(1)).def \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF)/$(1)/parasitics HANDOFF_SIGNED=$(HANDOFF_SIGNOFF)/$(1) HANDOFF_OUT=$$(@D) \
	  HANDOFF_LEFS="$(foreach block,$(handoff_blocks_$(1)),$(HANDOFF)/$(block)/$(block).lef)" \
	  HANDOFF_LIBS="$(foreach block,$(handoff_blocks_$(1)),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(block)/$(block)_$(corner).lib))" \
	  $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1).$$*.sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1).$$*.sdc.log; exit 1; }

# read-back: LEF, Liberty, GDS, netlist ports and SDC text in one check, and
# the timer's sessions, one for the views and one a mode and corner
$(HANDOFF_WORK)/$(1).views.txt: $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
    $(handoff_sdc)) $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF)/$(block)/$(block).lef)
	$(HANDOFF_READBACK) level --level $(1) --folder $(HANDOFF) --def $(call handoff_layout,$(1)).def --signed $(HANDOFF_SIGNOFF)/$(1) \
	  --technology $(PLATFORM)/KLayout/asap7.lyt --signal-top $(handoff_signal_top_$(1)) \
	  --obstruction-top $(handoff_obstruction_top_$(1)) --supply-layer $(handoff_supply_$(1)) \
	  $(addprefix --block ,$(handoff_blocks_$(1))) $(addprefix --mode ,$(HANDOFF_MODES)) -o $$@ || true

$(HANDOFF_WORK)/$(1).timer.%.txt: $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
    $(handoff_sdc)) \
    $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF)/$(block)/$(block).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(block)/$(block)_$(corner).lib))
	HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF) HANDOFF_PARTITIONS="$(handoff_blocks_$(1))" HANDOFF_READ=$$* \
	  HANDOFF_RESULT=$$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/$(1).timer.$$*.log 2>&1 \
	  || { [ -s $$@ ] || echo "FAIL the timer stopped, see $(HANDOFF_WORK)/$(1).timer.$$*.log" > $$@; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

define handoff_budgets
$(HANDOFF)/$(1)/$(1)_budgets.txt: $(HANDOFF_WORK)/$(1).signed.txt \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(1).$(mode).sdc)
	@mkdir -p $$(@D)
	python3 scripts/port_budgets.py $(call handoff_layout,$(1)).def \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_CONSTRAINTS)/$(1).$(mode).sdc) -o $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call handoff_budgets,$(level))))

# release 1.2: the compact variant, every level from its own layout and
# sign-off run through the links of compact-links, in folders of its own
# unless the command line names others
handoff_variant_folder = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))
HANDOFF_COMPACT_SIGNOFF ?= $(COMPACT_BUILD)/signoff
.PHONY: handoff-compact
handoff-compact: compact-links $(foreach config,$(COMPACT),build/$(config)/views.done)
	mkdir -p $(HANDOFF_COMPACT_SIGNOFF)
	for level in $(LEVELS); do ln -sfn $(CURDIR)/build/signoff/$$level-compact $(HANDOFF_COMPACT_SIGNOFF)/$$level; done
	+$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(COMPACT_BUILD) HANDOFF_SIGNOFF=$(HANDOFF_COMPACT_SIGNOFF) \
	  HANDOFF=$(call handoff_variant_folder,HANDOFF,$(COMPACT_BUILD)/handoff) \
	  HANDOFF_WORK=$(call handoff_variant_folder,HANDOFF_WORK,$(COMPACT_BUILD)/handoff-readback) \
	  HANDOFF_KEY_SUFFIX=-compact HANDOFF_FLAT=flat-timing-compact FLAT_BUILD=$(COMPACT_BUILD) FLAT_SIGNOFF=build/signoff

# release 1.3: the speed grade as the compact variant, with the grade's own
# constraints through the links of speed-links
HANDOFF_SPEED_SIGNOFF ?= $(SPEED_BUILD)/signoff
.PHONY: handoff-speed
handoff-speed: speed-links $(foreach config,$(SPEED),build/$(config)/views.done)
	mkdir -p $(HANDOFF_SPEED_SIGNOFF)
	for level in $(LEVELS); do ln -sfn $(CURDIR)/build/signoff/$$level-speed $(HANDOFF_SPEED_SIGNOFF)/$$level; done
	+$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(SPEED_BUILD) HANDOFF_SIGNOFF=$(HANDOFF_SPEED_SIGNOFF) \
	  HANDOFF=$(call handoff_variant_folder,HANDOFF,$(SPEED_BUILD)/handoff) \
	  HANDOFF_WORK=$(call handoff_variant_folder,HANDOFF_WORK,$(SPEED_BUILD)/handoff-readback) \
	  HANDOFF_KEY_SUFFIX=-speed HANDOFF_CONSTRAINTS=$(SPEED_CONSTRAINTS) HANDOFF_FLAT=flat-timing-speed \
	  FLAT_BUILD=$(SPEED_BUILD) FLAT_SIGNOFF=build/signoff FLAT_CONSTRAINTS=$(SPEED_CONSTRAINTS)
