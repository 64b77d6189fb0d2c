# revision 1.1 as a metal-only ECO on the signed top of the spare-cell base:
# the changed netlist is mapped onto spare cells, the edit list is applied to
# the routed database, and only the nets that it touches are routed again

METAL_ECO := build/metal_eco
METAL_ECO_TOP := $(METAL_ECO)/sou_top
METAL_ECO_LIBRARY := $(PLATFORM)/lib/NLDM
METAL_ECO_LIBERTY := $(foreach vt,RVT LVT,$(METAL_ECO_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*) \
  $(METAL_ECO_LIBRARY)/fakeregfile_128x64.lib $(foreach block,$(PARTITIONS),build/$(block)/views/$(block)_SS.lib)
# the register address takes the decoded values in most samples, so that the
# decodes of the identification and counter registers are exercised
METAL_ECO_VALUES := u_bridge_core.acc_addr=0,1,2,3,4,0x10,0x11,0x12,0x13,0x14,0x15,0x16,0x17

.PHONY: metal-eco-sou_top
metal-eco-sou_top: $(METAL_ECO_TOP)/eco.gds $(METAL_ECO_TOP)/changes.rpt $(addprefix $(METAL_ECO)/,$(PARTITIONS))

$(METAL_ECO_TOP)/edits.tcl: build/sou_top/eco.def $(ECO_DIR)/synth.v scripts/eco_map.py
	@mkdir -p $(@D)
	python3 scripts/eco_map.py --base build/sou_top/eco.v --base-def build/sou_top/eco.def --new $(ECO_DIR)/synth.v \
	  --top sou_top --liberty $(METAL_ECO_LIBERTY) --hold scan_en=0 test_mode=0 \
	  --ignore 'scan_out\[\d+\]' 'scan_in\[\d+\]' --values $(METAL_ECO_VALUES) \
	  --edits $@.partial --report $(@D)/map.rpt > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; exit 1; }
	mv $@.partial $@

$(METAL_ECO_TOP)/eco.def: $(METAL_ECO_TOP)/edits.tcl build/sou_top/eco.def flow/sou_top/metal_eco.tcl flow/common/metal_eco.tcl \
    flow/common/eco.tcl $(ROUTE_SCRIPTS) flow/sou_top/setup.tcl $(FLOW_COMMON) tools/eco.tcl \
    constraints/sou_top.func.sdc constraints/sou_top.shift.sdc
	FLOW_BLOCK=sou_top METAL_ECO_OUT=$(@D) METAL_ECO_EDITS=$< $(ECO_LAYOUT) flow/sou_top/metal_eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -30 $(@D)/eco.log; exit 1; }
$(METAL_ECO_TOP)/eco.v $(METAL_ECO_TOP)/eco.spef $(METAL_ECO_TOP)/eco.rpt: $(METAL_ECO_TOP)/eco.def ;

$(METAL_ECO_TOP)/eco.gds: $(METAL_ECO_TOP)/eco.def flow/common/stream.py $(gds_sou_top)
	klayout -zz -r flow/common/stream.py -rd design=sou_top -rd placed=$< \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(abspath $(CELL_LEFS) $(lefs_sou_top))" \
	  -rd cells="$(abspath $(CELL_GDS) $(gds_sou_top))" -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(@D)/eco.stream.log 2>&1 || { tail -30 $(@D)/eco.stream.log; exit 1; }

# what the ECO changed against the base, for the record
$(METAL_ECO_TOP)/changes.rpt: $(METAL_ECO_TOP)/eco.def build/sou_top/eco.def scripts/eco_changes.py
	python3 scripts/eco_changes.py build/sou_top/eco.def $< --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef > $@

# the partitions as the base has them, so that flat timing, scan shift and the
# hand-off read the ECO's top beside them
$(addprefix $(METAL_ECO)/,$(PARTITIONS)):
	@mkdir -p $(@D)
	ln -sfn ../$(@F) $@

# the changed region: spare cells in red, those that the ECO uses in blue,
# the rerouted nets in green
doc/images/sou_top-eco.png: $(METAL_ECO_TOP)/eco.def $(METAL_ECO_TOP)/edits.tcl scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --lef $(SPARE_PICTURE_LEFS) $(lefs_sou_top) --width 800 --around 30 \
	  --used $$(sed -n 's/^eco_connect {\(spare_[^}]*\)}.*/\1/p' $(METAL_ECO_TOP)/edits.tcl | sort -u) \
	  --nets $$(sed -n 's/^  rerouted \([^,]*\).*/\1/p' $(METAL_ECO_TOP)/eco.rpt) --out $@

# scan shift through every chain from the top's ports on the ECO's netlist,
# beside the partitions' signed netlists of the base
METAL_ECO_SCAN := build/scan/metal_eco
METAL_ECO_SCAN_PARTITIONS := $(foreach block,$(PARTITIONS),build/scan/eco/netlist/$(block).v)

$(METAL_ECO_SCAN)/netlist/sou_top.v: $(METAL_ECO_TOP)/eco.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS='$(foreach block,$(PARTITIONS),build/$(block)/views/$(block).lef)' \
	  $(LAYOUT) scripts/write_netlist.tcl > $(@D)/sou_top.log 2>&1 || { tail -20 $(@D)/sou_top.log; exit 1; }

$(METAL_ECO_SCAN)/sou_top/cells.v: $(METAL_ECO_SCAN)/netlist/sou_top.v $(METAL_ECO_SCAN_PARTITIONS) scripts/liberty_models.py
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py $(addprefix --lib ,$(SCAN_LIBS)) $(addprefix --netlist ,$(filter %.v,$^)) \
	  --skip fakeregfile_128x64 -o $@

.PHONY: scan-shift-sou_top-eco
scan-shift-sou_top-eco: $(METAL_ECO_SCAN)/netlist/sou_top.v $(METAL_ECO_SCAN)/sou_top/cells.v $(METAL_ECO_SCAN_PARTITIONS) \
    build/sou_top/scan_chains.txt $(foreach block,$(PARTITIONS),build/$(block)/scan_chains.txt) scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py sou_top $(addprefix --netlist ,$(METAL_ECO_SCAN)/netlist/sou_top.v $(METAL_ECO_SCAN_PARTITIONS)) \
	  --chains build/sou_top/scan_chains.txt $(foreach block,$(PARTITIONS),--partition $(block)=build/$(block)/scan_chains.txt) \
	  --model $(METAL_ECO_SCAN)/sou_top/cells.v --model sim/fakeregfile_128x64.sv --reset rst_n --reset reg_rst_n \
	  --out $(METAL_ECO_SCAN)/sou_top

# the top's abstract and timing views from the ECO's layout, one corner a
# session as for the base
$(METAL_ECO_TOP)/views.done: $(METAL_ECO_TOP)/eco.def flow/common/views.tcl flow/metal_eco/setup.tcl flow/sou_top/setup.tcl \
    $(FLOW_COMMON) constraints/sou_top.func.sdc
	@mkdir -p $(@D)/views
	for corner in $(VIEW_CORNERS); do \
	  FLOW_BLOCK=metal_eco FLOW_CORNER=$$corner $(LAYOUT) flow/common/views.tcl > $(@D)/views/$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views/$$corner.log; exit 1; }; \
	done
	touch $@

# the hand-off set from the ECO's layout: the partitions as signed at their
# own level, the top as signed by sou_top-eco
METAL_ECO_SIGNOFF := $(METAL_ECO)/signoff
.PHONY: handoff-eco
handoff-eco: $(METAL_ECO_TOP)/views.done $(addprefix $(METAL_ECO)/,$(PARTITIONS))
	mkdir -p $(METAL_ECO_SIGNOFF)
	for level in $(PARTITIONS); do ln -sfn ../../signoff/$$level $(METAL_ECO_SIGNOFF)/$$level; done
	ln -sfn ../../signoff/sou_top-eco $(METAL_ECO_SIGNOFF)/sou_top
	+$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(METAL_ECO) HANDOFF_SIGNOFF=$(METAL_ECO_SIGNOFF) \
	  HANDOFF=$(METAL_ECO)/handoff HANDOFF_WORK=$(METAL_ECO)/handoff-readback FLAT_BUILD=$(METAL_ECO) \
	  FLAT_SIGNOFF=build/signoff HANDOFF_KEEP_PATHS='$(METAL_ECO_TOP)/%'
