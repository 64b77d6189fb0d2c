# Commands of the equivalence check and the four-state simulation that
# ci.mk runs.

KIT_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# eqcheck reads no compressed Liberty, so the slow corner's cell libraries
# and the register file's view are unpacked into the build folder
EQUIV_LIB_NAMES := $(sort $(notdir $(basename $(wildcard $(foreach vt,RVT LVT SLVT,\
  $(KIT_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib.gz))))) \
  $(notdir $(wildcard $(KIT_LIBRARY)/asap7sc7p5t_SEQ_*VT_SS_nldm_2*.lib)) fakeregfile_128x64.lib
EQUIV_LIBS := $(addprefix build/ci/lib/,$(EQUIV_LIB_NAMES))

build/ci/lib/%.lib: $(KIT_LIBRARY)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

build/ci/lib/%.lib: $(KIT_LIBRARY)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# equivalence of a placed partition with its RTL: gatesyn writes the RTL as
# the reference without the scan outputs, which the RTL ties low and the
# stitched netlist drives from its chains. eqcheck refuses a path through a
# link and inputs in its own folder, so it runs in the real build folder with
# its inputs one folder below.
build/ci/equivalence/%/in/ref.v: $(RTL) $(EQUIV_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top $* $(addprefix --lib ,$(filter %AO_RVT_SS_nldm_211120.lib %INVBUF_RVT_SS_nldm_220122.lib %SEQ_RVT_SS_nldm_220123.lib %fakeregfile_128x64.lib,$(EQUIV_LIBS))) \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

build/ci/equivalence/%/in/net.v: build/ci/netlist/functional/%.v
	@mkdir -p $(@D)
	cp $< $@

build/ci/equivalence/%/job.yaml: tools/checks.mk $(EQUIV_LIBS)
	@mkdir -p $(@D)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  root=$$(realpath build); \
	  echo "liberty_files: [$$(printf "'%s', " $(patsubst build/%,$$root/%,$(EQUIV_LIBS)) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $@

EQUIV_WALL_S ?= 900

.PHONY: $(foreach level,$(PARTITIONS),equivalence-$(level))
$(foreach level,$(PARTITIONS),equivalence-$(level)): equivalence-%: build/ci/equivalence/%/in/ref.v \
    build/ci/equivalence/%/in/net.v build/ci/equivalence/%/job.yaml
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' build/ci/equivalence/$*/in/findings.txt || true
	cd $(realpath build)/ci/equivalence/$* && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' $(realpath build)/ci/equivalence/$*/eqcheck.out | cut -c1-600; exit $$status

# four-state simulation of the RTL top from reset, with the project's own
# models of the kit cells
XCHECK_FILES ?= $(RTL) $(wildcard sim/*.sv)
XCHECK_DIR ?= build/ci/xcheck

.PHONY: xcheck
xcheck: scripts/xcheck_tb.sv $(XCHECK_FILES)
	@mkdir -p $(XCHECK_DIR)
	poppy sim --top xcheck_tb --seed 1 scripts/xcheck_tb.sv $(XCHECK_FILES) > $(XCHECK_DIR)/sim.log 2>&1; \
	  status=$$?; grep -m 10 ERROR $(XCHECK_DIR)/sim.log; grep XCHECK $(XCHECK_DIR)/sim.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(XCHECK_DIR)/sim.log)" = "XCHECK PASS"

# times of the workload's first and last measured records
# Poppy runs the RTL with the probe as a second top, on the revision 1.1 copy
# and on the release 1.4 copy where it has been made. The gates move no cycle,
# so the copies must agree.
TRAFFIC_WINDOW_DIR := build/traffic_window
TRAFFIC_WINDOW_TIMESCALE := 1ns/1ps
TRAFFIC_WINDOW_PROBE := scripts/traffic_window_probe.sv

# the probe's line against the bench's own count of records and cycles
TRAFFIC_WINDOW_CHECK = \
  function fail(message) { print "traffic-window: " run ": " message > "/dev/stderr"; failed = 1; exit 1 }; \
  function apart(a, b) { return a - b > 0.0005 || b - a > 0.0005 }; \
  /^TRAFFIC WINDOW ERROR/ { fail($$0) }; \
  /^TRAFFIC WINDOW from_ns / { probes++; for (i = 3; i < NF; i += 2) probe[$$i] = $$(i + 1) }; \
  /^measured [0-9]+ records in [0-9]+ cycles/ { benches++; records = $$2; cycles = $$5 }; \
  { last = $$0 }; \
  END { \
    if (failed) exit 1; \
    if (last != "BENCH PASS") fail("the run did not end with BENCH PASS"); \
    if (probes != 1) fail("found " probes + 0 " probe lines, not one"); \
    if (benches != 1) fail("found " benches + 0 " measured lines of the bench, not one"); \
    if (probe["records"] != records) fail("the probe counted " probe["records"] " records, the bench " records); \
    if (probe["last_cycle"] - probe["first_cycle"] + 1 != cycles) fail("the probe spans " (probe["last_cycle"] - probe["first_cycle"] + 1) " cycles, the bench " cycles); \
    if (apart(probe["period_ns"], period)) fail("the clock period is " probe["period_ns"] " ns, the design states " period " ns"); \
    if (apart(probe["to_ns"] - probe["from_ns"], (cycles - 1) * period)) fail("the times are not " (cycles - 1) " periods apart"); \
    if (apart(probe["from_ns"], probe["first_rise_ns"] + (probe["first_cycle"] - 1) * period)) fail("the first record is off the edge of its cycle"); \
    probe["cycles"] = cycles; \
    for (key in probe) print key, probe[key] | "sort" \
  }

.PHONY: traffic-window
traffic-window: $(TRAFFIC_WINDOW_PROBE) build/eco/source.done
	@mkdir -p $(TRAFFIC_WINDOW_DIR)
	rm -f $(TRAFFIC_WINDOW_DIR)/window.txt $(TRAFFIC_WINDOW_DIR)/*.window
	for copy in build/eco/src $(if $(wildcard build/lp/source.done),build/lp/src); do \
	  release=$$(basename $$(dirname $$copy)); \
	  log=$(TRAFFIC_WINDOW_DIR)/$$release.log; \
	  design=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(design["clocks"][0]["period_ns"], *design["files"], *design["bench"]["files"])' \
	    $$copy/designs/sou_top.json) || exit 1; \
	  set -- $$design; period=$$1; shift; \
	  poppy sim --top sou_tb --top traffic_window_probe --timescale $(TRAFFIC_WINDOW_TIMESCALE) --threads 4 --build-threads 4 \
	    +test=workload "$$@" $(wildcard sim/*.sv) $(TRAFFIC_WINDOW_PROBE) > $$log 2>&1 \
	    || { tail -20 $$log; echo "traffic-window: the workload run on $$copy failed"; exit 1; }; \
	  awk -v period=$$period -v run=$$log '$(TRAFFIC_WINDOW_CHECK)' $$log > $(TRAFFIC_WINDOW_DIR)/$$release.window || exit 1; \
	done
	for window in $(TRAFFIC_WINDOW_DIR)/*.window; do \
	  cmp $(TRAFFIC_WINDOW_DIR)/eco.window $$window || { echo "traffic-window: $$window differs from the revision 1.1 copy's"; exit 1; }; \
	done
	{ cat $(TRAFFIC_WINDOW_DIR)/eco.window; echo copies $$(basename -s .window $(TRAFFIC_WINDOW_DIR)/*.window); } \
	  > $(TRAFFIC_WINDOW_DIR)/window.txt
	cat $(TRAFFIC_WINDOW_DIR)/window.txt
