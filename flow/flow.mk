FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/mre_func.sdc
FLOW_SDC_SHIFT ?= constraints/mre_shift.sdc
FLOW_BANNED ?= build/cells/banned.txt
PNR_TREE_OPTIONS ?=
PNR_GLOBAL_ROUTE_OPTIONS ?=

flow_env = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SDC_SHIFT=$(FLOW_SDC_SHIFT) \
  FLOW_BANNED=$(FLOW_BANNED) FLOW_TREE_OPTIONS="$(PNR_TREE_OPTIONS)" FLOW_GLOBAL_ROUTE_OPTIONS="$(PNR_GLOBAL_ROUTE_OPTIONS)"
flow_common = flow/settings.tcl flow/stage.tcl

# A stage's digest holds the sums of its own inputs, the router's version and options, and
# is rewritten only when one of them changes, so a file that is touched but not
# changed redoes nothing.
define flow_digest
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(TOOL_VERSIONS) $(PNR_TREE_OPTIONS) $(PNR_GLOBAL_ROUTE_OPTIONS)'; } > $@.new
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

flow_timing = flow/scenes.tcl flow/summary.tcl

$(FLOW_BUILD)/6_cts.sum: $(flow_common) $(flow_timing) flow/cts.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.sum $(FLOW_BUILD)/5_place.odb
	$(call flow_stage,5_place,cts.tcl,6_cts)

$(FLOW_BUILD)/7_route.sum: $(flow_common) $(flow_timing) flow/route.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_route.sum $(FLOW_BUILD)/6_cts.odb
	$(call flow_stage,6_cts,route.tcl,7_route)

# routed timing, extracted, in a session that writes no database
$(FLOW_BUILD)/7_route_timing.rpt: flow/routed_timing.tcl $(flow_common) $(flow_timing) $(FLOW_BUILD)/7_route.odb
	@rm -f $@
	@$(flow_env) TIMING_STAGE=7_route $(PNR) flow/routed_timing.tcl > $(FLOW_BUILD)/7_route_timing.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/7_route_timing.log; exit 1; }
	@cat $@

$(FLOW_BUILD)/8_final.sum: $(flow_common) $(flow_timing) flow/final.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/8_final.odb: $(FLOW_BUILD)/8_final.sum $(FLOW_BUILD)/7_route.odb
	$(call flow_stage,7_route,final.tcl,8_final)

$(FLOW_BUILD)/8_final.v: $(FLOW_BUILD)/8_final.odb ;

# stream-out, merged with the kit's cells and macros
$(FLOW_BUILD)/mre.gds: flow/gds.py $(FLOW_BUILD)/8_final.odb
	@rm -f $@
	@klayout -zz -r flow/gds.py -rd def_file=$(FLOW_BUILD)/8_final.def -rd views_file=$(FLOW_BUILD)/8_final_views.txt \
	  -rd gds_file=$@ > $(FLOW_BUILD)/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/gds.log

$(FLOW_BUILD)/final.png: flow/picture.tcl $(FLOW_BUILD)/8_final.odb
	@$(flow_env) PICTURE_DEF=$(FLOW_BUILD)/8_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/final_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/final_picture.log; exit 1; }

# hold buffer share and utilization of the final layout
hold-share: $(FLOW_BUILD)/8_final.odb
	@$(flow_env) HOLD_SHARE_DB=$(FLOW_BUILD)/8_final.odb $(PNR) scripts/hold_share.tcl > $(FLOW_BUILD)/hold_share.log 2>&1; \
	  status=$$?; grep '^hold' $(FLOW_BUILD)/hold_share.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(FLOW_BUILD)/hold_share.log | grep -q '^hold share: passed'

utilization: $(FLOW_BUILD)/8_final.odb
	@$(flow_env) UTILIZATION_DEF=$(FLOW_BUILD)/8_final.def openroad -exit -no_splash scripts/utilization.tcl \
	  > $(FLOW_BUILD)/utilization.log 2>&1; status=$$?; grep -E '^(standard|core|utilization)' $(FLOW_BUILD)/utilization.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(FLOW_BUILD)/utilization.log | grep -q '^utilization [0-9.]*%$$'

# both scripts must fail on a truncated layout
flow-bad-input-check: $(FLOW_BUILD)/8_final.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@head -c 65536 $(FLOW_BUILD)/8_final.odb > $(FLOW_BUILD)/bad/truncated.odb
	@head -n 400 $(FLOW_BUILD)/8_final.def > $(FLOW_BUILD)/bad/truncated.def
	@if $(flow_env) HOLD_SHARE_DB=$(FLOW_BUILD)/bad/truncated.odb $(PNR) scripts/hold_share.tcl; then \
	  echo "hold share passed a truncated database"; exit 1; fi
	@if $(flow_env) UTILIZATION_DEF=$(FLOW_BUILD)/bad/truncated.def openroad -exit -no_splash scripts/utilization.tcl; then \
	  echo "utilization passed a truncated DEF"; exit 1; fi
	@echo "both scripts failed on their bad inputs, as they must"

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
cts: $(FLOW_BUILD)/6_cts.odb
route: $(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/7_route_timing.rpt
final: $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/final.png
gds: $(FLOW_BUILD)/mre.gds $(FLOW_BUILD)/final.png $(FLOW_BUILD)/7_route_timing.rpt

FORCE:

.PHONY: floorplan scan pdn place-global place check-floorplan place-picture cts route final gds hold-share utilization flow-bad-input-check FORCE

# hand-off views: abstract, timing views by corner, and the final layout's files
HANDOFF_DIR ?= $(BUILD)/handoff

$(HANDOFF_DIR)/mre_%.lib: flow/handoff.tcl $(flow_common) $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/7_route_timing.rpt
	@mkdir -p $(@D)
	@$(flow_env) HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$*.log; exit 1; }

$(HANDOFF_DIR)/mre.lef: $(HANDOFF_DIR)/mre_slow.lib ;

handoff: $(HANDOFF_DIR)/mre_slow.lib $(HANDOFF_DIR)/mre_fast.lib $(HANDOFF_DIR)/mre.lef $(FLOW_BUILD)/mre.gds
	cp $(FLOW_BUILD)/mre.gds $(FLOW_BUILD)/8_final.v $(FLOW_BUILD)/8_final.def $(HANDOFF_DIR)/
	cp $(FLOW_BUILD)/7_route_slow.spef $(FLOW_BUILD)/7_route_fast.spef $(HANDOFF_DIR)/
	cp constraints/mre_common.sdc constraints/mre_func.sdc constraints/mre_shift.sdc $(HANDOFF_DIR)/
	cp build/cells/banned.txt $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

.PHONY: handoff
