# hand-off to chip integration

HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_SOURCES := rtl constraints flow tools scripts Makefile $(wildcard *.mk)

# the top's abstract and timing views, one corner a session like the
# partitions', with the partitions' own views standing for the blocks
views-sou_top: build/sou_top/views.done

HANDOFF_LAYOUTS := $(foreach level,$(LEVELS),$(addprefix build/$(level)/,final.gds final.v final.spef views.done))

# flat timing runs once every level is routed; a corner that reports a miss
# still goes into the hand-off, since its summary is the record of that miss,
# but a corner that ran to no summary stops it. Every file is up to date with
# the checkout, so the manifest names the checkout's commit, and any flow
# input that differs from that commit.
.PHONY: handoff
handoff: $(HANDOFF_LAYOUTS) scripts/pin_order.py scripts/port_budgets.py
	+$(MAKE) --no-print-directory flat-timing || echo "handoff: flat timing reports a miss"
	@if grep -q 'no summary' $(FLAT_OUT)/summary.txt; then echo "handoff: flat timing did not run"; exit 1; fi
	rm -rf $(HANDOFF)
	@set -e; for level in $(LEVELS); do \
	  folder=$(HANDOFF)/$$level; \
	  mkdir -p $$folder; \
	  cp build/$$level/final.gds $$folder/$$level.gds; \
	  cp build/$$level/views/$$level.lef $$folder/$$level.lef; \
	  for corner in $(VIEW_CORNERS); do cp build/$$level/views/$${level}_$$corner.lib $$folder/; done; \
	  cp build/$$level/final.v $$folder/$$level.v; \
	  cp build/$$level/final.spef $$folder/$$level.spef; \
	  for mode in $(HANDOFF_MODES); do cp constraints/$$level.$$mode.sdc $$folder/; done; \
	  python3 scripts/pin_order.py build/$$level/final.def -o $$folder/$${level}_pins.txt; \
	done
	@set -e; for level in $(PARTITIONS); do \
	  python3 scripts/port_budgets.py build/$$level/final.def \
	    $(foreach mode,$(HANDOFF_MODES),--sdc constraints/$$level.$(mode).sdc) -o $(HANDOFF)/$$level/$${level}_budgets.txt; \
	done
	cp $(FLAT_OUT)/summary.txt $(HANDOFF)/flat_timing.txt
	@cd $(HANDOFF) && for file in $$(find . -type f | sort); do \
	  [ -s $$file ] || { echo "handoff: $$file is empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD); \
	changed=$$(git status --porcelain -- $(HANDOFF_SOURCES)); \
	[ -z "$$changed" ] || commit="$$commit+modified"; \
	cd $(HANDOFF) && { \
	  printf '%-40s  %12s  %-64s  %s\n' file bytes sha256 commit; \
	  for file in $$(find . -type f ! -name MANIFEST | sort | sed 's|^\./||'); do \
	    printf '%-40s  %12s  %-64s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$commit; \
	  done; \
	  if [ -n "$$changed" ]; then echo "# flow inputs modified against the commit:"; echo "$$changed" | sed 's/^/#   /'; fi; \
	} > MANIFEST
	@echo "handoff: $$(find $(HANDOFF) -type f ! -name MANIFEST | wc -l) files in $(HANDOFF), from commit $$(git rev-parse --short HEAD)"
	@grep -h 'flat timing' $(HANDOFF)/flat_timing.txt | sed 's/^ */handoff: /'
