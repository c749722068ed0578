FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/twister
export FLOW_HOME BUILD_DIR
export FLOW_SDC = constraints/flow.sdc

include flow/config.mk
include tools/flow.mk

.DEFAULT_GOAL := place
.PHONY: synth floorplan place clock_tree global_route route final signoff release reports congestion check-floorplan early picture block-picture pins FORCE
.SECONDARY:

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
HASHES = $(BUILD_DIR)/hash
LOGS = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports

# CONTENT STAMPS
# A stamp is rewritten only when its file's content changes, so make reruns a stage for new content and never for a new date alone.
hashed = $(addprefix $(HASHES)/,$(addsuffix .sha,$(1)))

$(HASHES)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The settings of each stage are stamped the same way.
$(BUILD_DIR)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$($*_settings),"$(name)=$($(name))") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
synth_settings = SYNTH_LIBS MACRO_LIBS SYNTH_DONT_USE SYNTH_SDC

$(BUILD_DIR)/synth/twister.v: $(call hashed,$(SYNTHESIS_SCRIPT) $(RTL_FILES) constraints/flow.sdc constraints/func.sdc) $(BUILD_DIR)/settings/synth.txt
	@mkdir -p $(@D) $(LOGS)
	@echo "== synthesis"
	@rm -rf $(@D)/stages
	@start=$$(date +%s); \
	$(SYNTHESIZE) $(@D) $(RTL_FILES) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

synth: $(BUILD_DIR)/synth/twister.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, so the flow restarts from any stage.
# A stage's log is named after its script, and after its mode where it has one.
run_layout = @mkdir -p $(LOGS); echo "== $(1) $(2)"; start=$$(date +%s); \
	$(if $(2),REPORT_MODE=$(2)) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1)$(2).log 2>&1 || { tail -40 $(LOGS)/$(1)$(2).log; exit 1; }; \
	echo "$(1)$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

physical_settings = PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS
floorplan_settings = $(physical_settings) CORE_UTILIZATION CORE_ASPECT CELL_GROWTH CORE_WIDTH CORE_HEIGHT CORE_MARGIN MIN_STRIP TAP_CELL TAP_DISTANCE
macros_settings = BANK_CHANNEL STORE_GAP MACRO_ROW_HALO MACRO_STACK_GAP
pins_settings = PIN_LAYER
power_settings = $(sort $(filter GRID_%,$(.VARIABLES)))
taps_settings = TAP_CELL TAP_DISTANCE MACRO_ROW_HALO
scan_swap_settings =
global_place_settings = PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS FLOW_SDC
scan_stitch_settings = SCAN_CHAINS SCAN_STRIPE TAP_CELL
spares_settings = SPARE_PITCH SPARE_REACH SPARE_SEARCH SPARE_CELLS SPARE_TIE MACRO_ROW_HALO
detail_place_settings = SIGNAL_LAYERS CLOCK_LAYERS FLOW_SDC TAP_CELL
constraints = constraints/flow.sdc constraints/func.sdc

stage_inputs = $(call hashed,flow/$(1).tcl flow/common.tcl $(2)) $(BUILD_DIR)/settings/$(1).txt

$(BUILD_DIR)/1_floorplan.odb: $(call stage_inputs,floorplan,$(BUILD_DIR)/synth/twister.v)
	$(call run_layout,floorplan)

$(BUILD_DIR)/2_macros.odb: $(call stage_inputs,macros,$(BUILD_DIR)/1_floorplan.odb)
	$(call run_layout,macros)

$(BUILD_DIR)/3_pins.odb: $(call stage_inputs,pins,$(BUILD_DIR)/2_macros.odb flow/pins.csv)
	$(call run_layout,pins)

$(BUILD_DIR)/4_power.odb: $(call stage_inputs,power,$(BUILD_DIR)/3_pins.odb)
	$(call run_layout,power)

$(BUILD_DIR)/5_taps.odb: $(call stage_inputs,taps,$(BUILD_DIR)/4_power.odb)
	$(call run_layout,taps)

$(BUILD_DIR)/6_scan_swap.odb: $(call stage_inputs,scan_swap,$(BUILD_DIR)/5_taps.odb)
	$(call run_layout,scan_swap)

$(BUILD_DIR)/7_global_place.odb: $(call stage_inputs,global_place,$(BUILD_DIR)/6_scan_swap.odb $(constraints))
	$(call run_layout,global_place)

$(BUILD_DIR)/8_scan_stitch.odb: $(call stage_inputs,scan_stitch,$(BUILD_DIR)/7_global_place.odb)
	$(call run_layout,scan_stitch)

# Spare cells are made once the logic has its places, so that their clusters follow it.
$(BUILD_DIR)/8_spares.odb: $(call stage_inputs,spares,$(BUILD_DIR)/8_scan_stitch.odb flow/spare_report.tcl)
	$(call run_layout,spares)

$(BUILD_DIR)/9_detail_place.odb $(BUILD_DIR)/placed.def $(BUILD_DIR)/placed.v &: $(call stage_inputs,detail_place,$(BUILD_DIR)/8_spares.odb $(constraints))
	$(call run_layout,detail_place)

floorplan: $(BUILD_DIR)/3_pins.odb

# CLOCK TREE AND REPAIR
clock_tree_settings = CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_TREE_BUFFERS CLOCK_MAX_SKEW CLOCK_TREE_TOOL_OPTIONS
repair_settings = CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN

$(BUILD_DIR)/10_clock_tree.odb: $(call stage_inputs,clock_tree,$(BUILD_DIR)/9_detail_place.odb flow/clock_report.tcl $(constraints))
	$(call run_layout,clock_tree)

# The chains are ordered again once the tree stands, so that neighbours share a leaf of it.
scan_order_settings = SCAN_CHAINS SCAN_ORDER_WINDOW SCAN_ORDER_STEP HOLD_MARGIN CLOCK_WIRE_LAYER

$(BUILD_DIR)/10_scan_order.odb: $(call stage_inputs,scan_order,$(BUILD_DIR)/10_clock_tree.odb $(constraints))
	$(call run_layout,scan_order)

$(BUILD_DIR)/11_repair.odb: $(call stage_inputs,repair,$(BUILD_DIR)/10_scan_order.odb flow/clock_report.tcl $(constraints))
	$(call run_layout,repair)

clock_tree: $(BUILD_DIR)/11_repair.odb

# ROUTING
global_route_settings = SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER SETUP_MARGIN HOLD_MARGIN ROUTE_LEAST_SLACK CLOCK_MAX_SKEW ROUTE_CLOCK_STEP

$(BUILD_DIR)/12_global_route.odb: $(call stage_inputs,global_route,$(BUILD_DIR)/11_repair.odb flow/clock_report.tcl flow/congestion_report.tcl $(ROUTE_CLOCK_STEP) $(constraints))
	$(call run_layout,global_route)

global_route: $(BUILD_DIR)/12_global_route.odb

detail_route_settings = SIGNAL_LAYERS CLOCK_LAYERS

$(BUILD_DIR)/13_detail_route.odb: $(call stage_inputs,detail_route,$(BUILD_DIR)/12_global_route.odb $(constraints))
	$(call run_layout,detail_route)

# FINAL VIEWS
finish_settings = FILL_CELLS TAP_CELL

$(BUILD_DIR)/14_final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(call stage_inputs,finish,$(BUILD_DIR)/13_detail_route.odb)
	$(call run_layout,finish)

# ECO ROUND
# Sign-off's extraction is an input when it exists, so a new sign-off run brings the round up to date.
eco_settings = SPARE_REACH FILL_CELLS TAP_CELL ECO_SPEF_SLOW ECO_SPEF_FAST ECO_HOLD_MARGIN ECO_CLOCK_SLEW ECO_CLOCK_BUFFER
eco_spef = $(wildcard $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))

$(BUILD_DIR)/15_eco.odb $(BUILD_DIR)/eco.def $(BUILD_DIR)/eco.v &: $(call stage_inputs,eco,$(BUILD_DIR)/14_final.odb flow/clock_report.tcl flow/spare_report.tcl $(eco_spef) $(constraints))
	$(call run_layout,eco)

# GDS
# KLayout writes the layout with the platform's layer map and the kit's cell layouts; the SRAMs have none.
gds_settings = PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS GDS_ALLOW_EMPTY

$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.def $(call hashed,flow/merge_gds.py) $(BUILD_DIR)/settings/gds.txt
	@echo "== gds $*"
	@klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  > $(LOGS)/gds_$*.log 2>&1 || { tail -20 $(LOGS)/gds_$*.log; rm -f $@; exit 1; }

# ROUTED REPORTS
report_final_settings = SIGNAL_LAYERS CLOCK_LAYERS TYPICAL_LIBS

$(REPORTS)/final_func_summary.rpt: $(call stage_inputs,report_final,$(BUILD_DIR)/15_eco.odb flow/clock_report.tcl flow/density_map.tcl constraints/func.sdc)
	$(call run_layout,report_final,func)

$(REPORTS)/final_shift_summary.rpt: $(call stage_inputs,report_final,$(BUILD_DIR)/15_eco.odb flow/clock_report.tcl flow/density_map.tcl constraints/shift.sdc)
	$(call run_layout,report_final,shift)

route: $(BUILD_DIR)/13_detail_route.odb
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/eco.gds $(REPORTS)/final_func_summary.rpt $(REPORTS)/final_shift_summary.rpt

# HAND-OFF VIEWS
# The array's owner gets the routed block of the ECO round as an abstract, three corner models, the netlist, its
# parasitics, the constraints of both modes, the GDS and the pin order, all in one folder.
.PHONY: views
VIEWS = $(BUILD_DIR)/views
VIEW_CORNERS = ss tt ff
views_abstract_settings = PLATFORM_DIR PIN_LAYER
views_model_settings = SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS

$(VIEWS)/twister.lef $(VIEWS)/twister.spef $(VIEWS)/twister_pins.csv &: $(call stage_inputs,views_abstract,$(BUILD_DIR)/15_eco.odb)
	$(call run_layout,views_abstract)

# The models are written from the functional constraints without their driving cells.
$(BUILD_DIR)/view_inputs/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@ still sets a driving cell"; rm $@; exit 1; fi

$(VIEWS)/twister_%.lib: $(call stage_inputs,views_model,$(BUILD_DIR)/15_eco.odb $(VIEWS)/twister.spef $(BUILD_DIR)/view_inputs/func_model.sdc $(VIEW_TIMING_STEP))
	@mkdir -p $(LOGS); echo "== views_model $*"; start=$$(date +%s); \
	VIEW_CORNER=$* VIEW_SDC=$(BUILD_DIR)/view_inputs/func_model.sdc VIEW_LIB=$@ \
	  $(LAYOUT) flow/views_model.tcl > $(LOGS)/views_model_$*.log 2>&1 || { tail -40 $(LOGS)/views_model_$*.log; rm -f $@; exit 1; }; \
	echo "views_model_$* $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

$(VIEWS)/twister.v: $(BUILD_DIR)/eco.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/twister.gds: $(BUILD_DIR)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints name the clock pin that the port delays count from, found on the routed block, so that
# they stand without the sign-off command's helper. The clock arrivals and the helper's pin are read in OpenSTA on
# the views' netlist and SPEF, in a session for each mode and corner with that corner's Liberty alone.
views_arrivals_settings = SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS
views_sdc_settings = VIEW_CORNERS
VIEW_ARRIVALS = $(BUILD_DIR)/view_inputs/arrivals
VIEW_TIMER = sta -no_splash -exit -threads $(THREADS)

$(VIEW_ARRIVALS)_%.txt: $(call hashed,flow/views_arrivals.tcl $(VIEWS)/twister.v $(VIEWS)/twister.spef constraints/func.sdc \
  constraints/shift.sdc) $(BUILD_DIR)/settings/views_arrivals.txt
	@mkdir -p $(LOGS) $(@D); echo "== views_arrivals $*"; start=$$(date +%s); \
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_DIR=$(VIEWS) \
	VIEW_SOURCE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc VIEW_ARRIVALS=$@ \
	  $(VIEW_TIMER) flow/views_arrivals.tcl > $(LOGS)/views_arrivals_$*.log 2>&1 || { tail -40 $(LOGS)/views_arrivals_$*.log; rm -f $@; exit 1; }; \
	echo "views_arrivals_$* $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

$(VIEWS)/twister_%.sdc: $(call stage_inputs,views_sdc,constraints/%.sdc) $(foreach corner,$(VIEW_CORNERS),$(VIEW_ARRIVALS)_%_$(corner).txt)
	@mkdir -p $(LOGS); echo "== views_sdc $*"; start=$$(date +%s); \
	VIEW_MODE=$* VIEW_SOURCE_SDC=constraints/$*.sdc VIEW_TARGET_SDC=$@ \
	$(foreach corner,$(VIEW_CORNERS),VIEW_ARRIVALS_$(shell echo $(corner) | tr a-z A-Z)=$(VIEW_ARRIVALS)_$*_$(corner).txt) \
	  $(LAYOUT) flow/views_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1 || { tail -40 $(LOGS)/views_sdc_$*.log; rm -f $@; exit 1; }; \
	echo "views_sdc_$* $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

views: $(addprefix $(VIEWS)/,twister.lef twister.gds twister.v twister.spef twister_pins.csv twister_func.sdc twister_shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/twister_$(corner).lib)

# METAL-ONLY ECO
# A patch in eco/NAME is wired into the free spare cells of a routed base layout, and only the nets that it
# touches are routed again. The patched layout gets a folder of its own whose files are named as in the main
# build, so that its GDS, the reports and parasitics of both modes, and its views come from the rules above.
# Outputs of an earlier run are removed first, so that a failed patch leaves nothing to judge.
.PHONY: eco
ECO_NAME ?=
ECO_BASE ?= $(BUILD_DIR)
ECO_PATCH ?= eco/$(ECO_NAME)
ECO_DIR = build/eco/$(ECO_NAME)
eco_metal_settings = ECO_NAME ECO_BASE SIGNAL_LAYERS CLOCK_LAYERS FILL_CELLS TAP_CELL CELL_LEFS ECO_ROUTE_STEP

$(ECO_DIR)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$($*_settings),"$(name)=$($(name))") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The folder's own make, which builds its views, knows the stage's outputs as finished files.
ifneq ($(ECO_DIR),$(BUILD_DIR))
$(ECO_DIR)/15_eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v &: $(call hashed,flow/eco_metal.tcl flow/eco_patch.py flow/common.tcl $(ECO_ROUTE_STEP) \
  $(ECO_PATCH)/patch.v $(ECO_PATCH)/patch.pins $(ECO_BASE)/15_eco.odb $(ECO_BASE)/eco.def $(constraints)) $(ECO_DIR)/settings/eco_metal.txt
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/synth
	@rm -f $(ECO_DIR)/15_eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.gds
	@echo "== eco_metal $(ECO_NAME) on $(ECO_BASE)"
	@start=$$(date +%s); \
	python3 flow/eco_patch.py plan --patch $(ECO_PATCH) --lef $(CELL_LEFS) --out $(ECO_DIR)/plan.txt || exit 1; \
	BUILD_DIR=$(ECO_DIR) ECO_NAME=$(ECO_NAME) ECO_BASE_DB=$(ECO_BASE)/15_eco.odb ECO_PLAN=$(ECO_DIR)/plan.txt \
	  $(LAYOUT) flow/eco_metal.tcl > $(ECO_DIR)/logs/eco_metal.log 2>&1 || { tail -40 $(ECO_DIR)/logs/eco_metal.log; exit 1; }; \
	python3 flow/eco_patch.py rerouted --base $(ECO_BASE)/eco.def --eco $(ECO_DIR)/eco.def --out $(ECO_DIR)/reports/eco_rerouted.txt \
	  > $(ECO_DIR)/logs/eco_rerouted.log 2>&1 || { cat $(ECO_DIR)/logs/eco_rerouted.log; exit 1; }; \
	tee -a $(ECO_DIR)/reports/eco_metal.txt < $(ECO_DIR)/logs/eco_rerouted.log; \
	cp $(ECO_BASE)/synth/twister.v $(ECO_DIR)/synth/twister.v; \
	echo "eco_metal $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/logs/times.txt
endif

ifeq ($(ECO_NAME),)
eco:
	@echo "make eco needs ECO_NAME, the folder of the patch in eco/"; exit 2
else
eco: $(ECO_DIR)/15_eco.odb
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) \
	  -o $(ECO_DIR)/15_eco.odb -o $(ECO_DIR)/eco.def -o $(ECO_DIR)/eco.v \
	  $(ECO_DIR)/eco.gds $(ECO_DIR)/reports/final_func_summary.rpt $(ECO_DIR)/reports/final_shift_summary.rpt views
endif

# MODEL CHECK
# Each corner's model against the flat routed block with the same parasitics and constraints, port by port.
MODEL_CHECK_DIR ?= $(CHECKS_DIR)/model
MODEL_CHECK_OPTIONS ?=

model-check:
	python3 scripts/model_check.py --views $(VIEWS) --build $(MODEL_CHECK_DIR) --corners $(VIEW_CORNERS) $(MODEL_CHECK_OPTIONS)

# VIEW CONSTRAINTS CHECK
# The routed block timed with the views' constraints and with the project's, each mode at each corner, port by port.
VIEWS_SDC_CHECK_DIR ?= $(CHECKS_DIR)/views_sdc
VIEWS_SDC_CHECK_OPTIONS ?=

views-sdc-check:
	python3 scripts/views_sdc_check.py --views $(VIEWS) --build $(VIEWS_SDC_CHECK_DIR) --corners $(VIEW_CORNERS) $(VIEWS_SDC_CHECK_OPTIONS)

# SRAM HOLD CHECK
# Hold slack at each SRAM's pin groups at FF, on sign-off's extraction of the routed block, against the
# specification's 10 ps for the typical-only views.
SRAM_HOLD_SPEF ?= build/signoff/twister/parasitics/FF.spef
SRAM_HOLD_MARGIN ?= 10

sram-hold-check:
	@mkdir -p $(CHECKS_DIR)
	@SRAM_HOLD_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" SRAM_HOLD_NETLIST=$(CHECK_NETLIST) SRAM_HOLD_SDC=constraints/func.sdc \
	  SRAM_HOLD_SPEF=$(SRAM_HOLD_SPEF) SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN) SRAM_HOLD_OUT=$(CHECKS_DIR)/sram_hold.csv \
	  sta -no_splash -exit -threads 2 scripts/sram_hold.tcl

# POWER
# A netlist is simulated on the testbench's workload or idle, and its activity gives the power at TT. The routed
# block of the ECO round is the default; POWER_NETLIST, POWER_SPEF and POWER_DEF choose another, and make
# power-placed takes the placed one with its wires estimated from the DEF and its clock ideal. A second run on
# the same netlist reuses the simulator's build. Every step reads the simulation's copy of the netlist, so a flow
# that rewrites it meanwhile is caught where the DEF or parasitics no longer match. The breakdown adds the SRAMs'
# IR figures of the limits apart.
.PHONY: power-workload power-idle power-placed
POWER_NETLIST ?= $(BUILD_DIR)/eco.v
POWER_SPEF ?= $(BUILD_DIR)/final_func.spef
POWER_DEF ?=
POWER_DIR ?= build/power/$(basename $(notdir $(POWER_NETLIST)))
POWER_THREADS ?= 4

# Without a built tree the clock is ideal and gets this slew, the mean at the register clock pins of route-10 at
# TT, 26.2 ps.
POWER_CLOCK_SLEW ?= 26

define power_run
	@echo "== power $(1) on $(POWER_NETLIST)"
	@start=$$(date +%s); \
	rm -f $(POWER_DIR)/$(1)/breakdown.txt; \
	python3 scripts/power_sim.py --netlist $(POWER_NETLIST) --bench $(1) --build $(POWER_DIR)/$(1) \
	  --threads $(POWER_THREADS) && \
	python3 scripts/power_report.py --saif $(POWER_DIR)/$(1)/activity.saif --netlist $(POWER_DIR)/$(1)/netlist.v \
	  --spef "$(POWER_SPEF)" --def "$(POWER_DEF)" --libs "$(TYPICAL_LIBS)" --macro-libs "$(MACRO_LIBS)" \
	  --lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" --rc $(PLATFORM_DIR)/setRC.tcl \
	  --clock-slew $(POWER_CLOCK_SLEW) --out $(POWER_DIR)/$(1)/power --threads $(POWER_THREADS) && \
	python3 scripts/power_breakdown.py $(POWER_DIR)/$(1)/power/instances.tsv --netlist $(POWER_DIR)/$(1)/netlist.v \
	  --clock-pins $(POWER_DIR)/$(1)/power/clock_pins.tsv --report $(POWER_DIR)/$(1)/power/power.rpt \
	  --activity $(POWER_DIR)/$(1)/activity.saif > $(POWER_DIR)/$(1)/breakdown.txt; \
	status=$$?; \
	[ -f $(POWER_DIR)/$(1)/breakdown.txt ] && cat $(POWER_DIR)/$(1)/breakdown.txt; \
	echo "power $(1) $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

power-workload:
	$(call power_run,workload)

power-idle:
	$(call power_run,idle)

power-placed:
	@$(MAKE) --no-print-directory power-workload POWER_NETLIST=$(BUILD_DIR)/placed.v POWER_SPEF= \
	  POWER_DEF=$(BUILD_DIR)/placed.def

# SIGN-OFF
# The whole sign-off run, then the project's own checks of what the command does not measure. The own checks
# run whatever the verdict, and the target fails if either does. The views come first, since the model check
# reads them.
# Without a core count the command ran its timing corners one after another on one thread, so it is pinned here.
# SIGNOFF_OPTIONS passes more, such as --record. make release judges with the release bars, where nothing may be
# open, and never records.
# The own checks are started through OWN_CHECKS_MAKE, not through the make variable itself: GNU make runs a recipe
# line that names that variable even under -n, so that make -n signoff once started a whole run of the command.
SIGNOFF_CORES ?= 8
SIGNOFF_OPTIONS ?=
OWN_CHECKS_MAKE = $(MAKE)

signoff: final views
	@status=0; \
	signoff run signoff/twister.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	$(OWN_CHECKS_MAKE) own-checks || status=1; \
	exit $$status

release: final views
	@status=0; \
	signoff run signoff/twister.toml -j $(SIGNOFF_CORES) --release || status=1; \
	$(OWN_CHECKS_MAKE) own-checks || status=1; \
	exit $$status

# OWN CHECKS
# Each check reads the layout as it stands and fails when an input is missing, so none of them starts a layout stage.
.PHONY: own-checks scan-check xcheck xcheck-netlist clock-check area-check vt-check model-check views-sdc-check sram-hold-check

include tools/xcheck.mk

CHECKS_DIR = build/checks
CHECK_DEF ?= $(BUILD_DIR)/eco.def
CHECK_NETLIST ?= $(BUILD_DIR)/eco.v
CHECK_SPEF ?=
XCHECK_BENCH ?= tb/twister_xcheck_tb.sv
CHECK_TOOL = openroad -no_splash -exit -threads 4
OWN_CHECKS = scan-check xcheck xcheck-netlist clock-check area-check vt-check model-check views-sdc-check sram-hold-check

scan-check:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --build $(CHECKS_DIR)/scan --threads 4

xcheck:
	python3 scripts/reset_xcheck.py --simulate "$(XCHECK_SIMULATE)" --bench $(XCHECK_BENCH) --build $(CHECKS_DIR)/xcheck

xcheck-netlist:
	python3 scripts/reset_xcheck.py --simulate "$(XCHECK_SIMULATE_NETLIST)" --bench $(XCHECK_BENCH) --netlist $(CHECK_NETLIST) --build $(CHECKS_DIR)/xcheck_netlist

clock-check:
	CHECK_DEF=$(CHECK_DEF) CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(CHECK_SPEF) CHECK_WORK=$(CHECKS_DIR)/clock \
	  $(CHECK_TOOL) scripts/clock_tree_check.tcl

area-check:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_TOOL) scripts/area_check.tcl

vt-check:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_TOOL) scripts/vt_share.tcl

# Every check runs even after another has failed. Its figures and verdict are shown, and its log is kept.
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1 || failed=1; \
	  grep -E '^(FIGURE|PASS|FAIL) ' $(CHECKS_DIR)/$$check.log || echo "FAIL $$check: no verdict, see $(CHECKS_DIR)/$$check.log"; \
	done; \
	exit $$failed

# PLACEMENT REPORTS
report_place_settings = SIGNAL_LAYERS CLOCK_LAYERS

$(REPORTS)/place_func_setup.rpt: $(call stage_inputs,report_place,$(BUILD_DIR)/9_detail_place.odb flow/density_map.tcl constraints/func.sdc)
	$(call run_layout,report_place,func)

$(REPORTS)/place_shift_setup.rpt: $(call stage_inputs,report_place,$(BUILD_DIR)/9_detail_place.odb flow/density_map.tcl constraints/shift.sdc)
	$(call run_layout,report_place,shift)

reports: $(REPORTS)/place_func_setup.rpt $(REPORTS)/place_shift_setup.rpt
place: $(BUILD_DIR)/9_detail_place.odb reports

congestion_settings = SIGNAL_LAYERS CLOCK_LAYERS

$(REPORTS)/congestion.txt: $(call stage_inputs,congestion,$(BUILD_DIR)/9_detail_place.odb flow/congestion_report.tcl $(constraints))
	$(call run_layout,congestion)

congestion: $(REPORTS)/congestion.txt

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(BUILD_DIR)/9_detail_place.odb
	CHECK_DB=$< $(LAYOUT) scripts/check_floorplan.tcl

# EARLY SIGN-OFF
early: $(BUILD_DIR)/placed.def
	signoff run signoff/twister.toml --early $< --out build/signoff/early

# LAYOUT PICTURES
# The density map of the placed cells, and a picture of the block itself: macros, cells by kind, straps and pins.
picture: $(BUILD_DIR)/eco.def
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(BUILD_DIR))/layout.png PICTURE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui scripts/layout_picture.tcl

block-picture: $(BUILD_DIR)/eco.def
	python3 scripts/block_picture.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --png $(BUILD_DIR)/block.png --width 1600

# PIN TABLE
pins:
	python3 flow/make_pins.py flow/pins.csv

# MODEL AND VECTORS
.PHONY: model-test cases bench bench32 directed store-check random-start wrap ci-install ci-function mutant-cases

model-test:
	python3 -m pytest -q model

cases:
	python3 model/make_cases.py

# FUNCTION
# The bench, mutants and coverage are the sign-off command's own checks; these targets only call it.
bench:
	signoff run signoff/twister.toml --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run signoff/twister.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# BENCH
# Sign-off's bench writes its own model of the kit's clock-gate cell, so these builds read the kit's
# sequential cell models where they lie. build_bench compiles the bench into a folder ($(1)) with extra
# options ($(2)), from other RTL files if $(3) names them. run_bench runs its tests ($(2)) with plusargs ($(3)) and fails unless each ends in BENCH PASS.
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The 32-lane and directed builds also bind a check into the check store that fails a staging read of a
# slot whose previous update still has record writes to come. Sign-off's bench may not reach inside the
# design, so its runs go without it.
# They also bind beside each lane group a reference lane with release 1.0's delay-line v2c store, and fail on
# any new message or layer record that differs from it.
BENCH_CHECKS = tb/twister_stage_check.sv tb/twister_lane_reference.sv tb/twister_store_check.sv

define build_bench
	@mkdir -p $(1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 $(2) \
	  --top-module twister_tb --Mdir $(1)/obj -o bench \
	  $(BENCH_CELLS) $(wildcard tb/models/*.sv) $(if $(3),$(3),$(RTL_FILES)) tb/twister_tb.sv \
	  > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

define run_bench
	@failed=0; \
	for test in $(2); do \
	  $(1)/obj/bench +verilator+quiet +test=$$test $(3) > $(1)/$$test.log 2>&1; \
	  last=$$(tail -n 1 $(1)/$$test.log); \
	  echo "$$test: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

BENCH32_DIR = build/bench32
BENCH32_TESTS = single parity

bench32:
	@echo "== bench at 32 lanes"
	$(call build_bench,$(BENCH32_DIR),+define+TWISTER_BENCH_LANES=32 $(BENCH_CHECKS))
	$(call run_bench,$(BENCH32_DIR),$(BENCH32_TESTS),+period_ns=0.941)

# DIRECTED RUNS
# Cases that sign-off's bench has no room for: a block handed over to the next one on the same chain with
# new shifts, a row updated twice in a row with one, two and three chains active, and the reset in mid-traffic
# with a pulse of ten low samples (sign-off's twelve runs hold it with two).
# The malformed and restart cases also run in six passes, with the chains moved by one after each, so that
# what sign-off's runs do on one chain reaches every chain. Malformed sends its short and long packets in an
# active chain to chain 1 alone, and only their error packets carry a chain's position count. In restart only
# chain 0 skips a row past the end of a short block to a row that then runs.
DIRECTED_DIR = build/directed
DIRECTED_TESTS = handover handover_busy staging_one staging_two staging_three reset
DIRECTED_MOVED_TESTS = malformed restart
DIRECTED_MOVED_PASSES = 6

directed:
	@echo "== directed runs"
	$(call build_bench,$(DIRECTED_DIR),$(BENCH_CHECKS))
	$(call run_bench,$(DIRECTED_DIR),$(DIRECTED_TESTS),)
	@echo "== directed runs on chains moved by one each pass, $(DIRECTED_MOVED_PASSES) passes"
	$(call run_bench,$(DIRECTED_DIR),$(DIRECTED_MOVED_TESTS),+passes=$(DIRECTED_MOVED_PASSES))

# MUTANT CASES
# Survivors of sign-off's mutant draws that a directed run catches. Each is applied to a copy of the RTL by its
# patch in tests/mutants, and the bench built on the copy must end that run in BENCH FAIL, where make directed
# passes it on the RTL. A copy that passes, or a patch that no longer applies, fails the target.
MUTANT_DIR = build/mutants
MUTANT_CASES = seed2_106 seed2_110
mutant_run_seed2_106 = +test=malformed +passes=$(DIRECTED_MOVED_PASSES)
mutant_run_seed2_110 = +test=restart +passes=$(DIRECTED_MOVED_PASSES)
mutant_files = $(addprefix $(MUTANT_DIR)/$(1)/,$(RTL_FILES))

mutant-cases: $(addprefix mutant-case-,$(MUTANT_CASES))

mutant-case-%:
	@echo "== mutant $* under $(mutant_run_$*)"
	@python3 scripts/mutant_copy.py tests/mutants/$*.patch $(MUTANT_DIR)/$* > /dev/null
	$(call build_bench,$(MUTANT_DIR)/$*/bench,$(BENCH_CHECKS),$(call mutant_files,$*))
	@$(MUTANT_DIR)/$*/bench/obj/bench +verilator+quiet $(mutant_run_$*) > $(MUTANT_DIR)/$*/bench/run.log 2>&1; \
	last=$$(tail -n 1 $(MUTANT_DIR)/$*/bench/run.log); \
	echo "mutant $*: $$last"; \
	case "$$last" in "BENCH FAIL "*) ;; *) echo "mutant $* is not caught"; exit 1;; esac

# STORE CHECK
# Sign-off's twelve runs with the bench checks bound. Each run must end in BENCH PASS, and in each run that
# decodes, every lane group must report that its comparison started.
STORE_DIR = build/store
STORE_GROUPS = 9

store-check:
	@echo "== store check"
	$(call build_bench,$(STORE_DIR),$(BENCH_CHECKS))
	@$(RANDOM_PLUSARGS) > $(STORE_DIR)/plusargs.txt
	@failed=0; runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); \
	  log=$(STORE_DIR)/run$$runs.log; \
	  $(STORE_DIR)/obj/bench +verilator+quiet $$plusargs > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  groups=$$(grep -c '^store check: comparing' $$log); \
	  echo "$$plusargs: $$last, $$groups groups compared"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done < $(STORE_DIR)/plusargs.txt; \
	groups=$$(grep -c '^store check: comparing' $(STORE_DIR)/run1.log); \
	[ "$$groups" -eq $(STORE_GROUPS) ] || { echo "the workload run compared $$groups groups, not $(STORE_GROUPS)"; failed=1; }; \
	[ $$runs -gt 0 ] || { echo "no runs"; failed=1; }; \
	exit $$failed

# RANDOM STARTS
# Sign-off's RTL bench starts from zeros. Here every register and memory of the design and the bench starts from
# random values instead, with the assertions on, and sign-off's twelve runs go from each of three such starts. A run
# passes only if its last line is BENCH PASS.
RANDOM_DIR = build/random
RANDOM_SEEDS = 1 2 3
RANDOM_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

random-start:
	@echo "== bench from random starts"
	$(call build_bench,$(RANDOM_DIR),--x-initial unique --x-assign unique)
	@$(RANDOM_PLUSARGS) > $(RANDOM_DIR)/plusargs.txt
	@failed=0; runs=0; \
	for seed in $(RANDOM_SEEDS); do \
	  while read -r plusargs; do \
	    runs=$$((runs + 1)); \
	    log=$(RANDOM_DIR)/seed$$seed-$$runs.log; \
	    $(RANDOM_DIR)/obj/bench +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed $$plusargs +period_ns=0.941 \
	      > $$log 2>&1; \
	    last=$$(tail -n 1 $$log); \
	    echo "seed $$seed, $$plusargs: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	  done < $(RANDOM_DIR)/plusargs.txt; \
	done; \
	[ $$runs -gt 0 ] || { echo "no runs"; failed=1; }; \
	exit $$failed

# INDEX WRAP
# One chain past 65,536 positions. Its vectors are too large to commit, so the model writes them here, and
# the bench gets memories deep enough for them. The run is not part of continuous integration.
WRAP_DIR = build/wrap
WRAP_DEPTHS = -GINPUT_DEPTH=2700000 -GCHAIN_DEPTH=1300000

$(WRAP_DIR)/cases/wrap/input.hex: model/make_cases.py model/twister_model.py
	@echo "== wrap vectors"
	@mkdir -p $(WRAP_DIR)
	@python3 model/make_cases.py --long $(WRAP_DIR)/cases > $(WRAP_DIR)/cases.log 2>&1 \
	  || { tail -20 $(WRAP_DIR)/cases.log; exit 1; }

wrap: $(WRAP_DIR)/cases/wrap/input.hex
	@echo "== wrap run"
	$(call build_bench,$(WRAP_DIR),$(WRAP_DEPTHS))
	$(call run_bench,$(WRAP_DIR),wrap,+cases=$(WRAP_DIR)/cases +max_cycles=25000000)

# PACKAGES
# Continuous integration starts from a bare machine image: the model tests need pytest, and the mutant copies need
# patch. The distribution's package serves the system Python, and pip serves a python3 that is another installation.
ci-install:
	@python3 -c 'import pytest' 2>/dev/null || \
	  { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q python3-pytest; } || true
	@python3 -c 'import pytest' 2>/dev/null || python3 -m pip install --quiet pytest
	@python3 -c 'import pytest; print("pytest", pytest.__version__)'
	@command -v patch > /dev/null || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q patch; }
	@patch --version | head -n 1
