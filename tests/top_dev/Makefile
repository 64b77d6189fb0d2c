# developer benches of the admission and top logic, run from the repository root:
#   make -f tests/top_dev/Makefile [SLICE="slice files"]

BUILD := build/top_dev
SLICE ?= $(wildcard rtl/sou_slice*.sv)
VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

MODELS := sim/DFFASRHQNx1_ASAP7_75t_R.sv sim/DFFHQNx1_ASAP7_75t_R.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv
WRAPPERS := rtl/sou_reset_sync.sv rtl/sou_sync_bit.sv rtl/sou_clock_gate.sv rtl/sou_sram_128x64.sv
TOP_RTL := $(WRAPPERS) rtl/sou_admission.sv $(SLICE) $(wildcard rtl/sou_top*.sv)

BENCHES := bridge fifo top_smoke

.PHONY: all $(BENCHES) FORCE

all: $(BENCHES)

bridge: $(BUILD)/bridge/Vbridge_tb
	$<
fifo: $(BUILD)/fifo/Vfifo_tb
	$<
top_smoke: $(BUILD)/top_smoke/Vtop_smoke_tb
	$<

$(BUILD)/bridge/Vbridge_tb: tests/top_dev/bridge_tb.sv rtl/sou_top_bridge_reg.sv rtl/sou_top_bridge_core.sv $(WRAPPERS) $(MODELS)
	verilator $(VERILATOR_FLAGS) --top-module bridge_tb --Mdir $(@D) -o Vbridge_tb $^ > $(@D).log 2>&1 || { tail -30 $(@D).log; exit 1; }

$(BUILD)/fifo/Vfifo_tb: tests/top_dev/fifo_tb.sv rtl/sou_top_fifo.sv rtl/sou_clock_gate.sv $(MODELS)
	verilator $(VERILATOR_FLAGS) --top-module fifo_tb --Mdir $(@D) -o Vfifo_tb $^ > $(@D).log 2>&1 || { tail -30 $(@D).log; exit 1; }

# the slice files in use are kept in a list, so that another choice rebuilds the smoke run
$(BUILD)/slice.list: FORCE
	@mkdir -p $(@D)
	@echo "$(SLICE)" | cmp -s - $@ || echo "$(SLICE)" > $@

$(BUILD)/top_smoke/Vtop_smoke_tb: tests/top_dev/top_smoke_tb.sv $(TOP_RTL) $(MODELS) $(BUILD)/slice.list
	verilator $(VERILATOR_FLAGS) --top-module top_smoke_tb --Mdir $(@D) -o Vtop_smoke_tb $(filter %.sv,$^) > $(@D).log 2>&1 || { tail -30 $(@D).log; exit 1; }

FORCE:
