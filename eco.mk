# revision 1.1 of the register interface, an ECO on the top of release 1.0:
# rtl/, tb/ and model/ stay at 1.0, and the patches apply to a copy in
# build/eco/src, which holds its own design description for sign-off

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rev-1.1.patch
ECO_COPIED := $(RTL) $(wildcard tb/*.sv model/*.py tests/model/*.py) tests/cases/window_wrap.txt \
  designs/sou_top.json constraints/sou_top.func.sdc tools/synth.tcl

.PHONY: eco-source eco-model eco-synth
eco-source: $(ECO_DIR)/source.done
eco-synth: $(ECO_DIR)/synth.v

# the patched reference model against its own tests
eco-model: $(ECO_DIR)/source.done
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/model

# a hunk that needs fuzz or an offset fails, so that every patch still fits
# the frozen sources line for line
$(ECO_DIR)/source.done: $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py eco.mk
	rm -rf $@ $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_SRC) -p1 -F0 -N --no-backup-if-mismatch -i $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  cat $(ECO_DIR)/patch.log; \
	  if grep -q -i -e offset -e fuzz $(ECO_DIR)/patch.log; then echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/designs/sou_top.json --copy $(ECO_SRC)
	touch $@

# the patched top synthesized as build/sou_top/synth.v is, from the copy's
# root, with the views of the base's partition layouts linked in
$(ECO_DIR)/synth.v: $(ECO_DIR)/source.done $(foreach block,$(PARTITIONS),build/$(block)/views.done) \
    build/sou_top/synth.v scripts/eco_registers.py
	rm -rf $@ $(ECO_SRC)/build
	for block in $(PARTITIONS); do \
	  mkdir -p $(ECO_SRC)/build/$$block; \
	  ln -s $(CURDIR)/build/$$block/views $(ECO_SRC)/build/$$block/views; \
	done
	mkdir -p $(ECO_SRC)/build/sou_top
	cd $(ECO_SRC) && $(SYNTHESIZE) sou_top build/sou_top constraints/sou_top.func.sdc $(PARTITIONS) \
	  > $(CURDIR)/$(ECO_DIR)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(ECO_DIR)/synth.log; exit 1; }
	cp $(ECO_SRC)/build/sou_top/synth.*.rpt $(ECO_DIR)/
	python3 scripts/eco_registers.py build/sou_top/synth.v $(ECO_SRC)/build/sou_top/synth.v \
	  --report $(ECO_DIR)/registers.txt
	cp $(ECO_SRC)/build/sou_top/synth.v $@
