SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mre.v
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Release 1.2 passes its switches (clock gating and its except list) in SYNTH_ARGS, and the
# files that they name in SYNTH_INPUTS; the release and the ECO pass none.
SYNTH_ARGS ?=
SYNTH_INPUTS ?=

$(SYNTH_DIR)/inputs.sha: FORCE $(BANNED_LIST)
	$(call stamp,$@,tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(BANNED_LIST) $(SYNTH_LIBS) $(SYNTH_INPUTS),lanes $(LANES) $(RTL_FILES) $(TOOL_VERSIONS)$(if $(SYNTH_ARGS), $(SYNTH_ARGS)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl top mre lanes $(LANES) out $(SYNTH_DIR) sdc $(SDC_FUNC) banned $(BANNED_LIST) \
	  $(SYNTH_ARGS) files "$(RTL_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

synth: $(SYNTH_NETLIST)

# equivalence of the synthesized netlist with the rtl
$(SYNTH_DIR)/equiv.sha: FORCE $(SYNTH_NETLIST)
	$(call stamp,$@,tools/equiv.sh tools/equiv.yaml tools/remove_port.tcl $(SYNTH_NETLIST) $(RTL_FILES),lanes $(LANES) $(RTL_FILES) $(TOOL_VERSIONS))

$(SYNTH_DIR)/equiv.passed: $(SYNTH_DIR)/equiv.sha
	tools/equiv.sh $(SYNTH_DIR)/equiv $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(LANES) $(RTL_FILES)
	cp $< $@

equiv-synth: $(SYNTH_DIR)/equiv.passed

# cells by instance, from a build that keeps the modules
$(SYNTH_DIR)/modules/counts.txt: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top mre lanes $(LANES) out $(@D) sdc $(SDC_FUNC) banned $(BANNED_LIST) hierarchy modules \
	  files "$(RTL_FILES)" > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $@

synth-modules: $(SYNTH_DIR)/modules/counts.txt

# layout flow
# Router options beyond OpenROAD's own, which the flow's stages pass on. The tree's
# skew is bounded, because the router otherwise spends it on timing, and global routes
# keep to the tracks of the upper layers.
PNR_TREE_OPTIONS := -max_skew 0.15
PNR_GLOBAL_ROUTE_OPTIONS := -keep_to_tracks
