# Verwood-PCE build: synthesis (flow/synth.mk) and the OpenROAD flow of both levels

THREADS ?= 4
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SYNTH_THREADS = $(THREADS)
export FLOW_HOME

include flow/synth.mk
include flow/test.mk
include flow/checks.mk
include flow/scan_shift.mk flow/flat_timing.mk flow/idle_power.mk
include flow/handoff.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

SCRIPTS = flow/scripts
SETUP = $(SCRIPTS)/setup.tcl
SLICE_DIR = $(BUILD_DIR)/pce_slice
TOP_DIR = $(BUILD_DIR)/pce_top

# Thread counts of the two levels' OpenROAD stages. The placer and the routers repeat a result
# exactly only at one thread count, so each level's count is one of its settings, and so part of
# its stamps; the recorded builds of both levels used these counts.
SLICE_THREADS ?= 8
TOP_THREADS ?= 10

# Settings by level
SLICE_SDC = constraints/pce_slice_func.sdc constraints/pce_slice_common.sdc
SLICE_SETTINGS = THREADS=$(SLICE_THREADS) CORNERS="slow fast" NETLIST=$(SLICE_DIR)/1_synth.v SDC_FILE=$(word 1,$(SLICE_SDC)) \
	MIN_LAYER=M2 MAX_LAYER=M6 MIN_CLOCK_LAYER=M4 PLACE_DENSITY=0.60 CONGESTION_REPORT=1
SLICE_VIEWS = $(SLICE_DIR)/pce_slice.lef $(SLICE_DIR)/pce_slice_slow.lib \
	$(SLICE_DIR)/pce_slice_typical.lib $(SLICE_DIR)/pce_slice_fast.lib \
	$(SLICE_DIR)/pce_slice_slow.clock $(SLICE_DIR)/pce_slice_typical.clock $(SLICE_DIR)/pce_slice_fast.clock

TOP_SDC = constraints/pce_top_func.sdc constraints/pce_top_common.sdc
TOP_SETTINGS = THREADS=$(TOP_THREADS) CORNERS="slow fast" NETLIST=$(TOP_DIR)/1_synth.v SDC_FILE=$(word 1,$(TOP_SDC)) \
	MIN_LAYER=M2 MAX_LAYER=M7 MIN_CLOCK_LAYER=M5 PLACE_DENSITY=0.60 CONGESTION_REPORT=0 \
	BLOCK_LEF=$(SLICE_DIR)/pce_slice.lef BLOCK_LIB_slow=$(SLICE_DIR)/pce_slice_slow_budget.lib \
	BLOCK_LIB_typical=$(SLICE_DIR)/pce_slice_typical_budget.lib \
	BLOCK_LIB_fast=$(SLICE_DIR)/pce_slice_fast_budget.lib \
	BLOCK_CLOCK_slow=$(SLICE_DIR)/pce_slice_slow.clock BLOCK_CLOCK_fast=$(SLICE_DIR)/pce_slice_fast.clock

# The top's stages up to the ECO read the slice through its budget views, so that their hold
# repairs cover the top's share of each slice port budget (flow/scripts/budget_view.py). The
# budgets are the slice's functional windows in constraints/pce_slice_common.sdc (inputs from 10 ps
# before the slice's mean clock, verdicts held 20 ps after it), and the derate and hold uncertainty
# are the top's own (constraints/pce_top_common.sdc). The final stage and the top's views read the
# slice's own views, as sign-off and flat timing do.
SLICE_BUDGET = --output 'sv_*=20' --input 'rst_n=-10' --input 'lk_*=-10' --input 'wr_*=-10' \
	--early-derate 0.95 --hold-uncertainty 10 --slews 50 100
SLICE_BUDGET_VIEWS = $(SLICE_DIR)/pce_slice_slow_budget.lib $(SLICE_DIR)/pce_slice_typical_budget.lib \
	$(SLICE_DIR)/pce_slice_fast_budget.lib
SLICE_OWN_VIEWS = BLOCK_LIB_slow=$(SLICE_DIR)/pce_slice_slow.lib \
	BLOCK_LIB_typical=$(SLICE_DIR)/pce_slice_typical.lib BLOCK_LIB_fast=$(SLICE_DIR)/pce_slice_fast.lib

# Content stamps
# A stamp holds the hashes of its prerequisites and the settings, and is rewritten only when
# they change. A stage depends on its stamp alone, so it reruns on new content, never on dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD session: level directory, stage, script, settings
define openroad_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(notdir $(1)) $(2)"
	@start=$$(date +%s); \
	if env FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) LEVEL_DIR=$(1) REPORT_DIR=$(1)/reports $(4) \
		openroad -no_init -exit $(3) > $(1)/logs/$(2).log 2>&1; then \
		echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/reports/runtime.txt; \
	else \
		tail -20 $(1)/logs/$(2).log; exit 1; \
	fi
endef

# Slice
$(SLICE_DIR)/stamps/2_floorplan: $(SLICE_DIR)/1_synth.v $(SLICE_SDC) $(SETUP) \
		$(SCRIPTS)/floorplan.tcl $(SCRIPTS)/port_terms.tcl $(SCRIPTS)/scan_swap.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/2_floorplan
	$(call openroad_stage,$(SLICE_DIR),2_floorplan,$(SCRIPTS)/floorplan.tcl,$(SLICE_SETTINGS))

$(SLICE_DIR)/stamps/3_pdn: $(SLICE_DIR)/2_floorplan.odb $(SETUP) $(SCRIPTS)/pdn.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/stamps/3_pdn
	$(call openroad_stage,$(SLICE_DIR),3_pdn,$(SCRIPTS)/pdn.tcl,$(SLICE_SETTINGS))

$(SLICE_DIR)/stamps/4_1_global_place: $(SLICE_DIR)/3_pdn.odb $(SLICE_SDC) $(SETUP) \
		$(SCRIPTS)/global_place.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE_DIR)/4_1_global_place.odb: $(SLICE_DIR)/stamps/4_1_global_place
	$(call openroad_stage,$(SLICE_DIR),4_1_global_place,$(SCRIPTS)/global_place.tcl,$(SLICE_SETTINGS))

$(SLICE_DIR)/stamps/4_place: $(SLICE_DIR)/4_1_global_place.odb $(SLICE_SDC) $(SETUP) \
		$(SCRIPTS)/place.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/stamps/4_place
	$(call openroad_stage,$(SLICE_DIR),4_place,$(SCRIPTS)/place.tcl,$(SLICE_SETTINGS))

# The views come from the placed slice until the routed one exists, then from its extraction.
ifneq ($(wildcard $(SLICE_DIR)/6_final.odb),)
ABSTRACT = $(SCRIPTS)/abstract_routed.tcl
ABSTRACT_SOURCE = $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef
else
ABSTRACT = $(SCRIPTS)/abstract.tcl
ABSTRACT_SOURCE = $(SLICE_DIR)/4_place.odb
endif
$(SLICE_DIR)/stamps/abstract: $(ABSTRACT_SOURCE) $(SLICE_SDC) $(SETUP) $(ABSTRACT) \
		$(SCRIPTS)/view_arcs.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE_VIEWS) &: $(SLICE_DIR)/stamps/abstract
	$(call openroad_stage,$(SLICE_DIR),abstract_slow,$(ABSTRACT),$(SLICE_SETTINGS) CORNERS=slow)
	$(call openroad_stage,$(SLICE_DIR),abstract_typical,$(ABSTRACT),$(SLICE_SETTINGS) CORNERS=typical)
	$(call openroad_stage,$(SLICE_DIR),abstract_fast,$(ABSTRACT),$(SLICE_SETTINGS) CORNERS=fast)

$(SLICE_DIR)/stamps/image: $(SLICE_DIR)/4_place.odb $(SCRIPTS)/layout_image.py FORCE
	$(call stamp,)
$(SLICE_DIR)/pce_slice_placed.png: $(SLICE_DIR)/stamps/image
	$(PYTHON_EXE) $(SCRIPTS)/layout_image.py $(SLICE_DIR)/4_place.def $@

$(SLICE_DIR)/stamps/5_cts: $(SLICE_DIR)/4_place.odb $(SLICE_SDC) $(SETUP) $(SCRIPTS)/cts.tcl \
		$(SCRIPTS)/clock_balance.tcl $(SCRIPTS)/cts_reports.tcl \
		$(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/scan_chains.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/stamps/5_cts
	$(call openroad_stage,$(SLICE_DIR),5_cts,$(SCRIPTS)/cts.tcl,$(SLICE_SETTINGS))

# Route repairs: inside an incremental global route or before a full one, and the hold margin
SLICE_ROUTE = ROUTE_REPAIR=incremental ROUTE_HOLD_MARGIN=5
$(SLICE_DIR)/stamps/5_route: $(SLICE_DIR)/5_cts.odb $(SLICE_SDC) $(SETUP) $(SCRIPTS)/route.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_ROUTE))
$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/stamps/5_route
	$(call openroad_stage,$(SLICE_DIR),5_route,$(SCRIPTS)/route.tcl,$(SLICE_SETTINGS) $(SLICE_ROUTE))

SLICE_FINAL = $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v \
	$(SLICE_DIR)/6_final.spef
# ECO passes at most; each router pass of the slice's ECO visits the whole level (about 7 minutes
# at eight threads).
SLICE_ECO = ECO_PASSES=2
ECO_SCRIPTS = $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/wire_steps.tcl
$(SLICE_DIR)/stamps/5_3_eco: $(SLICE_DIR)/5_2_route.odb $(SLICE_SDC) $(SETUP) $(ECO_SCRIPTS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_ECO))
$(SLICE_DIR)/5_3_eco.odb: $(SLICE_DIR)/stamps/5_3_eco
	$(call openroad_stage,$(SLICE_DIR),5_3_eco,$(SCRIPTS)/eco.tcl,$(SLICE_SETTINGS) $(SLICE_ECO))

$(SLICE_DIR)/stamps/6_final: $(SLICE_DIR)/5_3_eco.odb $(SLICE_SDC) $(SETUP) $(SCRIPTS)/final.tcl FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE_FINAL) &: $(SLICE_DIR)/stamps/6_final
	$(call openroad_stage,$(SLICE_DIR),6_final,$(SCRIPTS)/final.tcl,$(SLICE_SETTINGS))

# GDS of a level: level directory, design, more LEF and GDS of hardened blocks
define gds_stage
	@echo "$(2) 6_gds"
	@start=$$(date +%s); \
	if $(PYTHON_EXE) $(SCRIPTS)/gds.py $(1)/6_final.def $(1)/6_final.gds $(2) $(3) \
		> $(1)/logs/6_gds.log 2>&1; then \
		echo "6_gds $$(( $$(date +%s) - start )) s" | tee -a $(1)/reports/runtime.txt; \
	else \
		tail -20 $(1)/logs/6_gds.log; exit 1; \
	fi
endef

$(SLICE_DIR)/stamps/6_gds: $(SLICE_DIR)/6_final.def $(SCRIPTS)/gds.py FORCE
	$(call stamp,)
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/stamps/6_gds
	$(call gds_stage,$(SLICE_DIR),pce_slice,)

# Top
$(SLICE_DIR)/pce_slice_%_budget.lib: $(SLICE_DIR)/pce_slice_%.lib $(SLICE_DIR)/pce_slice_%.clock \
		$(SCRIPTS)/budget_view.py
	$(PYTHON_EXE) $(SCRIPTS)/budget_view.py --view $< --clock $(word 2,$^) $(SLICE_BUDGET) --out $@

$(TOP_DIR)/stamps/2_floorplan: $(TOP_DIR)/1_synth.v $(TOP_SDC) $(SLICE_VIEWS) $(SLICE_BUDGET_VIEWS) $(SETUP) \
		$(SCRIPTS)/floorplan_top.tcl $(SCRIPTS)/port_terms.tcl $(SCRIPTS)/scan_swap.tcl FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/2_floorplan
	$(call openroad_stage,$(TOP_DIR),2_floorplan,$(SCRIPTS)/floorplan_top.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/stamps/3_pdn: $(TOP_DIR)/2_floorplan.odb $(SETUP) $(SCRIPTS)/pdn_top.tcl FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/3_pdn
	$(call openroad_stage,$(TOP_DIR),3_pdn,$(SCRIPTS)/pdn_top.tcl,$(TOP_SETTINGS))

# The broadcast register stands at the spine's centre, as the architecture places it.
TOP_GLOBAL_PLACE = SPINE_CENTRE=u_broadcast.lookup_
$(TOP_DIR)/stamps/4_1_global_place: $(TOP_DIR)/3_pdn.odb $(TOP_SDC) $(SETUP) \
		$(SCRIPTS)/global_place.tcl FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_GLOBAL_PLACE))
$(TOP_DIR)/4_1_global_place.odb: $(TOP_DIR)/stamps/4_1_global_place
	$(call openroad_stage,$(TOP_DIR),4_1_global_place,$(SCRIPTS)/global_place.tcl,$(TOP_SETTINGS) $(TOP_GLOBAL_PLACE))

# The top plans its nets across the north row of slices before repair.
TOP_PLACE = CROSSINGS=$(SCRIPTS)/crossings.tcl
$(TOP_DIR)/stamps/4_place: $(TOP_DIR)/4_1_global_place.odb $(TOP_SDC) $(SETUP) \
		$(SCRIPTS)/place.tcl $(SCRIPTS)/crossings.tcl FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_PLACE))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/4_place
	$(call openroad_stage,$(TOP_DIR),4_place,$(SCRIPTS)/place.tcl,$(TOP_SETTINGS) $(TOP_PLACE))

$(TOP_DIR)/stamps/5_cts: $(TOP_DIR)/4_place.odb $(TOP_SDC) $(SETUP) $(SCRIPTS)/cts_top.tcl \
		$(SCRIPTS)/clock_balance.tcl $(SCRIPTS)/cts_reports.tcl \
		$(SCRIPTS)/scan_stitch_top.tcl $(SCRIPTS)/scan_chains.tcl $(SCRIPTS)/crossings.tcl FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/stamps/5_cts
	$(call openroad_stage,$(TOP_DIR),5_cts,$(SCRIPTS)/cts_top.tcl,$(TOP_SETTINGS))

# The top's hold margin at global route is 12 ps: with 5 ps, the sixth top's extraction left two
# scan-in endpoints 7.0 ps short at FF, whose estimate had been met.
TOP_ROUTE = ROUTE_REPAIR=full ROUTE_HOLD_MARGIN=12 CROSSINGS=$(SCRIPTS)/crossings.tcl
$(TOP_DIR)/stamps/5_route: $(TOP_DIR)/5_cts.odb $(TOP_SDC) $(SETUP) $(SCRIPTS)/route.tcl \
		$(SCRIPTS)/crossings.tcl FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_ROUTE))
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/stamps/5_route
	$(call openroad_stage,$(TOP_DIR),5_route,$(SCRIPTS)/route.tcl,$(TOP_SETTINGS) $(TOP_ROUTE))

# The top's ECO balances its register groups on the routed wires first (12 ps tolerance) and
# takes a second pass for what the first leaves, each pass in a session of its own. It routes the
# changed nets in a session of their own with every other wire held (flow/scripts/eco_route.tcl),
# and pads the key inputs' hold to 30 ps: flat timing counts the key inputs from an earlier clock
# reference and read release 1.0, padded to 22 ps, at -0.8 ps, and top-eco-10, padded to 30 ps,
# at +34.5 ps (runs/top_eco_9.rst). A session then routes each net with a load over 310 ps on the
# extraction again from M4 up, with every other wire held, and gives the drivers of the misses
# left their LVT twins (flow/scripts/eco_slew.tcl): sign-off's extraction reads such pins up to a
# few ps above the flow's. Four sessions then route the nets of the held routes' line-end markers
# again and patch the line ends that they left at corner spacing, carrying a pair's other line end
# where the first patch enters a third net's end-of-line area (flow/scripts/eco_corners.tcl).
# Repeaters on the extraction's slew misses (ECO_SLEW_REPEATERS=BUFx4_ASAP7_75t_R) with a third
# pass were tried on the release route and are left off: each pass's reroute beside its new cells
# made new long M2 runs, and setup fell from +14.7 to +0.1 ps with two shorts left
# (runs/top_eco_9.rst). The passes and the later sessions have stamps of their own, so that a
# change to the later sessions starts again from the passes' database (5_3_eco_2.odb).
TOP_ECO = ECO_PASSES=2 ECO_ROUTER=held ECO_INPUT_HOLD="key_* 30" CROSSINGS=$(SCRIPTS)/crossings.tcl \
	CLOCK_BALANCE=12
TOP_ECO_SLEW = ECO_SLEW_TARGET=310 CROSSINGS=$(SCRIPTS)/crossings.tcl
$(TOP_DIR)/stamps/5_3_eco_passes: $(TOP_DIR)/5_2_route.odb $(TOP_SDC) $(SETUP) $(ECO_SCRIPTS) \
		$(SCRIPTS)/eco_hold.tcl $(SCRIPTS)/crossings.tcl $(SCRIPTS)/clock_balance.tcl FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_ECO))
$(TOP_DIR)/5_3_eco_2.odb: $(TOP_DIR)/stamps/5_3_eco_passes
	$(call openroad_stage,$(TOP_DIR),5_3_eco_1,$(SCRIPTS)/eco.tcl,$(TOP_SETTINGS) $(TOP_ECO) ECO_PASS=1)
	$(call openroad_stage,$(TOP_DIR),5_3_eco_2,$(SCRIPTS)/eco.tcl,$(TOP_SETTINGS) $(TOP_ECO) ECO_PASS=2)
$(TOP_DIR)/stamps/5_3_eco: $(TOP_DIR)/5_3_eco_2.odb $(TOP_SDC) $(SETUP) $(SCRIPTS)/eco_route.tcl \
		$(SCRIPTS)/wire_steps.tcl $(SCRIPTS)/crossings.tcl $(SCRIPTS)/eco_slew.tcl \
		$(SCRIPTS)/eco_corners.tcl FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_ECO_SLEW))
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/stamps/5_3_eco
	cp $(TOP_DIR)/5_3_eco_2.odb $(TOP_DIR)/5_3_eco.odb
	$(call openroad_stage,$(TOP_DIR),5_3_eco_slew,$(SCRIPTS)/eco_slew.tcl,$(TOP_SETTINGS) $(TOP_ECO_SLEW))
	$(call openroad_stage,$(TOP_DIR),5_3_eco_corners_1,$(SCRIPTS)/eco_corners.tcl,$(TOP_SETTINGS) ECO_CORNER_ROUND=1 \
		CROSSINGS=$(SCRIPTS)/crossings.tcl)
	$(call openroad_stage,$(TOP_DIR),5_3_eco_corners_2,$(SCRIPTS)/eco_corners.tcl,$(TOP_SETTINGS) ECO_CORNER_ROUND=2)
	$(call openroad_stage,$(TOP_DIR),5_3_eco_corners_3,$(SCRIPTS)/eco_corners.tcl,$(TOP_SETTINGS) ECO_CORNER_ROUND=3)
	$(call openroad_stage,$(TOP_DIR),5_3_eco_corners_4,$(SCRIPTS)/eco_corners.tcl,$(TOP_SETTINGS) ECO_CORNER_ROUND=4)

TOP_FINAL = $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef
$(TOP_DIR)/stamps/6_final: $(TOP_DIR)/5_3_eco.odb $(TOP_SDC) $(SETUP) $(SCRIPTS)/final.tcl FORCE
	$(call stamp,$(TOP_SETTINGS) $(SLICE_OWN_VIEWS))
$(TOP_FINAL) &: $(TOP_DIR)/stamps/6_final
	$(call openroad_stage,$(TOP_DIR),6_final,$(SCRIPTS)/final.tcl,$(TOP_SETTINGS) $(SLICE_OWN_VIEWS))

$(TOP_DIR)/stamps/6_gds: $(TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.gds $(SCRIPTS)/gds.py FORCE
	$(call stamp,)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/6_gds
	$(call gds_stage,$(TOP_DIR),pce_top,$(SLICE_DIR)/pce_slice.lef $(SLICE_DIR)/6_final.gds)

# Hand-off views of the routed top, one corner a session
TOP_VIEWS = $(TOP_DIR)/pce_top.lef $(TOP_DIR)/pce_top_slow.lib $(TOP_DIR)/pce_top_typical.lib \
	$(TOP_DIR)/pce_top_fast.lib
$(TOP_DIR)/stamps/abstract: $(TOP_FINAL) $(TOP_SDC) $(SETUP) $(SCRIPTS)/abstract_routed.tcl \
		$(SCRIPTS)/view_arcs.tcl FORCE
	$(call stamp,$(TOP_SETTINGS) $(SLICE_OWN_VIEWS))
$(TOP_VIEWS) &: $(TOP_DIR)/stamps/abstract
	$(call openroad_stage,$(TOP_DIR),abstract_slow,$(SCRIPTS)/abstract_routed.tcl,$(TOP_SETTINGS) $(SLICE_OWN_VIEWS) CORNERS=slow)
	$(call openroad_stage,$(TOP_DIR),abstract_typical,$(SCRIPTS)/abstract_routed.tcl,$(TOP_SETTINGS) $(SLICE_OWN_VIEWS) CORNERS=typical)
	$(call openroad_stage,$(TOP_DIR),abstract_fast,$(SCRIPTS)/abstract_routed.tcl,$(TOP_SETTINGS) $(SLICE_OWN_VIEWS) CORNERS=fast)

# Pictures of the routed levels for the documents
$(TOP_DIR)/stamps/image: $(TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.def $(SCRIPTS)/layout_image.py FORCE
	$(call stamp,)
$(TOP_DIR)/pce_top_routed.png: $(TOP_DIR)/stamps/image
	SLICE_DEF=$(SLICE_DIR)/6_final.def $(PYTHON_EXE) $(SCRIPTS)/layout_image.py $(TOP_DIR)/6_final.def $@ \
		$(SLICE_DIR)/pce_slice.lef

# Floorplan and scan checks
# Level, database, the stage whose reports are read, settings, and whether cells are legal yet
define floorplan_check
	env CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_REPORTS=$(3) $(4) $(5) \
		openroad -no_init -exit $(SCRIPTS)/check_floorplan.tcl
endef

# Stage targets
.PHONY: slice-floorplan slice-pdn slice-global-place slice-place slice-abstract slice-check \
	top-floorplan top-pdn top-global-place top-place top-check floorplan pdn place abstract \
	cts route eco final slice-cts slice-route slice-eco slice-final top-cts top-route top-eco \
	top-final top-abstract ci-flow
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-global-place: $(SLICE_DIR)/4_1_global_place.odb
slice-place: $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/pce_slice_placed.png
slice-abstract: $(SLICE_VIEWS)
slice-check: $(SLICE_DIR)/4_place.odb
	$(call floorplan_check,pce_slice,$<,$(SLICE_DIR)/reports/4_1_global_place,$(SLICE_SETTINGS),CHECK_LEGAL=1)

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-global-place: $(TOP_DIR)/4_1_global_place.odb
top-place: $(TOP_DIR)/4_place.odb
top-check: $(TOP_DIR)/4_place.odb
	$(call floorplan_check,pce_top,$<,$(TOP_DIR)/reports/4_1_global_place,$(TOP_SETTINGS),CHECK_LEGAL=1)

floorplan: slice-floorplan top-floorplan
pdn: slice-pdn top-pdn
place: slice-place top-place
abstract: slice-abstract
slice-cts: $(SLICE_DIR)/5_cts.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-eco: $(SLICE_DIR)/5_3_eco.odb
slice-final: $(SLICE_FINAL) $(SLICE_DIR)/6_final.gds
top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-final: $(TOP_FINAL) $(TOP_DIR)/6_final.gds $(TOP_DIR)/pce_top_routed.png
top-abstract: $(TOP_VIEWS)
cts: slice-cts top-cts
route: slice-route top-route
eco: slice-eco top-eco
final: slice-final top-final

# CI: synthesis and the slice through global placement, then the checks on its reports
ci-flow: $(SLICE_DIR)/4_1_global_place.odb synth-slice
	$(call floorplan_check,pce_slice,$<,$(SLICE_DIR)/reports/4_1_global_place,$(SLICE_SETTINGS))

# Sign-off
# Both levels to GDS and their views, the command on each level, then the project's own checks.
# Every part runs even when an earlier one fails, and the target fails if any did. The slice's views
# are made in a second make, since make chooses the placed or the routed source of the views when
# it reads this file, before the slice's final database exists.
SIGNOFF_DIR = $(BUILD_DIR)/signoff
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-final || status=1; \
	$(MAKE) --no-print-directory slice-abstract top-final top-abstract || status=1; \
	signoff run signoff/pce_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pce_slice || status=1; \
	signoff run signoff/pce_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pce_top || status=1; \
	$(MAKE) --no-print-directory -k checks check-scan-shift flat-timing idle-power || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some part failed, see above"; fi; \
	exit $$status
