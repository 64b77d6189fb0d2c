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

# the admission is release 1.4's netlist in a new outline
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
build/sou_admission-slots8/floorplan.def: flow/sou_admission-compact/floorplan.tcl
build/sou_top-slots8/floorplan.def: flow/sou_top-compact/floorplan.tcl
