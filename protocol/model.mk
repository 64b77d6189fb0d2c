# protocol models, checked with rumur outside CI

PROTOCOL_BUILD := build/protocol
PROTOCOL_RUNS := window pipeline pipeline_deep pipeline_any

.PHONY: model
model: $(foreach run,$(PROTOCOL_RUNS),$(PROTOCOL_BUILD)/$(run).log)
	@for run in $(PROTOCOL_RUNS); do \
	  printf '%-14s %s\n' $$run "$$(grep -E 'states, .* rules fired' $(PROTOCOL_BUILD)/$$run.log)"; \
	done

$(PROTOCOL_BUILD)/%.m: protocol/%.m
	@mkdir -p $(@D)
	cp $< $@

# the deep run trades the window for depth: two positions, ranges of one
# packet and three records in flight instead of two
$(PROTOCOL_BUILD)/pipeline_deep.m: protocol/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  W: .*/  W: 2;/' -e 's/^  LMAX: .*/  LMAX: 1;/' -e 's/^  INFLIGHT: .*/  INFLIGHT: 3;/' $< > $@

# the free run replaces the sender by records of any PSN around the window,
# which reach the drop paths, and checks the decisions against the rules alone
$(PROTOCOL_BUILD)/pipeline_any.m: protocol/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  ANY_RECORDS: .*/  ANY_RECORDS: true;/' -e 's/^  W: .*/  W: 2;/' -e 's/^  LMAX: .*/  LMAX: 1;/' $< > $@

$(PROTOCOL_BUILD)/%.c: $(PROTOCOL_BUILD)/%.m
	rumur --threads 4 --output $@ $<

$(PROTOCOL_BUILD)/%.bin: $(PROTOCOL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run that errs, finds no verdict or passes five minutes fails
$(PROTOCOL_BUILD)/%.log: $(PROTOCOL_BUILD)/%.bin
	timeout 300 $< > $(PROTOCOL_BUILD)/$*.out 2>&1 || { tail -40 $(PROTOCOL_BUILD)/$*.out; exit 1; }
	grep -q 'No error found' $(PROTOCOL_BUILD)/$*.out
	cp $(PROTOCOL_BUILD)/$*.out $@
