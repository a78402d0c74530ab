BUILD := build
LANES ?= 2

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIBS := $(sort $(wildcard $(KIT)/sg13g2_stdcell/lib/*.lib))
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/mre_func.sdc
SDC_SHIFT := constraints/mre_shift.sdc
SDC_FILES := constraints/mre_common.sdc $(SDC_FUNC) $(SDC_SHIFT)

CELLS_DIR := $(BUILD)/cells
BANNED_LIST := $(CELLS_DIR)/banned.txt
SIGNOFF_CONFIG := signoff/mre.toml
SIGNOFF_RTL_CHECKS ?= lock,design,bench,coverage,mutants

.DEFAULT_GOAL := synth
.PHONY: release-defs cells synth synth-modules banned-check bad-input-check equiv-synth equiv-place scan-sim-placed power-sources clock-insertion clock-bad-input-check signoff-own bench ci signoff signoff-rtl signoff-early FORCE
FORCE:

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the hash of the input files and settings
# changes, so a stage that depends on FILE is redone for a change of content and never for a date.
# Each make writes a new file of its own, because the lanes of make ci check shared stamps at once.
define stamp
@mkdir -p $(dir $1)
@new=$1.new.$$$$; { sha256sum $2 | cut -d' ' -f1; echo '$3'; } | sha256sum > $$new; \
  if cmp -s $$new $1; then rm $$new; else mv $$new $1; fi
endef

include $(wildcard tools/*.mk)
-include flow/flow.mk
-include eco/eco.mk
-include mend/mend.mk
-include lp/lp.mk
-include l4/l4.mk
-include lp4/lp4.mk
FLOW_BUILD ?= $(BUILD)/flow
FLOW_FINAL ?= gds
PLACED_DB := $(FLOW_BUILD)/4_place_global.odb
PLACED_DEF := $(FLOW_BUILD)/4_place_global.def
PLACED_NETLIST := $(FLOW_BUILD)/4_place_global.v

# cell list
$(CELLS_DIR)/inputs.sha: FORCE
	$(call stamp,$@,scripts/cell_list.tcl $(STDCELL_LIBS),$(STDCELL_LIBS))

$(BANNED_LIST): $(CELLS_DIR)/inputs.sha
	tclsh scripts/cell_list.tcl $(CELLS_DIR) $(STDCELL_LIBS) > $(CELLS_DIR)/cell_list.log || { cat $(CELLS_DIR)/cell_list.log; exit 1; }
	@tail -n +$$(( $(words $(STDCELL_LIBS)) + 1 )) $(CELLS_DIR)/cell_list.log

cells: $(BANNED_LIST)

# banned cells in every netlist of the flow
banned-check: $(BANNED_LIST)
	tclsh scripts/banned_report.tcl $(BANNED_LIST) $(wildcard $(SYNTH_NETLIST) $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.def)

# both scripts must fail on these inputs
bad-input-check: $(BANNED_LIST)
	@if tclsh scripts/cell_list.tcl $(CELLS_DIR)/bad tests/cases/truncated_cells.lib; then echo "cell list accepted a truncated library"; exit 1; fi
	@if tclsh scripts/banned_report.tcl $(BANNED_LIST) tests/cases/banned_cells.v; then echo "report passed a netlist with banned cells"; exit 1; fi
	@echo "both scripts failed on their bad inputs, as they must"

# netlist of the globally placed block, and its equivalence with the rtl
$(PLACED_NETLIST): $(PLACED_DB)
	NETLIST_DB=$< NETLIST_VERILOG=$@ $(PNR) tools/write_netlist.tcl > $(FLOW_BUILD)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/write_netlist.log; exit 1; }

$(FLOW_BUILD)/equiv.sha: FORCE $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call stamp,$@,tools/equiv.sh tools/equiv.yaml tools/remove_port.tcl $(PLACED_NETLIST) $(RTL_FILES),lanes $(LANES) $(RTL_FILES) $(TOOL_VERSIONS))

$(FLOW_BUILD)/equiv.passed: $(FLOW_BUILD)/equiv.sha
	tools/equiv.sh $(FLOW_BUILD)/equiv $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(LANES) $(RTL_FILES)
	cp $< $@

equiv-place: $(FLOW_BUILD)/equiv.passed

# scan shift through the chains stitched after global placement
scan-sim-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PLACED_NETLIST)

# rtl checks of sign-off
signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_RTL_CHECKS)

# constraints and taps of the placed block
signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

bench: sim-bench

# every level to the layout, then the whole sign-off
# feed points of the ir drop analysis for each chip grid, from the final layout; the committed copies must match
POWER_GRIDS := 200 400 800 edges south

power-sources: $(FLOW_BUILD)/8_final.odb
	@for grid in $(POWER_GRIDS); do \
	  python3 scripts/power_sources.py --grid $$grid $(FLOW_BUILD)/8_final.def $(BUILD)/power_sources_$$grid.toml || exit 1; \
	  cmp -s $(BUILD)/power_sources_$$grid.toml signoff/mre_power_$$grid.toml \
	    || { echo "signoff/mre_power_$$grid.toml differs from the final layout's straps: copy $(BUILD)/power_sources_$$grid.toml"; exit 1; }; \
	done

# clock insertion delay and skew at the port registers of the final layout, one corner a session,
# on the flow's parasitics or, with CLOCK_PARASITICS set to sign-off's folder, on sign-off's
CLOCK_CORNERS := slow fast
CLOCK_OUT ?= $(FLOW_BUILD)/clock_insertion
CLOCK_PARASITICS ?=

clock-insertion: $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/7_route_timing.rpt
	@for corner in $(CLOCK_CORNERS); do \
	  spef=$(FLOW_BUILD)/7_route_$$corner.spef; \
	  if [ -n "$(CLOCK_PARASITICS)" ]; then spef=$$(ls $(CLOCK_PARASITICS)/$${corner}_*.spef) || exit 1; fi; \
	  $(flow_env) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_REPORT=$(CLOCK_OUT)_$$corner.rpt \
	    CLOCK_ARRIVALS=$(CLOCK_OUT)_$$corner.tsv $(PNR) scripts/clock_insertion.tcl > $(CLOCK_OUT)_$$corner.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $(CLOCK_OUT)_$$corner.log | grep -q '^clock insertion: passed'; then \
	    cat $(CLOCK_OUT)_$$corner.rpt; \
	  else tail -n 5 $(CLOCK_OUT)_$$corner.log; exit 1; fi; \
	done

# the clock script must fail on a truncated database and on clocks that reach no register
clock-bad-input-check: $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/7_route_timing.rpt
	@mkdir -p $(FLOW_BUILD)/bad
	@head -c 65536 $(FLOW_BUILD)/8_final.odb > $(FLOW_BUILD)/bad/8_final.odb
	@ln -sf $(abspath $(FLOW_BUILD))/7_route_slow.spef $(FLOW_BUILD)/bad/7_route_slow.spef
	@if $(flow_env) FLOW_BUILD=$(FLOW_BUILD)/bad CLOCK_CORNER=slow CLOCK_REPORT=$(FLOW_BUILD)/bad/clock_insertion.rpt \
	  $(PNR) scripts/clock_insertion.tcl > $(FLOW_BUILD)/bad/clock_truncated.log 2>&1; then \
	  echo "clock insertion passed a truncated database"; exit 1; fi
	@tail -n 1 $(FLOW_BUILD)/bad/clock_truncated.log
	@if $(flow_env) FLOW_SDC=tests/cases/virtual_clocks.sdc FLOW_SDC_SHIFT=tests/cases/virtual_clocks.sdc CLOCK_CORNER=slow \
	  CLOCK_REPORT=$(FLOW_BUILD)/bad/clock_insertion.rpt $(PNR) scripts/clock_insertion.tcl > $(FLOW_BUILD)/bad/clock_virtual.log 2>&1; then \
	  echo "clock insertion passed clocks that reach no register"; exit 1; fi
	@tail -n 1 $(FLOW_BUILD)/bad/clock_virtual.log
	@echo "the clock script failed on both bad inputs, as it must"

# macro power counted at the workload's clock edges, beside sign-off's figure; it reads
# sign-off's power folder, so it runs after sign-off
.PHONY: macro-power macro-power-bad-input-check
$(POWER_BUILD)/base/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/*) $(MACRO_TRACE),base)

$(POWER_BUILD)/base/workload.vcd: $(POWER_BUILD)/base/inputs.sha
	$(call macro_waveform,$(RTL_FILES),.,$(POWER_BUILD)/base)

macro-power: $(POWER_BUILD)/base/workload.vcd
	$(call macro_power,$<,$(MACRO_POWER_SIGNOFF)/mre,$(POWER_BUILD)/base)

# the count must give the known power of a small pattern, and refuse each of its bad copies
MACRO_FIXTURE_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
macro-power-bad-input-check: scripts/macro_power.py tests/power/fixture.py
	@fixture=$(POWER_BUILD)/fixture; mkdir -p $$fixture; \
	python3 tests/power/fixture.py $$fixture $(MACRO_FIXTURE_LIB) || exit 1; \
	python3 scripts/macro_power.py --vcd $$fixture/good.vcd --signoff $$fixture/good --period-ns 8.474 \
	  --json $$fixture/good.json > $$fixture/good.log 2>&1 || { cat $$fixture/good.log; exit 1; }; \
	python3 -c "import json, sys; counted = json.load(open('$$fixture/good.json'))['instances']['u_table.u_macro']['own_clock_mw']; \
	  expected = json.load(open('$$fixture/expected.json'))['own_clock_mw']; \
	  print(f'good pattern: {counted:.6f} mW counted, {expected:.6f} mW expected'); sys.exit(abs(counted - expected) > 1e-9)" \
	  || { echo "the count misses the known pattern"; exit 1; }; \
	for case in "good.vcd bad_condition unparsed" "missing_pin.vcd good not.in.the.waveform" "short.vcd good before.the.workload"; do \
	  set -- $$case; \
	  if python3 scripts/macro_power.py --vcd $$fixture/$$1 --signoff $$fixture/$$2 --period-ns 8.474 > $$fixture/bad.log 2>&1; then \
	    echo "the count passed a bad input ($$1, $$2)"; exit 1; fi; \
	  grep -q "FAILED: .*$$3" $$fixture/bad.log || { echo "the count failed on $$1 for another reason:"; cat $$fixture/bad.log; exit 1; }; \
	  tail -n 1 $$fixture/bad.log; \
	done; \
	echo "the macro power count failed on all three bad inputs, as it must"

# the project's own checks of the final layout
SIGNOFF_OWN := power-sources banned-check hold-share utilization scan-sim xcheck xcheck-netlist sim-latency

signoff-own:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/own_$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step passed"; \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; tail -n 20 $(BUILD)/own_$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The DEFs of releases 1.0, 1.1, 2.0, 1.3 and 2.2 must equal those of runs 13, 18, 31, 48 and 51,
# since the switches of the later releases sit in scripts that the earlier ones read too. The
# check needs all five layouts, so make signoff runs it after 2.2's sign-off.
release-defs:
	sha256sum -c runs/release_defs.sha256

signoff: $(FLOW_FINAL)
	$(MAKE) --no-print-directory signoff-own
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory macro-power
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-lp
	$(MAKE) --no-print-directory signoff-l4
	$(MAKE) --no-print-directory signoff-lp4
	$(MAKE) --no-print-directory release-defs

# every ci step runs, and the run fails if any of them failed
CI_STEPS := cells signoff-rtl xcheck synth place-global banned-check equiv-place scan-sim-placed signoff-early check-floorplan \
  eco-signoff-rtl lp-signoff-rtl lp-gating-check lp-place-global lp-signoff-early lp-check-floorplan lp-chain-ends-placed lp-bad-input-check \
  lp-gds lp-handoff-bad-input-check \
  l4-signoff-rtl l4-case-compare l4-gating-check l4-place-global l4-signoff-early l4-check-floorplan l4-bad-input-check \
  macro-power-bad-input-check \
  lp4-signoff-rtl lp4-case-compare lp4-gating-check lp4-gating-equiv lp4-place-global lp4-signoff-early lp4-check-floorplan \
  lp4-side-by-side-bad-input lp4-random-starts-bad-input \
  lp-worst-frames lp-reset-race lp4-worst-frames lp4-reset-race mend-bad-input

# The cell list and the five patched source copies are read by several lanes, so they are built
# before the lanes start. The lanes then run side by side, each one its steps in order. Every call
# of a release's synthesis, layout stages or early sign-off checks its stamps and digests again,
# so these stay in the release's own lane, and signoff-rtl stays with signoff-early because both
# write sign-off's folder build/signoff/mre. Where a copy failed, every lane would start to build
# it again, so the lanes then run one after another.
CI_FIRST := cells
CI_LANES := lp base l4 lp4 checks sims mend before
CI_LANE_lp := lp-gating-check lp-place-global lp-signoff-early lp-check-floorplan lp-chain-ends-placed lp-bad-input-check \
  lp-gds lp-handoff-bad-input-check
CI_LANE_base := synth place-global banned-check equiv-place scan-sim-placed signoff-early check-floorplan signoff-rtl xcheck
CI_LANE_l4 := l4-gating-check l4-place-global l4-signoff-early l4-check-floorplan l4-bad-input-check l4-signoff-rtl \
  l4-case-compare
CI_LANE_lp4 := lp4-gating-check lp4-place-global lp4-signoff-early lp4-check-floorplan lp4-signoff-rtl lp4-case-compare
CI_LANE_checks := lp4-gating-equiv eco-signoff-rtl lp-signoff-rtl macro-power-bad-input-check
CI_LANE_sims := lp4-random-starts-bad-input lp4-side-by-side-bad-input
CI_LANE_mend := lp-worst-frames lp-reset-race lp4-worst-frames lp4-reset-race
CI_LANE_before := mend-bad-input

ci_placed = $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
ci_unplaced = $(filter-out $(ci_placed),$(CI_STEPS))
ci_unknown = $(filter-out $(CI_STEPS),$(ci_placed))
ci_repeated = $(foreach step,$(sort $(ci_placed)),$(if $(word 2,$(filter $(step),$(ci_placed))),$(step)))

# step NAME and lane NAMES, in the shell of the recipe, run steps with their logs and results in build/ci
define ci_step
step() { \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$1 > $(BUILD)/ci/$$1.log 2>&1; then result=passed; else result=FAILED; fi; \
  echo $$result > $(BUILD)/ci/$$1.result; \
  echo "$$1 $$result in $$(( $$(date +%s) - start )) s"; \
}; \
lane() { for name in "$$@"; do step $$name; done; }
endef

ci:
	@$(if $(strip $(ci_unplaced) $(ci_unknown) $(ci_repeated)),echo "ci: each of CI_STEPS must be in exactly one lane \
	  (in none: $(or $(strip $(ci_unplaced)),-), not a step: $(or $(strip $(ci_unknown)),-), \
	  twice: $(or $(strip $(ci_repeated)),-))"; exit 1)
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.result
	@$(ci_step); \
	began=$$(date +%s); sources=passed; \
	lane $(CI_FIRST) & \
	$(MAKE) --no-print-directory -j 5 eco-src l4-src lp4-src lp-src l4m-src > $(BUILD)/ci/sources.log 2>&1 || sources=FAILED; \
	wait; \
	echo "source copies $$sources in $$(( $$(date +%s) - began )) s"; \
	[ $$sources = passed ] || { tail -n 20 $(BUILD)/ci/sources.log; echo "the lanes run one after another"; }; \
	$(foreach lane,$(CI_LANES),echo "lane $(lane): $(strip $(CI_LANE_$(lane)))";) \
	$(foreach lane,$(CI_LANES),lane $(CI_LANE_$(lane)) & [ $$sources = passed ] || wait;) \
	wait; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
	  if [ "$$(cat $(BUILD)/ci/$$name.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  if [ -f $(BUILD)/ci/$$name.result ]; then echo "== $$name FAILED, last lines of $(BUILD)/ci/$$name.log"; \
	    tail -n 40 $(BUILD)/ci/$$name.log; \
	  else echo "== $$name did not run"; fi; \
	done; \
	echo "all steps done in $$(( $$(date +%s) - began )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$sources = passed ]
