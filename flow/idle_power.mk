# Idle against full-rate standard-cell power over both levels (included by the top Makefile)

IDLE_POWER_DIR = $(BUILD_DIR)/idle_power
IDLE_POWER_SLICE ?= $(SLICE_DIR)
IDLE_POWER_JOBS ?= 2
IDLE_POWER_LIMIT_PCT ?= 15
IDLE_POWER_SLICES = 8

# bench run and FIGURE window of each load
IDLE_POWER_FULL = test=workload workload_start_ns workload_end_ns
IDLE_POWER_IDLE = test=idle idle_start_ns idle_end_ns
power_window = -D power_run=$(word 1,$(1)) -D power_from=$(word 2,$(1)) -D power_to=$(word 3,$(1))

# Configuration, options and inputs of each run
IDLE_POWER_RUNS = slice_full slice_idle top_full top_idle
IDLE_POWER_CONFIG_slice = signoff/pce_slice.toml
IDLE_POWER_CONFIG_top = signoff/pce_top.toml
IDLE_POWER_OPTIONS_slice_full = -D slice_dir=$(IDLE_POWER_SLICE) $(call power_window,$(IDLE_POWER_FULL))
IDLE_POWER_OPTIONS_slice_idle = -D slice_dir=$(IDLE_POWER_SLICE) $(call power_window,$(IDLE_POWER_IDLE))
IDLE_POWER_OPTIONS_top_full = -D slice_dir=$(IDLE_POWER_SLICE) -D slice_views=$(IDLE_POWER_SLICE) \
	$(call power_window,$(IDLE_POWER_FULL))
IDLE_POWER_OPTIONS_top_idle = -D slice_dir=$(IDLE_POWER_SLICE) -D slice_views=$(IDLE_POWER_SLICE) \
	$(call power_window,$(IDLE_POWER_IDLE))

IDLE_POWER_SOURCES = $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tests/cases/*)
IDLE_POWER_INPUTS_slice = signoff/pce_slice.toml signoff/pce_slice.limits.toml designs/pce_slice.json \
	$(IDLE_POWER_SOURCES) $(wildcard constraints/pce_slice_*.sdc) \
	$(IDLE_POWER_SLICE)/1_synth.v $(IDLE_POWER_SLICE)/6_final.odb
IDLE_POWER_INPUTS_top = signoff/pce_top.toml signoff/pce_top.limits.toml designs/pce_top.json \
	$(IDLE_POWER_SOURCES) $(wildcard constraints/pce_top_*.sdc) \
	$(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.odb $(IDLE_POWER_SLICE)/pce_slice.lef \
	$(IDLE_POWER_SLICE)/pce_slice_typical.lib $(IDLE_POWER_SLICE)/6_final.gds \
	$(BUILD_DIR)/signoff/pce_slice/report.json

.PHONY: idle-power idle-power-broken

# Content stamps
# The inputs are hashed here, not listed as prerequisites, so that this check never starts the flow.
# A missing input leaves its error line in the stamp, so the run repeats once the file appears.
$(IDLE_POWER_DIR)/stamps/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(IDLE_POWER_INPUTS_$(firstword $(subst _, ,$*))) 2>&1; signoff --version; \
		echo '$(IDLE_POWER_OPTIONS_$*) -j $(IDLE_POWER_JOBS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One power run
# A run that fails leaves no .done file, so it repeats next time, and the summary reports it.
define power_run
start=$$(date +%s); status=0; \
signoff run $(IDLE_POWER_CONFIG_$(firstword $(subst _, ,$(1)))) --only power -j $(IDLE_POWER_JOBS) \
	--out $(IDLE_POWER_DIR)/$(1) $(IDLE_POWER_OPTIONS_$(1)) > $(IDLE_POWER_DIR)/$(1).log 2>&1 || status=$$?; \
echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(IDLE_POWER_DIR)/runtime.txt; \
if [ $$status -eq 0 ]; then touch $(IDLE_POWER_DIR)/$(1).done; else tail -5 $(IDLE_POWER_DIR)/$(1).log; fi
endef

$(IDLE_POWER_DIR)/slice_full.done $(IDLE_POWER_DIR)/slice_idle.done: $(IDLE_POWER_DIR)/%.done: \
		$(IDLE_POWER_DIR)/stamps/%
	@rm -f $@ $(IDLE_POWER_DIR)/$*/report.json
	@echo "signoff power $*"
	@$(call power_run,$*)

# The top is not started without its routed database, and its log says why.
$(IDLE_POWER_DIR)/top_full.done $(IDLE_POWER_DIR)/top_idle.done: $(IDLE_POWER_DIR)/%.done: \
		$(IDLE_POWER_DIR)/stamps/%
	@rm -rf $@ $(IDLE_POWER_DIR)/$*
	@echo "signoff power $*"
	@if [ -f $(TOP_DIR)/6_final.odb ]; then \
		$(call power_run,$*); \
	else \
		echo "$(TOP_DIR)/6_final.odb is missing: the top is not routed" | tee $(IDLE_POWER_DIR)/$*.log; \
	fi

# One run at a time, to hold the thread count
$(IDLE_POWER_DIR)/slice_idle.done: | $(IDLE_POWER_DIR)/slice_full.done
$(IDLE_POWER_DIR)/top_full.done: | $(IDLE_POWER_DIR)/slice_idle.done
$(IDLE_POWER_DIR)/top_idle.done: | $(IDLE_POWER_DIR)/top_full.done

# Summary
IDLE_POWER_SUMMARY = python3 flow/scripts/idle_power.py --slices $(IDLE_POWER_SLICES) \
	--limit-pct $(IDLE_POWER_LIMIT_PCT) --full $(IDLE_POWER_FULL) --idle $(IDLE_POWER_IDLE)

idle-power: $(foreach run,$(IDLE_POWER_RUNS),$(IDLE_POWER_DIR)/$(run).done)
	@$(IDLE_POWER_SUMMARY) $(foreach run,$(IDLE_POWER_RUNS),--$(subst _,-,$(run)) $(IDLE_POWER_DIR)/$(run))

# The check must fail on the slice's full-rate report without its power_mw figure.
IDLE_POWER_BROKEN = $(IDLE_POWER_DIR)/broken
idle-power-broken: $(IDLE_POWER_DIR)/slice_full.done
	@rm -rf $(IDLE_POWER_BROKEN) && mkdir -p $(IDLE_POWER_BROKEN)/slice_full/activity
	@cp $(IDLE_POWER_DIR)/slice_full/activity/run.log $(IDLE_POWER_BROKEN)/slice_full/activity/
	@jq 'del(.checks.power.figures.power_mw)' $(IDLE_POWER_DIR)/slice_full/report.json \
		> $(IDLE_POWER_BROKEN)/slice_full/report.json
	@status=0; \
	$(IDLE_POWER_SUMMARY) --slice-full $(IDLE_POWER_BROKEN)/slice_full \
		$(foreach run,slice_idle top_full top_idle,--$(subst _,-,$(run)) $(IDLE_POWER_DIR)/$(run)) \
		> $(IDLE_POWER_BROKEN)/summary.log 2>&1 || status=$$?; \
	cat $(IDLE_POWER_BROKEN)/summary.log; \
	if [ $$status -eq 1 ] && grep -q '^idle_power FAIL' $(IDLE_POWER_BROKEN)/summary.log \
		&& grep -q 'pce_slice full .*no figure power_mw' $(IDLE_POWER_BROKEN)/summary.log; then \
		echo "idle-power-broken: the check failed, as it must"; \
	else \
		echo "idle-power-broken: the check did not fail on the missing power_mw"; exit 1; \
	fi
