# TRIAL ECO B (FUNCTION)
# These rules run at commit 04730f2, whose Makefile includes them and whose make builds route-13. The current
# Makefile does not include them.
# The RTL change stands as a patch against rtl/, applied here to a copy in the build folder. The frozen design's
# RTL and scripts stay as they are.
.PHONY: eco-function-rtl eco-function-synth eco-function-patch eco-function-verify eco-function-rules eco-function-netlist eco-function-equivalence eco-function-base-equivalence

ECO_FUNCTION = build/eco/function
ECO_FUNCTION_RTL = $(patsubst rtl/%,$(ECO_FUNCTION)/rtl/%,$(RTL_FILES))

# The layout that the patch goes onto, and its routed netlist.
ECO_FUNCTION_BASE ?= $(BUILD_DIR)
ECO_FUNCTION_BASE_DEF ?= $(ECO_FUNCTION_BASE)/eco.def
ECO_FUNCTION_BASE_NETLIST ?= $(ECO_FUNCTION_BASE)/eco.v

$(ECO_FUNCTION)/rtl/stamp: $(RTL_FILES) eco/function/rtl.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)
	patch -p1 -d $(@D) --no-backup-if-mismatch < eco/function/rtl.patch
	@touch $@

# The sign-off configuration reads the design's description with the copy's files in place of rtl/.
$(ECO_FUNCTION)/design.json: design.json $(ECO_FUNCTION)/rtl/stamp
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", "$(ECO_FUNCTION)/rtl/", 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

eco-function-rtl: $(ECO_FUNCTION)/design.json

# SYNTHESIS
# The changed copy is synthesized as the synth target does, into a folder of its own. The ECO stage keeps the
# base's netlist in synth/ of the same folder, so this one stands apart.
$(ECO_FUNCTION)/rtl_synth/twister.v: $(ECO_FUNCTION)/rtl/stamp $(call hashed,$(SYNTHESIS_SCRIPT) constraints/flow.sdc constraints/func.sdc) $(BUILD_DIR)/settings/synth.txt
	@mkdir -p $(@D)
	@echo "== synthesis of the changed RTL"
	@rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(ECO_FUNCTION_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

eco-function-synth: $(ECO_FUNCTION)/rtl_synth/twister.v

# PATCH
# The changed registers' cones are taken from the new netlist, mapped onto the spare functions and written
# against the base layout's instance names. patch.v and patch.pins are committed.
# eco-function-verify proves the committed patch against the cones without writing it, and eco-function-rules proves
# every mapping rule on each cell of its function in the libraries.
eco_function_cone = python3 scripts/eco_cone.py --old $(ECO_FUNCTION_BASE)/synth/twister.v \
	  --new $(ECO_FUNCTION)/rtl_synth/twister.v --def $(ECO_FUNCTION_BASE_DEF) --base-netlist $(ECO_FUNCTION_BASE_NETLIST) \
	  --libs "$(SLOW_LIBS)" --macro-libs "$(MACRO_LIBS)" --name function --out eco/function

eco-function-patch: $(ECO_FUNCTION_BASE)/synth/twister.v $(ECO_FUNCTION)/rtl_synth/twister.v
	$(eco_function_cone) --report $(ECO_FUNCTION)/cone.txt

eco-function-verify: $(ECO_FUNCTION_BASE)/synth/twister.v $(ECO_FUNCTION)/rtl_synth/twister.v
	$(eco_function_cone) --report $(ECO_FUNCTION)/cone_verify.txt --verify

eco-function-rules:
	python3 scripts/eco_cone.py --check-rules --libs "$(SLOW_LIBS)"

# NETLIST CHECK
# The patch is applied to a netlist of the base layout as a netlist edit, and the result is proved equal to the
# changed RTL. The routed netlist is the default; ECO_FUNCTION_BASE_NETLIST=$(ECO_FUNCTION_BASE)/placed.v takes the
# placed one. The unpatched netlist against the changed RTL must fail.
ECO_FUNCTION_CHECKED = $(ECO_FUNCTION)/netlist/$(notdir $(ECO_FUNCTION_BASE_NETLIST))
ECO_FUNCTION_CHECK_NAME = $(basename $(notdir $(ECO_FUNCTION_BASE_NETLIST)))
# The checker's hints come from the base's synthesis, whose netlist is the one checked but for the patch. With the
# changed RTL's synthesis as hints, the check of route-12's routed netlist paired no register and ended without an
# answer.
eco_function_equivalence = $(CHECK_EQUIVALENCE) --stages $(ECO_FUNCTION_BASE)/synth/stages \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) $(ECO_FUNCTION_RTL)

$(ECO_FUNCTION_CHECKED): $(ECO_FUNCTION_BASE_NETLIST) eco/function/patch.v eco/function/patch.pins scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py --netlist $< --patch eco/function/patch.v --pins eco/function/patch.pins \
	  --name function --out $@

eco-function-netlist: $(ECO_FUNCTION_CHECKED)

eco-function-equivalence: $(ECO_FUNCTION_CHECKED) $(ECO_FUNCTION)/rtl/stamp
	$(eco_function_equivalence) --netlist $< --folder $(ECO_FUNCTION)/equivalence_$(ECO_FUNCTION_CHECK_NAME)

eco-function-base-equivalence: $(ECO_FUNCTION_BASE_NETLIST) $(ECO_FUNCTION)/rtl/stamp
	$(eco_function_equivalence) --netlist $< --folder $(ECO_FUNCTION)/equivalence_base_$(ECO_FUNCTION_CHECK_NAME)
