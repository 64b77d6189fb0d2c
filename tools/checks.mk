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
