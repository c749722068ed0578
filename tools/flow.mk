# SYNTHESIS
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTHESIS_SCRIPT)

# LAYOUT
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# The placed netlist, with its scan flops stitched, against the RTL, with the scan enable held low.
.PHONY: eqcheck

eqcheck: $(BUILD_DIR)/placed.v $(BUILD_DIR)/synth/twister.v
	python3 tools/eqcheck_job.py --threads $(THREADS) --netlist $< --stages $(BUILD_DIR)/synth/stages \
	  --folder $(BUILD_DIR)/eqcheck $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(RTL_FILES)
