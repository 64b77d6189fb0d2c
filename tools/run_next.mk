# next pointers of the slice's run logic on the eight-slot derivative's bench,
# with scripts/run_next_check.sv as Poppy's second top; outside sign-off, as
# the port clock check is

RUN_NEXT_DIR := $(SLOTS8_DIR)/run_next
RUN_NEXT_CHECKER := scripts/run_next_check.sv
RUN_NEXT_DESIGN := $(SLOTS8_SRC)/designs/sou_top.json
RUN_NEXT_TESTS ?= workload hazards window slots random
RUN_NEXT_FAULT := tests/cases/run_next/joined-run-not-freed.patch
RUN_NEXT_FAULT_TEST ?= slots
RUN_NEXT_STOP := tests/cases/run_next/stop_before_traffic.sv

# one run at a time, on two threads
RUN_NEXT_SIMULATOR := poppy sim --top sou_tb --top run_next_check --timescale 1ns/1ps --threads 2 --build-threads 2

# the design's files, and its bench runs by name (test, and seed where given)
run_next_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"])' \
  $(RUN_NEXT_DESIGN)
run_next_runs = python3 -c 'import json, sys; \
  plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  words = [dict(word[1:].split("=", 1) for word in line.split()) for line in plusargs]; \
  runs = [(word["test"] + ("-" + word["seed"] if "seed" in word else ""), line) for word, line in zip(words, plusargs) if word["test"] in sys.argv[2:]]; \
  missing = set(sys.argv[2:]) - {word["test"] for word in words}; \
  sys.exit("run-next: no bench run " + " ".join(sorted(missing))) if missing else [print(*run) for run in runs]' \
  $(RUN_NEXT_DESIGN)

# a run passes on a clean exit, one BENCH PASS, the checker's PASS and its
# four slice lines
RUN_NEXT_VERDICT = \
  /^BENCH PASS$$/ { bench++ }; \
  /^BENCH FAIL/ { bench_failed++ }; \
  /RUN NEXT (FAIL|VIOLATION)/ { checker_failed++ }; \
  /^RUN NEXT PASS$$/ { checker++ }; \
  /^RUN NEXT u_slice[0-3] / { slices++; sub(/^RUN NEXT /, ""); line[slices] = $$0 }; \
  END { \
    bench_ok = bench == 1 && !bench_failed; \
    checker_ok = checker == 1 && !checker_failed && slices == 4; \
    passed = status == 0 && bench_ok && checker_ok; \
    print run, passed ? "pass" : "FAIL", "exit", status, "bench", bench_ok ? "pass" : "fail", "checker", checker_ok ? "pass" : "fail"; \
    for (i = 1; i <= slices; i++) print run, line[i]; \
    exit !passed \
  }

.PHONY: run-next-slots8 run-next-slots8-fault

run-next-slots8: $(SLOTS8_DIR)/bench.done $(RUN_NEXT_CHECKER)
	@mkdir -p $(RUN_NEXT_DIR)
	rm -f $(RUN_NEXT_DIR)/summary.txt $(RUN_NEXT_DIR)/*.log $(RUN_NEXT_DIR)/*.verdict
	files=$$($(run_next_files)) || exit 1; \
	runs=$$($(run_next_runs) $(RUN_NEXT_TESTS)) || exit 1; \
	failed=0; count=0; \
	while read -r name plusargs; do \
	  count=$$((count + 1)); \
	  log=$(RUN_NEXT_DIR)/$$name.log; \
	  $(RUN_NEXT_SIMULATOR) $$plusargs $$files $(wildcard sim/*.sv) $(RUN_NEXT_CHECKER) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  awk -v run=$$name -v status=$$status '$(RUN_NEXT_VERDICT)' $$log > $(RUN_NEXT_DIR)/$$name.verdict \
	    || { failed=$$((failed + 1)); grep -m 5 -e 'RUN NEXT' -e ERROR -e 'BENCH FAIL' $$log; }; \
	  head -1 $(RUN_NEXT_DIR)/$$name.verdict; \
	done <<< "$$runs"; \
	{ for name in $$(cut -d' ' -f1 <<< "$$runs"); do cat $(RUN_NEXT_DIR)/$$name.verdict; done; \
	  echo "runs $$count failed $$failed"; \
	  test $$count -gt 0 && test $$failed -eq 0 && echo "RUN NEXT PASS" || echo "RUN NEXT FAIL"; \
	} > $(RUN_NEXT_DIR)/summary.txt; \
	cat $(RUN_NEXT_DIR)/summary.txt; \
	test "$$(tail -1 $(RUN_NEXT_DIR)/summary.txt)" = "RUN NEXT PASS"

# The checker must fail twice. A private copy of the RTL with the planted
# fault must give a base read outside freed, and the clean RTL stopped before
# its first record must give no read at all.
RUN_NEXT_FAULT_DIR := $(RUN_NEXT_DIR)/fault

run-next-slots8-fault: $(SLOTS8_DIR)/bench.done $(RUN_NEXT_CHECKER) $(RUN_NEXT_FAULT) $(RUN_NEXT_STOP)
	rm -rf $(RUN_NEXT_FAULT_DIR)
	mkdir -p $(RUN_NEXT_FAULT_DIR)
	cp -r $(SLOTS8_SRC)/rtl $(RUN_NEXT_FAULT_DIR)/
	patch -d $(RUN_NEXT_FAULT_DIR) -p1 -F0 -N --no-backup-if-mismatch -i $(abspath $(RUN_NEXT_FAULT)) > $(RUN_NEXT_FAULT_DIR)/patch.log 2>&1 \
	  || { cat $(RUN_NEXT_FAULT_DIR)/patch.log; echo "$(RUN_NEXT_FAULT) does not apply"; exit 1; }
	if grep -q -i -e offset -e fuzz $(RUN_NEXT_FAULT_DIR)/patch.log; then echo "$(RUN_NEXT_FAULT) does not apply cleanly"; exit 1; fi
	files=$$($(run_next_files)) || exit 1; \
	run=$$($(run_next_runs) $(RUN_NEXT_FAULT_TEST) | head -1) || exit 1; \
	plusargs=$${run#* }; \
	planted=$$(sed 's#$(SLOTS8_SRC)/rtl/#$(RUN_NEXT_FAULT_DIR)/rtl/#g' <<< "$$files"); \
	test "$$planted" != "$$files" || { echo "run-next: the fault's copy replaced no file"; exit 1; }; \
	$(RUN_NEXT_SIMULATOR) $$plusargs $$planted $(wildcard sim/*.sv) $(RUN_NEXT_CHECKER) > $(RUN_NEXT_FAULT_DIR)/planted.log 2>&1; \
	planted_status=$$?; \
	$(RUN_NEXT_SIMULATOR) --top stop_before_traffic +test=workload $$files $(wildcard sim/*.sv) $(RUN_NEXT_CHECKER) $(RUN_NEXT_STOP) \
	  > $(RUN_NEXT_FAULT_DIR)/no_reads.log 2>&1; \
	no_reads_status=$$?; \
	{ echo "planted $(notdir $(RUN_NEXT_FAULT)) on $$plusargs: exit $$planted_status"; \
	  grep -e 'RUN NEXT' $(RUN_NEXT_FAULT_DIR)/planted.log; \
	  echo "stopped before traffic: exit $$no_reads_status"; \
	  grep -e 'RUN NEXT' $(RUN_NEXT_FAULT_DIR)/no_reads.log; \
	} > $(RUN_NEXT_FAULT_DIR)/summary.txt; \
	cat $(RUN_NEXT_FAULT_DIR)/summary.txt; \
	test $$planted_status -ne 0 && grep -q 'RUN NEXT VIOLATION .*: base read' $(RUN_NEXT_FAULT_DIR)/planted.log \
	  && grep -q 'RUN NEXT FAIL [0-9]* violations' $(RUN_NEXT_FAULT_DIR)/planted.log \
	  || { echo "run-next: the planted fault was not reported"; exit 1; }; \
	test $$no_reads_status -ne 0 && grep -q 'RUN NEXT FAIL 4 slices without every kind of read' $(RUN_NEXT_FAULT_DIR)/no_reads.log \
	  || { echo "run-next: the run without reads was not reported"; exit 1; }; \
	echo "run-next: the checker failed on both" | tee -a $(RUN_NEXT_FAULT_DIR)/summary.txt
