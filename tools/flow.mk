# SYNTHESIS
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTHESIS_SCRIPT)

# LAYOUT
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# The placed netlist, with its scan flops stitched, against the RTL, with the scan enable held low.
.PHONY: equivalence

equivalence: $(BUILD_DIR)/placed.v $(BUILD_DIR)/synth/twister.v
	python3 tools/eqcheck_job.py --threads $(THREADS) --netlist $< --stages $(BUILD_DIR)/synth/stages \
	  --folder $(BUILD_DIR)/equivalence $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(RTL_FILES)

# The same check for any netlist: it takes --netlist, --stages, --folder, each --lib and the RTL files, and passes
# only when the proof does. The trial ECOs' netlist checks call it.
CHECK_EQUIVALENCE = python3 tools/eqcheck_job.py --threads $(THREADS)

# ROUTER OPTIONS
# The router's tree builder takes the skew bound and may copy clock gates, by options of its own.
export CLOCK_TREE_TOOL_OPTIONS = -max_skew $(CLOCK_MAX_SKEW) -clone_clock_gates

# After the global route, the router's own command evens out the clock tree on the routes' wires.
export ROUTE_CLOCK_STEP = tools/route_clock.tcl

# Before a corner model is written, the router's timer is set to read gates as sign-off does.
export VIEW_TIMING_STEP = tools/view_timing.tcl

# MUTANT PROOFS
# Each survivor of sign-off's mutant draws that no bench run can catch is applied to a copy of the RTL by its patch in
# tests/mutants, synthesized, and proved equal to the RTL from reset, with free registers and no bound. The modules
# that a proof leaves out are black boxes in both designs and compared at their pins, which is the stricter claim.
# Control copies are mutants that the bench catches, and the check must find them different.
MUTANT_PROOFS ?= first_02 first_29 first_90 first_96 seed2_91 seed2_99
MUTANT_CONTROLS ?= seed2_106
MUTANT_BUDGET ?= 1200
MUTANT_THREADS ?= 1

# Budgets in seconds where a run had another than the default
mutant_budget_first_02 = 2400
mutant_budget_first_29 = 2400
mutant_budget_first_90 = 900
mutant_budget_seed2_106 = 600
mutant_boxes_first_02 = twister_datapath twister_posterior_bank twister_egress
mutant_boxes_first_29 = twister_lane_group twister_rotator twister_posterior_bank twister_ingress twister_egress
mutant_boxes_first_90 = twister_datapath twister_posterior_bank twister_ingress
mutant_boxes_seed2_106 = twister_datapath twister_posterior_bank twister_scheduler
mutant_boxes_release10_seed1_06 = twister_datapath twister_posterior_bank twister_scheduler

# These change when a lane group's clock gate opens, so the gates are read as enables and no module is left out.
mutant_gates_seed2_91 = --gates-as-enables
mutant_gates_seed2_99 = --gates-as-enables
mutant_gates_first_96 = --gates-as-enables

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) $(addprefix mutant-control-,$(MUTANT_CONTROLS))

mutant_proof = python3 tools/mutant_proof.py --name $(1) --folder $(MUTANT_DIR)/proof_$(1) --expect $(2) \
	  --threads $(MUTANT_THREADS) --budget $(or $(mutant_budget_$(1)),$(MUTANT_BUDGET)) \
	  $(mutant_gates_$(1)) $(foreach module,$(mutant_boxes_$(1)),--box $(module)) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib))

mutant-proof-%:
	@echo "== mutant $* against the RTL"
	@$(call mutant_proof,$*,equal)

mutant-control-%:
	@echo "== control mutant $* against the RTL"
	@$(call mutant_proof,$*,different)

# The metal-only ECO stage routes its patched nets with the router's own options, and checks their wiring with its
# own command.
export ECO_ROUTE_STEP = tools/eco_route.tcl
