# the workload's traffic window on the eight-slot derivative's bench, with the
# probe of traffic-window as Poppy's second top; the bench's reference holds
# eight slots, so its workload differs from the other copies' and is measured
# on its own
TRAFFIC_WINDOW_SLOTS8_DIR := $(SLOTS8_DIR)/traffic_window

.PHONY: traffic-window-slots8
traffic-window-slots8: $(TRAFFIC_WINDOW_PROBE) $(SLOTS8_DIR)/bench.done
	@mkdir -p $(TRAFFIC_WINDOW_SLOTS8_DIR)
	rm -f $(TRAFFIC_WINDOW_SLOTS8_DIR)/window.txt
	log=$(TRAFFIC_WINDOW_SLOTS8_DIR)/slots8.log; \
	design=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(design["clocks"][0]["period_ns"], *design["files"], *design["bench"]["files"])' \
	  $(SLOTS8_SRC)/designs/sou_top.json) || exit 1; \
	set -- $$design; period=$$1; shift; \
	poppy sim --top sou_tb --top traffic_window_probe --timescale $(TRAFFIC_WINDOW_TIMESCALE) --threads 4 --build-threads 4 \
	  +test=workload "$$@" $(wildcard sim/*.sv) $(TRAFFIC_WINDOW_PROBE) > $$log 2>&1 \
	  || { tail -20 $$log; echo "traffic-window-slots8: the workload run failed"; exit 1; }; \
	awk -v period=$$period -v run=$$log '$(TRAFFIC_WINDOW_CHECK)' $$log > $(TRAFFIC_WINDOW_SLOTS8_DIR)/window.txt \
	  || { rm -f $(TRAFFIC_WINDOW_SLOTS8_DIR)/window.txt; exit 1; }
	cat $(TRAFFIC_WINDOW_SLOTS8_DIR)/window.txt
