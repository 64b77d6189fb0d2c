SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

# flow

LEVELS := sou_slice sou_admission sou_top
PARTITIONS := sou_slice sou_admission
RTL := $(sort $(wildcard rtl/*.sv))
# the procedures that every stage sources through the level's setup
FLOW_COMMON := $(addprefix flow/common/,platform.tcl floorplan.tcl power.tcl pins.tcl scan.tcl spares.tcl report.tcl) tools/layout.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7

# the compact outline of release 1.2 and the speed grade of release 1.3 build
# every level again in folders of their own (build/sou_slice-compact); a
# variant has its own setup, which sources its level's, and floorplan, and
# takes the rest from its level; the speed grade also has constraints of its
# own and sources the compact setup; release 1.4 (lp) sources the compact
# setup too, and synthesizes every level from its own patched copy; the
# eight-slot derivative of release 1.5 (slots8) does the same in an outline
# of its own
VARIANTS := compact speed lp slots8
CONFIGS := $(LEVELS) $(foreach variant,$(VARIANTS),$(addsuffix -$(variant),$(LEVELS)))
COMPACT := $(addsuffix -compact,$(LEVELS))
COMPACT_PARTITIONS := $(addsuffix -compact,$(PARTITIONS))
SPEED := $(addsuffix -speed,$(LEVELS))
SPEED_PARTITIONS := $(addsuffix -speed,$(PARTITIONS))
level_of = $(firstword $(subst -, ,$(1)))
setup_of = flow/$(1)/setup.tcl $(if $(findstring -,$(1)),flow/$(call level_of,$(1))/setup.tcl) \
  $(if $(or $(findstring -speed,$(1)),$(findstring -lp,$(1)),$(findstring -slots8,$(1))),flow/$(call level_of,$(1))-compact/setup.tcl)
constraints_of = $(or $(wildcard constraints/$(1).$(2).sdc),constraints/$(call level_of,$(1)).$(2).sdc)
.SECONDEXPANSION:

STAGES := synth floorplan place clock groute route final eco views
.PHONY: $(foreach stage,$(STAGES),$(foreach config,$(CONFIGS),$(stage)-$(config)))

$(foreach config,$(CONFIGS),synth-$(config)): synth-%: build/%/synth.v
$(foreach config,$(CONFIGS),floorplan-$(config)): floorplan-%: build/%/floorplan.def
$(foreach config,$(CONFIGS),place-$(config)): place-%: build/%/place.def build/%/place.png
$(foreach config,$(CONFIGS),clock-$(config)): clock-%: build/%/clock.def
$(foreach config,$(CONFIGS),groute-$(config)): groute-%: build/%/groute.def
$(foreach config,$(CONFIGS),route-$(config)): route-%: build/%/route.def
$(foreach config,$(CONFIGS),final-$(config)): final-%: build/%/final.gds
$(foreach config,$(CONFIGS),eco-$(config)): eco-%: build/%/eco.gds
$(foreach config,$(CONFIGS),views-$(config)): views-%: build/%/views.done

# the top keeps both partitions as instances and times them by their routed views
blocks_sou_top := $(PARTITIONS)
build/sou_top/synth.v: $(foreach block,$(PARTITIONS),build/$(block)/views.done)
build/sou_top/floorplan.def: $(foreach block,$(PARTITIONS),build/$(block)/views.done)
build/sou_top-compact/floorplan.def: $(foreach block,$(PARTITIONS),build/$(block)-compact/views.done)
build/sou_top-speed/floorplan.def: $(foreach block,$(PARTITIONS),build/$(block)-speed/views.done)
build/sou_top-lp/floorplan.def: $(foreach block,$(PARTITIONS),build/$(block)-lp/views.done)
build/sou_top-slots8/floorplan.def: $(foreach block,$(PARTITIONS),build/$(block)-slots8/views.done)

build/%/synth.v: $(RTL) constraints/%.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTHESIZE) $* $(@D) constraints/$*.func.sdc $(blocks_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }

# the compact partitions are the same netlists in other outlines, and the
# speed grade's partitions the same again, sped up after placement
build/sou_slice-compact/synth.v build/sou_admission-compact/synth.v: build/%-compact/synth.v: build/%/synth.v
	@mkdir -p $(@D)
	cp $< $@
build/sou_slice-speed/synth.v build/sou_admission-speed/synth.v: build/%-speed/synth.v: build/%/synth.v
	@mkdir -p $(@D)
	cp $< $@

build/%/floorplan.def: build/%/synth.v $$(call setup_of,$$*) flow/%/floorplan.tcl $(FLOW_COMMON) \
    $$(call constraints_of,$$*,func)
	FLOW_BLOCK=$* $(LAYOUT) flow/$*/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -30 $(@D)/floorplan.log; exit 1; }

build/%/place.def: build/%/floorplan.def flow/common/place.tcl $$(call setup_of,$$*) $(FLOW_COMMON) \
    $$(call constraints_of,$$*,func)
	FLOW_BLOCK=$* $(LAYOUT) flow/common/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -30 $(@D)/place.log; exit 1; }

build/%/clock.def: build/%/place.def $$(call setup_of,$$*) flow/$$(call level_of,$$*)/clock.tcl flow/common/clock.tcl \
    $(FLOW_COMMON) $$(call constraints_of,$$*,func)
	FLOW_BLOCK=$* $(LAYOUT) flow/$(call level_of,$*)/clock.tcl > $(@D)/clock.log 2>&1 \
	  || { tail -30 $(@D)/clock.log; exit 1; }

ROUTE_SCRIPTS := flow/common/route.tcl

build/%/groute.def: build/%/clock.def flow/common/groute.tcl $(ROUTE_SCRIPTS) $$(call setup_of,$$*) $(FLOW_COMMON) \
    $$(call constraints_of,$$*,func)
	FLOW_BLOCK=$* $(LAYOUT) flow/common/groute.tcl > $(@D)/groute.log 2>&1 \
	  || { tail -30 $(@D)/groute.log; exit 1; }

build/%/route.def: build/%/groute.def flow/common/droute.tcl $(ROUTE_SCRIPTS) $$(call setup_of,$$*) $(FLOW_COMMON) \
    $$(call constraints_of,$$*,func)
	FLOW_BLOCK=$* $(LAYOUT) flow/common/droute.tcl > $(@D)/route.log 2>&1 \
	  || { tail -30 $(@D)/route.log; exit 1; }

build/%/final.def: build/%/route.def flow/common/final.tcl $(ROUTE_SCRIPTS) $$(call setup_of,$$*) $(FLOW_COMMON) \
    $$(call constraints_of,$$*,func)
	FLOW_BLOCK=$* $(LAYOUT) flow/common/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -30 $(@D)/final.log; exit 1; }
build/%/final.v build/%/final.spef: build/%/final.def ;

# ECO on the routed layout: only when some endpoint fails setup at SS or hold
# at FF in either mode, it repairs, places and routes again what it changed;
# else eco.def is a copy of final.def
build/%/eco.def: build/%/final.def flow/$$(call level_of,$$*)/eco.tcl flow/common/eco.tcl flow/common/eco_stage.tcl \
    $(ROUTE_SCRIPTS) $$(call setup_of,$$*) $(FLOW_COMMON) \
    $$(call constraints_of,$$*,func) $$(call constraints_of,$$*,shift)
	FLOW_BLOCK=$* $(LAYOUT) flow/$(call level_of,$*)/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -30 $(@D)/eco.log; exit 1; }
build/%/eco.v build/%/eco.spef build/%/eco.rpt: build/%/eco.def ;

# GDS: the routed DEF with the cells' layouts merged in by KLayout, under the
# platform's layer map; the register files have no layout and stay empty
CELL_LEFS := $(addprefix $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_128x64.lef)
CELL_GDS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)
lefs_sou_top := $(foreach block,$(PARTITIONS),build/$(block)/views/$(block).lef)
gds_sou_top := $(foreach block,$(PARTITIONS),build/$(block)/eco.gds)
lefs_sou_top-compact := $(foreach block,$(PARTITIONS),build/$(block)-compact/views/$(block).lef)
gds_sou_top-compact := $(foreach block,$(PARTITIONS),build/$(block)-compact/eco.gds)
lefs_sou_top-speed := $(foreach block,$(PARTITIONS),build/$(block)-speed/views/$(block).lef)
gds_sou_top-speed := $(foreach block,$(PARTITIONS),build/$(block)-speed/eco.gds)
build/sou_top/final.gds build/sou_top/eco.gds: $(gds_sou_top)
build/sou_top-compact/final.gds build/sou_top-compact/eco.gds: $(gds_sou_top-compact)
lefs_sou_top-lp := $(foreach block,$(PARTITIONS),build/$(block)-lp/views/$(block).lef)
gds_sou_top-lp := $(foreach block,$(PARTITIONS),build/$(block)-lp/eco.gds)
build/sou_top-speed/final.gds build/sou_top-speed/eco.gds: $(gds_sou_top-speed)
build/sou_top-lp/final.gds build/sou_top-lp/eco.gds: $(gds_sou_top-lp)
lefs_sou_top-slots8 := $(foreach block,$(PARTITIONS),build/$(block)-slots8/views/$(block).lef)
gds_sou_top-slots8 := $(foreach block,$(PARTITIONS),build/$(block)-slots8/eco.gds)
build/sou_top-slots8/final.gds build/sou_top-slots8/eco.gds: $(gds_sou_top-slots8)

# the speed grade's cells include SLVT
SLVT_LEF := $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
$(foreach config,$(SPEED),$(eval lefs_$(config) += $(SLVT_LEF)))
$(foreach config,$(SPEED),$(eval gds_$(config) += $(SLVT_GDS)))

build/%/final.gds: build/%/final.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd design=$(call level_of,$*) -rd placed=$< \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(abspath $(CELL_LEFS) $(lefs_$*))" \
	  -rd cells="$(abspath $(CELL_GDS) $(gds_$*))" -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(@D)/stream.log 2>&1 || { tail -30 $(@D)/stream.log; exit 1; }


build/%/eco.gds: build/%/eco.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd design=$(call level_of,$*) -rd placed=$< \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(abspath $(CELL_LEFS) $(lefs_$*))" \
	  -rd cells="$(abspath $(CELL_GDS) $(gds_$*))" -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(@D)/eco.stream.log 2>&1 || { tail -30 $(@D)/eco.stream.log; exit 1; }

# abstracts of a routed partition after its ECO stage: the LEF, and a Liberty
# view for each corner written in a session of its own
VIEW_CORNERS := SS TT FF
build/%/views.done: build/%/eco.def flow/common/views.tcl $$(call setup_of,$$*) $(FLOW_COMMON) \
    $$(call constraints_of,$$*,func)
	@mkdir -p $(@D)/views
	for corner in $(VIEW_CORNERS); do \
	  FLOW_BLOCK=$* FLOW_CORNER=$$corner $(LAYOUT) flow/common/views.tcl > $(@D)/views/$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views/$$corner.log; exit 1; }; \
	done
	touch $@

build/%/place.png: build/%/place.def flow/common/picture.tcl
	FLOW_BLOCK=$* FLOW_STAGE=place FLOW_PICTURE=$@ $(PICTURE) flow/common/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }

# pictures of the signed-off levels for the documents, in 64 colours
doc/images/%.png: build/%/eco.def flow/common/picture.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=$* FLOW_STAGE=eco FLOW_PICTURE=build/$*/eco.png $(PICTURE) flow/common/picture.tcl > build/$*/picture.log 2>&1 \
	  || { tail -30 build/$*/picture.log; exit 1; }
	convert build/$*/eco.png -colors 64 PNG8:$@

# the signed layouts with their spare cells marked
SPARE_PICTURE_LEFS := $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_128x64.lef)
doc/images/%-spares.png: build/%/eco.def scripts/spare_picture.py
	@mkdir -p $(@D)
	python3 scripts/spare_picture.py --def $< --lef $(SPARE_PICTURE_LEFS) $(lefs_$*) --out $@
include ci.mk
include signoff.mk
include protocol/model.mk
include handoff.mk
include tools/checks_ir.mk
include eco.mk
include metal_eco.mk
include compact.mk
include speed.mk
include lp.mk
include slots8.mk
include power_window.mk
include tools/port_clocks.mk
include tools/run_next.mk
