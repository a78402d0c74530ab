FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/mre_func.sdc
FLOW_SDC_SHIFT ?= constraints/mre_shift.sdc
FLOW_BANNED ?= build/cells/banned.txt
PNR_TREE_OPTIONS ?=
PNR_GLOBAL_ROUTE_OPTIONS ?=

# release 1.2 runs the stages as the variant lp, with the capture mode's constraints
FLOW_VARIANT ?= release
FLOW_DERIVATIVE ?=
FLOW_SDC_CAPTURE ?=

flow_env = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SDC_SHIFT=$(FLOW_SDC_SHIFT) \
  FLOW_BANNED=$(FLOW_BANNED) FLOW_TREE_OPTIONS="$(PNR_TREE_OPTIONS)" FLOW_GLOBAL_ROUTE_OPTIONS="$(PNR_GLOBAL_ROUTE_OPTIONS)" \
  FLOW_VARIANT=$(FLOW_VARIANT) FLOW_SDC_CAPTURE=$(FLOW_SDC_CAPTURE) FLOW_DERIVATIVE=$(FLOW_DERIVATIVE)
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

$(FLOW_BUILD)/1_floorplan.sum: $(FLOW_NETLIST) $(wildcard $(dir $(FLOW_SDC))*.sdc) $(FLOW_BANNED) $(flow_common) flow/floorplan.tcl \
  $(wildcard lp/pins_1_1.tcl) FORCE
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

$(FLOW_BUILD)/4_place_global.sum: $(flow_common) flow/place.tcl flow/scan.tcl flow/lanes.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/4_place_global.odb: $(FLOW_BUILD)/4_place_global.sum $(FLOW_BUILD)/3_pdn.odb
	$(call flow_stage,3_pdn,place.tcl,4_place_global)

$(FLOW_BUILD)/5_place.sum: $(flow_common) flow/legalize.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.sum $(FLOW_BUILD)/4_place_global.odb
	$(call flow_stage,4_place_global,legalize.tcl,5_place)

flow_timing = flow/scenes.tcl flow/summary.tcl flow/port_groups.tcl

$(FLOW_BUILD)/6_cts.sum: $(flow_common) $(flow_timing) flow/cts.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.sum $(FLOW_BUILD)/5_place.odb
	$(call flow_stage,5_place,cts.tcl,6_cts)

$(FLOW_BUILD)/7_route.sum: $(flow_common) $(flow_timing) flow/route.tcl flow/port_sinks.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_route.sum $(FLOW_BUILD)/6_cts.odb
	$(call flow_stage,6_cts,route.tcl,7_route)

# routed timing, extracted, in a session that writes no database
$(FLOW_BUILD)/7_route_timing.sum: flow/routed_timing.tcl flow/gating_slack.tcl $(flow_common) $(flow_timing) FORCE
	$(flow_digest)

$(FLOW_BUILD)/7_route_timing.rpt: $(FLOW_BUILD)/7_route_timing.sum $(FLOW_BUILD)/7_route.odb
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
$(FLOW_BUILD)/gds.sum: flow/gds.py FORCE
	$(flow_digest)

$(FLOW_BUILD)/mre.gds: $(FLOW_BUILD)/gds.sum $(FLOW_BUILD)/8_final.odb
	@rm -f $@
	@klayout -zz -r flow/gds.py -rd def_file=$(FLOW_BUILD)/8_final.def -rd views_file=$(FLOW_BUILD)/8_final_views.txt \
	  -rd gds_file=$@ > $(FLOW_BUILD)/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/gds.log

$(FLOW_BUILD)/picture.sum: flow/picture.tcl FORCE
	$(flow_digest)

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/picture.sum $(FLOW_BUILD)/8_final.odb
	@$(flow_env) PICTURE_DEF=$(FLOW_BUILD)/8_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/final_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/final_picture.log; exit 1; }

$(FLOW_BUILD)/small.png: $(FLOW_BUILD)/picture.sum flow/palette.py $(FLOW_BUILD)/8_final.odb
	@$(flow_env) PICTURE_DEF=$(FLOW_BUILD)/8_final.def PICTURE=$(FLOW_BUILD)/small_full.png PICTURE_SMALL=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/small_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/small_picture.log; exit 1; }
	@klayout -zz -r flow/palette.py -rd source=$(FLOW_BUILD)/small_full.png -rd target=$@ >> $(FLOW_BUILD)/small_picture.log 2>&1 \
	  || { tail -n 5 $(FLOW_BUILD)/small_picture.log; exit 1; }
	@ls -l $@

small-picture: $(FLOW_BUILD)/small.png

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

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/picture.sum $(FLOW_BUILD)/4_place_global.odb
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

.PHONY: floorplan scan pdn place-global place check-floorplan place-picture small-picture cts route final gds hold-share utilization flow-bad-input-check FORCE

# hand-off views, each read back by the tool that will use it
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVEL ?= 1
HANDOFF_TARGET ?= handoff
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_LAYERS := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
handoff_env = $(flow_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(HANDOFF_LEVEL)
handoff_common = $(flow_common) flow/handoff_setup.tcl
handoff_spef = $(FLOW_BUILD)/7_route_slow.spef $(FLOW_BUILD)/7_route.spef $(FLOW_BUILD)/7_route_fast.spef
handoff_layout = $(FLOW_BUILD)/8_final.odb $(handoff_spef)

# script, log, variables
define handoff_run
@mkdir -p $(HANDOFF_WORK)
@$(handoff_env) $(3) $(PNR) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
@tail -n 1 $(2)
endef

$(handoff_spef): $(FLOW_BUILD)/7_route_timing.rpt ;

# final layout, netlist and parasitics; the typical corner takes the nominal extraction
$(HANDOFF_DIR)/mre.gds: $(FLOW_BUILD)/mre.gds
$(HANDOFF_DIR)/mre.def: $(FLOW_BUILD)/8_final.def
$(HANDOFF_DIR)/mre.v: $(FLOW_BUILD)/8_final.v
$(HANDOFF_DIR)/mre_slow.spef: $(FLOW_BUILD)/7_route_slow.spef
$(HANDOFF_DIR)/mre_typ.spef: $(FLOW_BUILD)/7_route.spef
$(HANDOFF_DIR)/mre_fast.spef: $(FLOW_BUILD)/7_route_fast.spef
$(addprefix $(HANDOFF_DIR)/,mre.gds mre.def mre.v $(HANDOFF_CORNERS:%=mre_%.spef)):
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode as signed off, with the clock arrival procedure resolved
$(HANDOFF_WORK)/sdc_%.sum: flow/handoff_sdc.tcl $(handoff_common) $(wildcard $(dir $(FLOW_SDC))*.sdc) $(handoff_layout) FORCE
	$(flow_digest)

$(HANDOFF_DIR)/mre_%.sdc: $(HANDOFF_WORK)/sdc_%.sum
	$(call handoff_run,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,HANDOFF_MODE=$*)

$(HANDOFF_WORK)/mre_func_view.sdc $(HANDOFF_WORK)/mre_func_source.sdc: $(HANDOFF_DIR)/mre_func.sdc ;
$(HANDOFF_WORK)/mre_shift_source.sdc: $(HANDOFF_DIR)/mre_shift.sdc ;

# timing views, each corner in a router run of its own, from the functional constraints without drivers
$(HANDOFF_WORK)/lib_%.sum: flow/handoff_lib.tcl $(handoff_common) $(HANDOFF_WORK)/mre_func_view.sdc $(handoff_layout) FORCE
	$(flow_digest)

$(HANDOFF_DIR)/mre_%.lib: $(HANDOFF_WORK)/lib_%.sum
	$(call handoff_run,flow/handoff_lib.tcl,$(HANDOFF_WORK)/lib_$*.log,HANDOFF_CORNER=$*)

$(HANDOFF_WORK)/mre_%_arcs.txt: $(HANDOFF_DIR)/mre_%.lib ;

.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF_WORK)/sdc_%.sum) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/lib_%.sum) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/mre_%_arcs.txt)

# abstract, open over the keep-out and the pins
$(HANDOFF_WORK)/lef.sum: flow/handoff_lef.tcl flow/abstract.py $(handoff_common) $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/8_final.def FORCE
	$(flow_digest)

$(HANDOFF_DIR)/mre.lef: $(HANDOFF_WORK)/lef.sum
	$(call handoff_run,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,)
	@python3 flow/abstract.py $(HANDOFF_WORK)/mre_raw.lef $(FLOW_BUILD)/8_final.def $@

# cells of the final netlist, hold buffers among them, and its banned instances
$(HANDOFF_WORK)/cells.sum: scripts/cell_report.tcl scripts/banned_report.tcl $(flow_common) $(HANDOFF_DIR)/mre.v $(FLOW_BANNED) FORCE
	$(flow_digest)

$(HANDOFF_DIR)/mre_cells.txt: $(HANDOFF_WORK)/cells.sum
	$(call handoff_run,scripts/cell_report.tcl,$(HANDOFF_WORK)/cells.log,CELL_REPORT_NETLIST=$(HANDOFF_DIR)/mre.v CELL_REPORT=$@)
	@tclsh scripts/banned_report.tcl $(FLOW_BANNED) $(HANDOFF_DIR)/mre.v > $(HANDOFF_DIR)/mre_banned.txt \
	  || { tail -n 3 $(HANDOFF_DIR)/mre_banned.txt; rm -f $@; exit 1; }
	@tail -n 2 $(HANDOFF_DIR)/mre_banned.txt

# scan chain definition for a pattern generator, traced from the final netlist
$(HANDOFF_DIR)/mre_scan_chains.txt: scripts/scan_chains.py $(HANDOFF_DIR)/mre.v
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/scan_chains.py $(HANDOFF_DIR)/mre.v --view $@ --target $(HANDOFF_TARGET) > $(HANDOFF_WORK)/scan_chains.log 2>&1 \
	  || { rm -f $@; grep -h "FAIL\|^error" $(HANDOFF_WORK)/scan_chains.log | head -n 20; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/scan_chains.log

$(HANDOFF_DIR)/runs: $(wildcard runs/*)
	@rm -rf $@
	cp -r runs $@

# read-back, each log kept only when its check passed
define handoff_check
@mkdir -p $(HANDOFF_WORK)
@$(1) > $@.new 2>&1 || { grep -h "FAIL" $@.new | head -n 20; tail -n 3 $@.new; exit 1; }
@mv $@.new $@
@tail -n 1 $@
endef

$(HANDOFF_WORK)/check_sdc_%.log: scripts/check_sdc.py $(HANDOFF_DIR)/mre_%.sdc $(wildcard signoff/*.toml) $(HANDOFF_DIR)/mre.def
	$(call handoff_check,python3 scripts/check_sdc.py $(HANDOFF_DIR)/mre_$*.sdc $(SIGNOFF_CONFIG) $(HANDOFF_DIR)/mre.def)

$(HANDOFF_WORK)/check_lef.log: scripts/check_lef.py $(HANDOFF_DIR)/mre.lef $(HANDOFF_DIR)/mre.def
	$(call handoff_check,python3 scripts/check_lef.py $(HANDOFF_DIR)/mre.lef $(HANDOFF_DIR)/mre.def $(HANDOFF_TECH_LEF))

$(HANDOFF_WORK)/check_gds.log: scripts/check_gds.py $(HANDOFF_DIR)/mre.gds $(HANDOFF_DIR)/mre.def
	$(call handoff_check,klayout -zz -r scripts/check_gds.py -rd gds_file=$(HANDOFF_DIR)/mre.gds -rd def_file=$(HANDOFF_DIR)/mre.def \
	  -rd top_cell=mre -rd layer_file=$(HANDOFF_LAYERS))

$(HANDOFF_WORK)/readback_final_%.log: scripts/readback_final.tcl $(handoff_common) $(HANDOFF_DIR)/mre.v $(HANDOFF_DIR)/mre_%.spef \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/mre_%.sdc) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/mre_%_source.sdc)
	$(call handoff_check,$(handoff_env) HANDOFF_CORNER=$* $(PNR) scripts/readback_final.tcl)

# the chain definition, traced again from each scan-in port of the final netlist
$(HANDOFF_WORK)/check_scan_chains.log: scripts/scan_chains.py $(HANDOFF_DIR)/mre_scan_chains.txt $(HANDOFF_DIR)/mre.v
	$(call handoff_check,python3 scripts/scan_chains.py $(HANDOFF_DIR)/mre.v --check-view $(HANDOFF_DIR)/mre_scan_chains.txt)

$(HANDOFF_WORK)/mre_top.v: scripts/top_netlist.py $(HANDOFF_DIR)/mre.lef
	@python3 scripts/top_netlist.py $(HANDOFF_DIR)/mre.lef $@

$(HANDOFF_WORK)/readback_top_%.log: scripts/readback_top.tcl $(handoff_common) $(HANDOFF_DIR)/mre.lef $(HANDOFF_DIR)/mre_%.lib \
  $(HANDOFF_WORK)/mre_top.v $(HANDOFF_WORK)/mre_func_view.sdc $(HANDOFF_WORK)/mre_%_arcs.txt
	$(call handoff_check,$(handoff_env) HANDOFF_CORNER=$* $(PNR) scripts/readback_top.tcl)

# tables of the integration notes, which must match the views
$(HANDOFF_WORK)/integration_pins.inc: scripts/pin_table.py $(HANDOFF_DIR)/mre.lef
	@python3 scripts/pin_table.py $(HANDOFF_DIR)/mre.lef $@

$(HANDOFF_WORK)/integration_arcs.inc: scripts/arc_table.py $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/mre_%_arcs.txt)
	@python3 scripts/arc_table.py $@ $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/mre_%_arcs.txt)

# timing views of the test modes, from level 2 on, each with its read-back and table
HANDOFF_VIEW_MODES := $(if $(filter-out 1,$(HANDOFF_LEVEL)),$(filter-out func,$(HANDOFF_MODES)))

define handoff_mode_view
$$(HANDOFF_WORK)/mre_$(1)_view.sdc: $$(HANDOFF_DIR)/mre_$(1).sdc ;

$$(HANDOFF_WORK)/lib_$(1)_%.sum: flow/handoff_lib.tcl $$(handoff_common) $$(HANDOFF_WORK)/mre_$(1)_view.sdc $$(handoff_layout) FORCE
	$$(flow_digest)

$$(HANDOFF_DIR)/mre_$(1)_%.lib: $$(HANDOFF_WORK)/lib_$(1)_%.sum
	$$(call handoff_run,flow/handoff_lib.tcl,$$(HANDOFF_WORK)/lib_$(1)_$$*.log,HANDOFF_CORNER=$$* HANDOFF_VIEW_MODE=$(1))

$$(HANDOFF_WORK)/readback_top_$(1)_%.log: scripts/readback_top.tcl $$(handoff_common) $$(HANDOFF_DIR)/mre.lef \
  $$(HANDOFF_DIR)/mre_$(1)_%.lib $$(HANDOFF_WORK)/mre_top.v $$(HANDOFF_WORK)/mre_$(1)_view.sdc $$(HANDOFF_WORK)/mre_$(1)_%_arcs.txt
	$$(call handoff_check,$$(handoff_env) HANDOFF_CORNER=$$* HANDOFF_VIEW_MODE=$(1) $$(PNR) scripts/readback_top.tcl)

$$(HANDOFF_WORK)/integration_arcs_$(1).inc: scripts/arc_table.py $$(HANDOFF_CORNERS:%=$$(HANDOFF_WORK)/mre_$(1)_%_arcs.txt)
	@python3 scripts/arc_table.py $$@ $$(filter %_arcs.txt,$$^)

.SECONDARY: $$(HANDOFF_CORNERS:%=$$(HANDOFF_WORK)/lib_$(1)_%.sum) $$(HANDOFF_CORNERS:%=$$(HANDOFF_WORK)/mre_$(1)_%_arcs.txt)
endef
$(foreach mode,$(HANDOFF_VIEW_MODES),$(eval $(call handoff_mode_view,$(mode))))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,mre.gds mre.def mre.v mre.lef mre_cells.txt mre_scan_chains.txt \
  $(HANDOFF_CORNERS:%=mre_%.spef) $(HANDOFF_CORNERS:%=mre_%.lib) $(HANDOFF_MODES:%=mre_%.sdc) \
  $(foreach mode,$(HANDOFF_VIEW_MODES),$(HANDOFF_CORNERS:%=mre_$(mode)_%.lib)))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_WORK)/,check_lef.log check_gds.log check_scan_chains.log $(HANDOFF_MODES:%=check_sdc_%.log) \
  $(HANDOFF_CORNERS:%=readback_final_%.log) $(HANDOFF_CORNERS:%=readback_top_%.log) \
  $(foreach mode,$(HANDOFF_VIEW_MODES),$(HANDOFF_CORNERS:%=readback_top_$(mode)_%.log)))
HANDOFF_TABLES := integration_pins.inc integration_arcs.inc

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/runs $(HANDOFF_CHECKS) $(HANDOFF_TABLES:%=$(HANDOFF_WORK)/%)
	@for table in $(HANDOFF_TABLES); do \
	  cmp -s $(HANDOFF_WORK)/$$table doc/$$table || { echo "doc/$$table differs from the views: copy $(HANDOFF_WORK)/$$table"; exit 1; }; \
	done
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) mre_banned.txt > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_DIR), each read back"

# the checks of the hand-off must fail on these inputs
handoff_bad = $(HANDOFF_WORK)/bad

handoff-bad-input-check: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/mre_top.v
	@rm -rf $(handoff_bad)
	@mkdir -p $(handoff_bad)/unreasoned $(handoff_bad)/raw/work
	@head -n 1000 $(HANDOFF_DIR)/mre.lef > $(handoff_bad)/mre.lef
	@sed 's/ -max 3.4 / -max 3.0 /' $(HANDOFF_DIR)/mre_func.sdc > $(handoff_bad)/mre_func.sdc
	@grep -v "^# bound rst_n to one core period" $(HANDOFF_DIR)/mre_func.sdc > $(handoff_bad)/unreasoned/mre_func.sdc
	@head -c 10000000 $(HANDOFF_DIR)/mre.gds > $(handoff_bad)/mre.gds
	@cp $(HANDOFF_DIR)/mre.lef $(handoff_bad)/raw/
	@cp $(HANDOFF_WORK)/mre_slow_raw.lib $(handoff_bad)/raw/mre_slow.lib
	@cp $(HANDOFF_WORK)/mre_top.v $(HANDOFF_WORK)/mre_func_view.sdc $(HANDOFF_WORK)/mre_slow_arcs.txt $(handoff_bad)/raw/work/
	@if python3 scripts/check_lef.py $(handoff_bad)/mre.lef $(HANDOFF_DIR)/mre.def $(HANDOFF_TECH_LEF) > /dev/null 2>&1; then \
	  echo "LEF check passed a truncated abstract"; exit 1; fi
	@if python3 scripts/check_lef.py $(HANDOFF_WORK)/mre_raw.lef $(HANDOFF_DIR)/mre.def $(HANDOFF_TECH_LEF) > /dev/null 2>&1; then \
	  echo "LEF check passed an abstract closed over the keep-out"; exit 1; fi
	@if python3 scripts/check_sdc.py $(handoff_bad)/mre_func.sdc $(SIGNOFF_CONFIG) $(HANDOFF_DIR)/mre.def > /dev/null 2>&1; then \
	  echo "SDC check passed a cut input budget"; exit 1; fi
	@if python3 scripts/check_sdc.py $(handoff_bad)/unreasoned/mre_func.sdc $(SIGNOFF_CONFIG) $(HANDOFF_DIR)/mre.def > /dev/null 2>&1; then \
	  echo "SDC check passed an exception without its reason"; exit 1; fi
	@if klayout -zz -r scripts/check_gds.py -rd gds_file=$(handoff_bad)/mre.gds -rd def_file=$(HANDOFF_DIR)/mre.def \
	  -rd top_cell=mre -rd layer_file=$(HANDOFF_LAYERS) > /dev/null 2>&1; then echo "GDS check passed a truncated GDS"; exit 1; fi
	@if $(handoff_env) HANDOFF_DIR=$(handoff_bad)/raw HANDOFF_CORNER=slow $(PNR) scripts/readback_top.tcl > /dev/null 2>&1; then \
	  echo "read-back passed the timing model as written, without the exception arcs edited"; exit 1; fi
	@echo "the hand-off checks failed on their bad inputs, as they must"

.PHONY: handoff handoff-bad-input-check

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
