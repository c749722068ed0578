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

# The metal-only ECO stage routes its patched nets with the router's own options, and checks their wiring with its
# own command.
export ECO_ROUTE_STEP = tools/eco_route.tcl
