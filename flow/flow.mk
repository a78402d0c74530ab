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

# checks of the final layout beyond sign-off
# These read the layout and the sign-off output as they stand and never rebuild them, so
# they run after make gds and make signoff.
LAYOUT_CHECK_THREADS ?= 6
KIT_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_MACRO_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_DRC_GDS ?= $(FLOW_BUILD)/mre.gds
KIT_DRC_DIR ?= $(FLOW_BUILD)/kit_drc
KIT_DRC_MACROS := $(foreach macro,$(KIT_MACROS),$(FLOW_BUILD)/kit_drc_macros/$(macro))
KIT_DRC_CUT ?=
SIGNOFF_OUT ?= $(BUILD)/signoff/mre
HOLD_LISTING_DIR ?= $(FLOW_BUILD)/hold_listing

# layout, top cell, run folder
# The deck's runner exits 1 on any marker and only logs a part that crashed, so the
# summary reads every part's log and judges the run by itself.
define kit_deck
@rm -rf $(3) && mkdir -p $(3)
@echo "kit drc: $(1) on $(LAYOUT_CHECK_THREADS) threads"
@python3 $(KIT_DRC_DECK) --path=$(1) --topcell=$(2) --mp=$(LAYOUT_CHECK_THREADS) --density_thr=1 \
  --run_dir=$(abspath $(3)) > $(3)/deck.log 2>&1 || true
endef

# layout, run folder, summary options
define kit_drc
@test -f $(1) || { echo "kit drc: no layout $(1)"; exit 1; }
$(call kit_deck,$(1),mre,$(2))
@python3 scripts/macro_edge_drc.py summary $(2) $(1) --pdk-root $(PDK_ROOT) --reference $(KIT_DRC_MACROS) $(3) \
  > $(2)/summary.txt; status=$$?; cat $(2)/summary.txt; exit $$status
endef

# each macro alone, whose own markers are told apart from the layout's
$(FLOW_BUILD)/kit_drc_macros/%/finished: $(KIT_MACRO_DIR)/gds/%.gds
	$(call kit_deck,$<,$*,$(@D))
	@touch $@

kit-drc-macros: $(foreach macro,$(KIT_MACROS),$(FLOW_BUILD)/kit_drc_macros/$(macro)/finished)

# the deck on windows 20 um around every macro, and on the whole layout
kit-drc: kit-drc-macros
	@test -f $(KIT_DRC_GDS) || { echo "kit drc: no layout $(KIT_DRC_GDS)"; exit 1; }
	@python3 scripts/macro_edge_drc.py clip $(KIT_DRC_GDS) $(FLOW_BUILD)/mre_windows.gds
	$(call kit_drc,$(FLOW_BUILD)/mre_windows.gds,$(KIT_DRC_DIR),--cut $(FLOW_BUILD)/mre_windows.gds.json)

kit-drc-whole: kit-drc-macros
	$(call kit_drc,$(KIT_DRC_GDS),$(KIT_DRC_DIR)_whole,$(KIT_DRC_CUT))

# ten worst hold paths over both modes at the fast and slow corners
# The sign-off lists five paths a group, so a listing of the routed layout with the
# flow's parasitics adds the path detail of the rest. Slack is always the sign-off's.
hold-paths:
	@test -f $(FLOW_BUILD)/8_final.odb || { echo "hold paths: no $(FLOW_BUILD)/8_final.odb"; exit 1; }
	@$(flow_env) HOLD_DB=$(FLOW_BUILD)/8_final.odb HOLD_LISTING_DIR=$(HOLD_LISTING_DIR) HOLD_PATHS=20 \
	  HOLD_THREADS=$(LAYOUT_CHECK_THREADS) $(PNR) scripts/hold_listing.tcl > $(FLOW_BUILD)/hold_listing.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/hold_listing.log; exit 1; }
	@for corner in fast_1p32V_m40C slow_1p08V_125C; do \
	  python3 scripts/hold_paths.py $(SIGNOFF_OUT) --corner $$corner \
	    --detail $(HOLD_LISTING_DIR)/func_$${corner}_hold.rpt $(HOLD_LISTING_DIR)/shift_$${corner}_hold.rpt \
	    || exit 1; \
	done

# routing density of the final layout by layer, in 20 um tiles
route-density:
	@test -f $(FLOW_BUILD)/8_final.def || { echo "route density: no $(FLOW_BUILD)/8_final.def"; exit 1; }
	@python3 scripts/route_density.py $(FLOW_BUILD)/8_final.def $(FLOW_BUILD)/route_density.png \
	  --lef $(foreach macro,$(KIT_MACROS),$(KIT_MACRO_DIR)/lef/$(macro).lef) \
	  > $(FLOW_BUILD)/route_density.txt; status=$$?; cat $(FLOW_BUILD)/route_density.txt; exit $$status

# the checks must fail on the first layout's abutted banks and on cut reports
layout-checks-bad-input: kit-drc-macros
	@mkdir -p $(FLOW_BUILD)/bad
	@python3 scripts/macro_edge_drc.py abut $(KIT_DRC_GDS) $(FLOW_BUILD)/bad/abutted.gds
	@if $(MAKE) --no-print-directory kit-drc-whole KIT_DRC_GDS=$(FLOW_BUILD)/bad/abutted.gds \
	  KIT_DRC_DIR=$(FLOW_BUILD)/bad/kit_drc_abutted KIT_DRC_CUT="--cut $(FLOW_BUILD)/bad/abutted.gds.json"; then \
	  echo "kit drc passed abutted banks"; exit 1; fi
	@head -c 1000000 $(KIT_DRC_GDS) > $(FLOW_BUILD)/bad/truncated.gds
	@if $(MAKE) --no-print-directory kit-drc-whole KIT_DRC_GDS=$(FLOW_BUILD)/bad/truncated.gds \
	  KIT_DRC_DIR=$(FLOW_BUILD)/bad/kit_drc_truncated; then \
	  echo "kit drc passed a truncated layout"; exit 1; fi
	@rm -rf $(FLOW_BUILD)/bad/signoff
	@for mode in func shift; do \
	  mkdir -p $(FLOW_BUILD)/bad/signoff/timing/$$mode/fast_1p32V_m40C; \
	  cp $(SIGNOFF_OUT)/timing/$$mode/fast_1p32V_m40C/sta.tsv $(SIGNOFF_OUT)/timing/$$mode/fast_1p32V_m40C/hold.rpt \
	    $(FLOW_BUILD)/bad/signoff/timing/$$mode/fast_1p32V_m40C/; \
	done
	@head -n 100 $(SIGNOFF_OUT)/timing/func/fast_1p32V_m40C/hold.rpt > $(FLOW_BUILD)/bad/signoff/timing/func/fast_1p32V_m40C/hold.rpt
	@if python3 scripts/hold_paths.py $(FLOW_BUILD)/bad/signoff; then echo "hold paths passed a cut report"; exit 1; fi
	@cp $(SIGNOFF_OUT)/timing/func/fast_1p32V_m40C/hold.rpt $(FLOW_BUILD)/bad/signoff/timing/func/fast_1p32V_m40C/
	@rm $(FLOW_BUILD)/bad/signoff/timing/shift/fast_1p32V_m40C/hold.rpt
	@if python3 scripts/hold_paths.py $(FLOW_BUILD)/bad/signoff; then echo "hold paths passed a missing report"; exit 1; fi
	@echo "every layout check failed on its bad input, as it must"

.PHONY: kit-drc kit-drc-whole kit-drc-macros hold-paths route-density layout-checks-bad-input
