# release 1.2's power over the workload's measured traffic, beside its power
# over the whole run

POWER_WINDOW_DIR := build/power-window
POWER_WINDOW_JOBS := 4
POWER_WINDOW_TIMES := build/traffic_window/window.txt

power_window_time = "$$(awk '$$1 == "$(1)" { print $$2 }' $(POWER_WINDOW_TIMES))"

# a configuration's copy with the [power] window set
window_config = python3 scripts/window_config.py signoff/$(1).toml --out $(POWER_WINDOW_DIR)/$(1).toml \
  --from-ns $(call power_window_time,from_ns) --to-ns $(call power_window_time,to_ns) $(2)

power_run = signoff run $(1) --only power -j $(POWER_WINDOW_JOBS) --out build/signoff/$(2)

# one sign-off run at a time, partitions first, since the top counts each
# partition copy at the power of the partition's run that its copy names
.PHONY: power-window-compact
power-window-compact: traffic-window scripts/window_config.py
	$(call window_config,sou_slice-compact)
	$(call window_config,sou_admission-compact)
	$(call power_run,$(POWER_WINDOW_DIR)/sou_slice-compact.toml,window-sou_slice-compact)
	$(call power_run,$(POWER_WINDOW_DIR)/sou_admission-compact.toml,window-sou_admission-compact)
	$(call window_config,sou_top-compact,$(foreach block,$(PARTITIONS),\
	  --report $(block)=build/signoff/window-$(block)-compact/report.json))
	$(call power_run,$(POWER_WINDOW_DIR)/sou_top-compact.toml,window-sou_top-compact)

.PHONY: power-whole-compact
power-whole-compact:
	$(call power_run,signoff/sou_slice-compact.toml,whole-sou_slice-compact)
	$(call power_run,signoff/sou_admission-compact.toml,whole-sou_admission-compact)
	$(call power_run,signoff/sou_top-compact.toml,whole-sou_top-compact)

# release 1.4's power over the whole run, beside its signed figure over the
# traffic window
.PHONY: power-whole-lp
power-whole-lp: scripts/window_config.py
	python3 scripts/window_config.py signoff/sou_slice-lp.toml --whole --out $(POWER_WINDOW_DIR)/sou_slice-lp.toml
	python3 scripts/window_config.py signoff/sou_admission-lp.toml --whole --out $(POWER_WINDOW_DIR)/sou_admission-lp.toml
	$(call power_run,$(POWER_WINDOW_DIR)/sou_slice-lp.toml,whole-sou_slice-lp)
	$(call power_run,$(POWER_WINDOW_DIR)/sou_admission-lp.toml,whole-sou_admission-lp)
	python3 scripts/window_config.py signoff/sou_top-lp.toml --whole --out $(POWER_WINDOW_DIR)/sou_top-lp.toml \
	  $(foreach block,$(PARTITIONS),--report $(block)=build/signoff/whole-$(block)-lp/report.json)
	$(call power_run,$(POWER_WINDOW_DIR)/sou_top-lp.toml,whole-sou_top-lp)
