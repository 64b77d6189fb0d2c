# developer bench of the slice partition, run from the repository root:
#   make -f tests/slice/Makefile            every slot count, all tests
#   make -f tests/slice/Makefile SLOTS=4 SEED=7

BUILD := build/slice_rtl
SLOTS_LIST := 2 3 4 8
SEED ?= 1
VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

MODELS := $(wildcard sim/*.sv)
SLICE_RTL := $(wildcard rtl/sou_slice*.sv) rtl/sou_sram_128x64.sv rtl/sou_clock_gate.sv rtl/sou_reset_sync.sv

ifdef SLOTS
RUNS := $(SLOTS)
else
RUNS := $(SLOTS_LIST)
endif

.PHONY: all $(addprefix run-,$(SLOTS_LIST))

all: $(addprefix run-,$(RUNS))

$(addprefix run-,$(SLOTS_LIST)): run-%: $(BUILD)/tb%/Vslice_tb
	$< +test=all +seed=$(SEED) | tee $(BUILD)/tb$*.log | tail -4
	grep -q "^BENCH PASS" $(BUILD)/tb$*.log

$(BUILD)/tb%/Vslice_tb: tests/slice/slice_tb.sv $(SLICE_RTL) $(MODELS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -GSLOTS=$* --top-module slice_tb --Mdir $(@D) -o Vslice_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -30 $(@D).build.log; exit 1; }
