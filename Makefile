SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

# flow

LEVELS := sou_slice sou_admission sou_top
PARTITIONS := sou_slice sou_admission
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := $(wildcard flow/common/*.tcl)

.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level)) $(foreach level,$(PARTITIONS),clock-$(level))

$(foreach level,$(LEVELS),synth-$(level)): synth-%: build/%/synth.v
$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: build/%/floorplan.def
$(foreach level,$(LEVELS),place-$(level)): place-%: build/%/place.def build/%/place.png
$(foreach level,$(PARTITIONS),clock-$(level)): clock-%: build/%/clock.def

# the top keeps both partitions as instances and times them by their placed views
blocks_sou_top := $(PARTITIONS)
build/sou_top/synth.v: $(foreach block,$(PARTITIONS),build/$(block)/views.done)
build/sou_top/floorplan.def: $(foreach block,$(PARTITIONS),build/$(block)/views.done)

build/%/synth.v: $(RTL) constraints/%.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTHESIZE) $* $(@D) constraints/$*.func.sdc $(blocks_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }

build/%/floorplan.def: build/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl $(FLOW_COMMON) constraints/%.func.sdc
	FLOW_BLOCK=$* $(LAYOUT) flow/$*/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -30 $(@D)/floorplan.log; exit 1; }

build/%/place.def: build/%/floorplan.def flow/%/setup.tcl $(FLOW_COMMON) constraints/%.func.sdc
	FLOW_BLOCK=$* $(LAYOUT) flow/common/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -30 $(@D)/place.log; exit 1; }

build/%/clock.def: build/%/place.def flow/%/setup.tcl flow/%/clock.tcl $(FLOW_COMMON) constraints/%.func.sdc
	FLOW_BLOCK=$* $(LAYOUT) flow/$*/clock.tcl > $(@D)/clock.log 2>&1 \
	  || { tail -30 $(@D)/clock.log; exit 1; }

build/%/views.done: build/%/place.def flow/common/views.tcl
	FLOW_BLOCK=$* $(LAYOUT) flow/common/views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -30 $(@D)/views.log; exit 1; }
	touch $@

build/%/place.png: build/%/place.def flow/common/picture.tcl
	FLOW_BLOCK=$* $(PICTURE) flow/common/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
