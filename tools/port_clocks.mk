# release 1.4's port clock check, outside sign-off because sign-off refuses
# the checker's bind in the bench.

PORT_CLOCKS_DIR ?= $(LP_DIR)/port_clocks
PORT_CLOCKS_DESIGN ?= $(LP_SRC)/designs/sou_top.json
PORT_CLOCKS_CHECKER := scripts/port_clock_check.sv
PORT_CLOCKS_MACROS ?= 28
PORT_CLOCKS_TIMEOUT ?= 3600

# one run at a time, because a run of Poppy keeps about three cores busy
# whatever its thread count. The design's own time scale is given, since the
# bench and RTL declare none and Poppy's default of 1ns/1ns rounds the
# bench's half periods to whole ns.
PORT_CLOCKS_JOBS ?= 1
PORT_CLOCKS_SIMULATOR = poppy sim --threads 2 --build-threads 2 --timescale {timescale} --top {top} {sources} {plusargs}

# netlists
PORT_CLOCKS_STAGE ?= eco
PORT_CLOCKS_LEVELS ?= $(LEVELS)
PORT_CLOCKS_TESTS ?=
PORT_CLOCKS_VARIANT ?= lp
port_clocks_netlists = $(foreach level,$(PORT_CLOCKS_LEVELS),build/scan/$(PORT_CLOCKS_STAGE)/netlist/$(level)-$(PORT_CLOCKS_VARIANT).v)

# a netlist replaces the RTL of the module it defines, so the partitions'
# netlists alone (PORT_CLOCKS_LEVELS='sou_slice sou_admission') run inside
# the RTL top, whose kit cells are then modelled from the Liberty as well
PORT_CLOCKS_KIT_CELLS := $(filter-out fakeregfile_128x64,$(basename $(notdir $(wildcard sim/*.sv))))

port_clocks_run = python3 scripts/port_clocks.py run $(PORT_CLOCKS_DESIGN) --out $(PORT_CLOCKS_DIR) \
  --simulator '$(PORT_CLOCKS_SIMULATOR)' --checker $(PORT_CLOCKS_CHECKER) --macros $(PORT_CLOCKS_MACROS) \
  --jobs $(PORT_CLOCKS_JOBS) --timeout $(PORT_CLOCKS_TIMEOUT)

.PHONY: port-clocks-lp port-clocks-lp-rtl port-clocks-lp-netlist

port-clocks-lp:
	@mkdir -p $(PORT_CLOCKS_DIR)
	rm -f $(PORT_CLOCKS_DIR)/summary.txt $(PORT_CLOCKS_DIR)/rtl/summary.txt $(PORT_CLOCKS_DIR)/$(PORT_CLOCKS_STAGE)/summary.txt
	+-$(MAKE) --no-print-directory port-clocks-lp-rtl
	+-$(MAKE) --no-print-directory port-clocks-lp-netlist SCAN_STAGE=$(PORT_CLOCKS_STAGE)
	python3 scripts/port_clocks.py join rtl $(PORT_CLOCKS_STAGE) --out $(PORT_CLOCKS_DIR)

port-clocks-lp-rtl: $(LP_DIR)/source.done $(PORT_CLOCKS_CHECKER) scripts/port_clocks.py
	$(port_clocks_run) --view rtl $(addprefix --model ,$(wildcard sim/*.sv))

# the netlist rules exist for SCAN_STAGE's stage only, so port-clocks-lp calls
# this with SCAN_STAGE set
port-clocks-lp-netlist: $(LP_DIR)/source.done $(port_clocks_netlists) $(PORT_CLOCKS_CHECKER) scripts/port_clocks.py \
    scripts/liberty_models.py
	@test "$(SCAN_STAGE)" = "$(PORT_CLOCKS_STAGE)" || { echo "port clocks: SCAN_STAGE=$(SCAN_STAGE), not $(PORT_CLOCKS_STAGE)"; exit 1; }
	@mkdir -p $(PORT_CLOCKS_DIR)/$(PORT_CLOCKS_STAGE)
	rm -f $(PORT_CLOCKS_DIR)/$(PORT_CLOCKS_STAGE)/summary.txt
	python3 scripts/liberty_models.py $(addprefix --lib ,$(SCAN_LIBS)) $(addprefix --netlist ,$(port_clocks_netlists)) \
	  $(addprefix --cell ,$(PORT_CLOCKS_KIT_CELLS)) --skip fakeregfile_128x64 -o $(PORT_CLOCKS_DIR)/$(PORT_CLOCKS_STAGE)/cells.v
	$(port_clocks_run) --view $(PORT_CLOCKS_STAGE) $(addprefix --netlist ,$(port_clocks_netlists)) \
	  --model $(PORT_CLOCKS_DIR)/$(PORT_CLOCKS_STAGE)/cells.v --model sim/fakeregfile_128x64.sv \
	  $(addprefix --test ,$(PORT_CLOCKS_TESTS))

# the eight-slot derivative: 36 register files, and its own copy and bench
SLOTS8_PORT_CLOCKS = PORT_CLOCKS_VARIANT=slots8 PORT_CLOCKS_DIR=$(SLOTS8_DIR)/port_clocks \
  PORT_CLOCKS_DESIGN=$(SLOTS8_SRC)/designs/sou_top.json PORT_CLOCKS_MACROS=36

.PHONY: port-clocks-slots8 port-clocks-slots8-rtl
port-clocks-slots8: $(SLOTS8_DIR)/bench.done
	+$(MAKE) --no-print-directory port-clocks-lp $(SLOTS8_PORT_CLOCKS)

port-clocks-slots8-rtl: $(SLOTS8_DIR)/bench.done
	+$(MAKE) --no-print-directory port-clocks-lp-rtl $(SLOTS8_PORT_CLOCKS)
