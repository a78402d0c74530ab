FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/mre_func.sdc
FLOW_BANNED ?= build/cells/banned.txt

flow_env = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_BANNED=$(FLOW_BANNED)
flow_common = flow/settings.tcl flow/stage.tcl

# A stage's digest holds the sums of its own inputs and the router's version, and
# is rewritten only when one of them changes, so a file that is touched but not
# changed redoes nothing.
define flow_digest
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(TOOL_VERSIONS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage from, script, to
define flow_stage
@echo "flow: $(3)"
@$(flow_env) FLOW_FROM=$(1) FLOW_SCRIPT=$(2) FLOW_TO=$(3) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/$(3).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(3).log; exit 1; }
endef

$(FLOW_BUILD)/1_floorplan.sum: $(FLOW_NETLIST) $(wildcard $(dir $(FLOW_SDC))*.sdc) $(FLOW_BANNED) $(flow_common) flow/floorplan.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sum
	$(call flow_stage,netlist,floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_scan.sum: $(flow_common) flow/scan.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_scan.sum $(FLOW_BUILD)/1_floorplan.odb
	$(call flow_stage,1_floorplan,scan.tcl,2_scan)

$(FLOW_BUILD)/3_pdn.sum: $(flow_common) flow/pdn.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.sum $(FLOW_BUILD)/2_scan.odb
	$(call flow_stage,2_scan,pdn.tcl,3_pdn)

$(FLOW_BUILD)/4_place_global.sum: $(flow_common) flow/place.tcl flow/scan.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/4_place_global.odb: $(FLOW_BUILD)/4_place_global.sum $(FLOW_BUILD)/3_pdn.odb
	$(call flow_stage,3_pdn,place.tcl,4_place_global)

$(FLOW_BUILD)/5_place.sum: $(flow_common) flow/legalize.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.sum $(FLOW_BUILD)/4_place_global.odb
	$(call flow_stage,4_place_global,legalize.tcl,5_place)

# each stage writes its DEF beside its database
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

# floorplan and scan targets, on the legalized placement
$(FLOW_BUILD)/check_floorplan.log: scripts/check_floorplan.tcl $(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/5_place.odb
	@$(flow_env) CHECK_FLOORPLAN=$(FLOW_BUILD)/1_floorplan.def CHECK_PLACED=$(FLOW_BUILD)/5_place.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $@.new 2>&1; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ] && tail -n 1 $@.new | grep -q '^floorplan check: passed'; then mv $@.new $@; else exit 1; fi

$(FLOW_BUILD)/place.png: flow/picture.tcl $(FLOW_BUILD)/4_place_global.odb
	@$(flow_env) PICTURE_DEF=$(FLOW_BUILD)/4_place_global.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/picture.log; exit 1; }

floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place-global: $(FLOW_BUILD)/4_place_global.odb
place: $(FLOW_BUILD)/5_place.odb
check-floorplan: $(FLOW_BUILD)/check_floorplan.log
place-picture: $(FLOW_BUILD)/place.png

FORCE:

.PHONY: floorplan scan pdn place-global place check-floorplan place-picture FORCE
