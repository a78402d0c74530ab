# release 2.0: the four-lane derivative, a new layout of the ECO's RTL with LANES = 4
# Its copy of the sources takes the ECO's patches and then its own (L4_PATCHES, in order),
# and the cases are made again by the copied model. Synthesis runs with the switches of release
# 1.2, and the layout stages as the variant lp with the derivative's own settings on top.

L4_BUILD := $(BUILD)/l4
L4_SRC := $(L4_BUILD)/src
L4_PATCHES := l4/lanes.patch l4/triangulation.patch l4/power.patch
L4_RTL_FILES := $(patsubst rtl/%,$(L4_SRC)/rtl/%,$(RTL_FILES))
L4_DESIGN := $(L4_BUILD)/design.json
L4_CONFIG := signoff/mre_l4.toml
L4_SYNTH_DIR := $(L4_BUILD)/synth
L4_SYNTH_NETLIST := $(L4_SYNTH_DIR)/mre.v
L4_FLOW := $(L4_BUILD)/flow
.PHONY: l4-src l4-case-compare l4-case-compare-bad-input l4-signoff-rtl l4-synth l4-lanes l4-frame-split \
  eco-frame-split frame-split-bad-input

# the lane count is the default of the copied top, which sign-off elaborates
l4_lanes = $(shell sed -n 's/^  parameter int LANES = \([0-9]*\)$$/\1/p' $(L4_SRC)/rtl/mre.sv)

# patched copy of the frozen sources, with its cases made again by the patched model
$(L4_BUILD)/src.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(L4_PATCHES) $(ECO_COPIED_FILES) scripts/eco_design.py,$(ECO_COPIED))

$(L4_DESIGN): $(L4_BUILD)/src.sha
	rm -rf $(L4_SRC)
	mkdir -p $(L4_SRC)/tests
	cp -r rtl tb model design.json $(L4_SRC)/
	cp -r tests/cases $(L4_SRC)/tests/
	for patch in $(ECO_PATCHES) $(L4_PATCHES); do patch -p1 -s -d $(L4_SRC) < $$patch || exit 1; done
	python3 $(L4_SRC)/model/gen_cases.py > $(L4_BUILD)/gen_cases.log 2>&1 || { tail -n 20 $(L4_BUILD)/gen_cases.log; exit 1; }
	python3 scripts/eco_design.py $(L4_SRC)/design.json $(L4_SRC) $@

l4-src: $(L4_DESIGN)

l4-lanes: $(L4_DESIGN)
	@test "$(l4_lanes)" = 4 || { echo "the copied top declares LANES = '$(l4_lanes)', not 4"; exit 1; }
	@echo "the copied top declares LANES = $(l4_lanes)"

# The cases of the derivative must equal the ECO copy's but for the ID word that reads back.
L4_CASE_IDS := --reference-id 4D520202 --derivative-id 4D520204

l4-case-compare: $(L4_DESIGN) $(ECO_DESIGN)
	@python3 scripts/case_compare.py $(ECO_SRC)/tests/cases $(L4_SRC)/tests/cases $(L4_CASE_IDS)

# one changed output word must fail the compare
l4-case-compare-bad-input: $(L4_DESIGN) $(ECO_DESIGN)
	@rm -rf $(L4_BUILD)/bad/cases
	@mkdir -p $(L4_BUILD)/bad
	@cp -r $(L4_SRC)/tests/cases $(L4_BUILD)/bad/cases
	@python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().split('\\n'); \
	  lines[4] = lines[4][:-1] + ('0' if lines[4][-1] != '0' else '1'); open(path, 'w').write('\\n'.join(lines))" \
	  $(L4_BUILD)/bad/cases/workload.expect
	@if cmp -s $(L4_SRC)/tests/cases/workload.expect $(L4_BUILD)/bad/cases/workload.expect; then \
	  echo "the bad input is no different from the case"; exit 1; fi
	@if python3 scripts/case_compare.py $(ECO_SRC)/tests/cases $(L4_BUILD)/bad/cases $(L4_CASE_IDS); then \
	  echo "case compare passed a changed output word"; exit 1; fi
	@echo "the case compare failed on a changed output word, as it must"

# Split of the workload's worst frame into search, line bubbles, boundary waits and drain, by a
# monitor around the bench, on a patched copy of the sources. The terms must add up to the
# bench's frame figure.
define frame_split
@mkdir -p $(2)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  -j 4 -I$(1)/tb --top-module frame_split --Mdir $(2)/verilator -o bench \
  $(SIM_MODELS) $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)) $(1)/tb/mre_tb.sv l4/frame_split.sv \
  > $(2)/verilator.log 2>&1 || { tail -n 30 $(2)/verilator.log; exit 1; }
$(2)/verilator/bench +verilator+seed+1 +test=workload +cases=$(1)/tests/cases +period_ns=$(BENCH_PERIOD) \
  +split_log=$(2)/workload.split > $(2)/workload.log 2>&1
python3 scripts/frame_split.py $(2)/workload.split $(2)/workload.log | tee $(2)/split.txt
endef

l4-frame-split: $(L4_DESIGN)
	$(call frame_split,$(L4_SRC),$(L4_BUILD)/split)

eco-frame-split: $(ECO_DESIGN)
	$(call frame_split,$(ECO_SRC),$(ECO_BUILD)/split)

# the split must fail on a record with one state line taken out
frame-split-bad-input: l4-frame-split
	@sed '/^tri 0 search PRODUCTS /d' $(L4_BUILD)/split/workload.split > $(L4_BUILD)/split/bad.split
	@if cmp -s $(L4_BUILD)/split/workload.split $(L4_BUILD)/split/bad.split; then echo "no line to take out"; exit 1; fi
	@if python3 scripts/frame_split.py $(L4_BUILD)/split/bad.split > $(L4_BUILD)/split/bad.txt 2>&1; then \
	  echo "frame split passed a record with a line taken out"; exit 1; fi
	@tail -n 1 $(L4_BUILD)/split/bad.txt
	@echo "the frame split failed on its bad input, as it must"

# rtl checks of release 2.0's sign-off on the four-lane copy
l4-signoff-rtl: $(L4_DESIGN)
	signoff run $(L4_CONFIG) --only lock,design,bench --out $(L4_BUILD)/signoff_rtl

# synthesis of the four-lane copy with inferred clock gates, as for release 1.2
l4-synth: l4-lanes
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(L4_SYNTH_DIR) RTL_FILES="$(L4_RTL_FILES)" LANES=$(l4_lanes) \
	  SYNTH_ARGS="gating on gating_except $(LP_GATING_EXCEPT)" SYNTH_INPUTS=$(LP_GATING_EXCEPT)
	@grep -h "SEQ-011" $(L4_SYNTH_DIR)/synth.log

# layout stages, as the variant lp with the derivative's settings
l4_make = $(MAKE) --no-print-directory FLOW_BUILD=$(L4_FLOW) FLOW_NETLIST=$(L4_SYNTH_NETLIST) FLOW_VARIANT=lp \
  FLOW_DERIVATIVE=l4 FLOW_SDC_CAPTURE=constraints/mre_capture.sdc
l4_env = $(flow_env) FLOW_BUILD=$(L4_FLOW) FLOW_NETLIST=$(L4_SYNTH_NETLIST) FLOW_VARIANT=lp FLOW_DERIVATIVE=l4 \
  FLOW_SDC_CAPTURE=constraints/mre_capture.sdc
.PHONY: l4-place-global l4-place l4-gds l4-check-floorplan l4-signoff-early l4-lane-report l4-picture \
  l4-gating-check l4-chain-ends-placed l4-bad-input-check l4-own signoff-l4 l4-power-split

l4-gating-check: l4-synth
	@python3 scripts/gating_check.py $(L4_SYNTH_NETLIST) --synthesis

l4-place-global: l4-synth
	@$(l4_make) place-global

l4-place: l4-synth
	@$(l4_make) place

l4-gds: l4-synth
	@$(l4_make) gds
	@python3 scripts/gating_check.py $(L4_FLOW)/8_final.v

l4-check-floorplan: l4-synth
	@$(l4_make) check-floorplan

l4-picture: l4-gds
	@$(l4_make) final

# constraints and taps of the placed block
l4-signoff-early: l4-place-global
	signoff run $(L4_CONFIG) --early $(L4_FLOW)/4_place_global.def --out $(L4_BUILD)/signoff_early

# lanes in their region and out of the channels, slack at their registers, and the trial
# global route's guide density over the bank column, the channels and their east mouths
L4_LANE_REPORT := $(L4_BUILD)/lanes/lane_report.txt
L4_GUIDE_AREAS := --area "bank column" 67.68 7.56 753.17 1602.72 --area "banks 2 and 1" 67.68 583.48 753.17 1026.80 \
  --area "channel A" 67.68 227.33 753.17 583.48 --area "channel B" 67.68 1026.80 753.17 1382.95 \
  --area "east mouth A" 713.17 227.33 793.17 583.48 --area "east mouth B" 713.17 1026.80 793.17 1382.95 \
  --area "lane region" 775 230 1250 880 --area "core" 7.68 7.56 2408.16 1602.72

l4-lane-report: l4-place
	@mkdir -p $(dir $(L4_LANE_REPORT))
	@$(l4_env) LANE_REPORT_THREADS=4 LANE_REPORT_DB=$(L4_FLOW)/5_place.odb LANE_REPORT=$(L4_LANE_REPORT) \
	  $(PNR) scripts/lane_report.tcl > $(L4_LANE_REPORT).log 2>&1 || { tail -n 20 $(L4_LANE_REPORT).log; exit 1; }
	@cat $(L4_LANE_REPORT)
	@grep "GRT-9010\|GRT-0096" $(L4_LANE_REPORT).log || true
	@python3 scripts/guide_usage.py $(L4_LANE_REPORT).guides $(HANDOFF_TECH_LEF) $(L4_GUIDE_AREAS)
	@python3 scripts/unit_picture.py $(L4_FLOW)/5_place.def $(dir $(L4_LANE_REPORT))units.png \
	  --names $(L4_LANE_REPORT).names --unit 'group=^u_group\.' --unit 'triangulation=^u_tri\.' \
	  --unit 'line unit=^u_line\.' --unit 'track=^u_track\.' --box 775,230,1250,880 --width 1200 \
	  $(foreach macro,$(KIT_MACROS),--lef $(KIT_MACRO_DIR)/lef/$(macro).lef)

# chain 5's ends and the chain lengths, on the chains stitched after global placement
l4-chain-ends-placed: l4-place-global
	@$(l4_make) $(L4_FLOW)/4_place_global.v
	@mkdir -p $(L4_BUILD)/placed
	@python3 scripts/scan_chains.py $(L4_FLOW)/4_place_global.v --order $(L4_BUILD)/placed/chains.txt \
	  --plusargs $(L4_BUILD)/placed/chains.args | tail -n 1
	@python3 scripts/chain_ends.py $(L4_BUILD)/placed/chains.txt 5 'u_apb.apb_rdata[19]$$_DFF_PP0_' \
	  'u_apb.apb_rdata[1]$$_DFF_PP0_'

# the project's own checks of the 2.0 layout, as for release 1.2
L4_OWN_BUILD := $(L4_BUILD)/own
L4_OWN := lp-pins l4-power-sources l4-banned-check l4-hold-share l4-utilization l4-scan-sim l4-xcheck \
  l4-xcheck-netlist l4-sim-latency l4-gating-final l4-chain-ends l4-case-compare
.PHONY: $(L4_OWN)

l4-power-sources: $(L4_FLOW)/8_final.odb
	@for grid in $(POWER_GRIDS); do \
	  python3 scripts/power_sources.py --grid $$grid $(L4_FLOW)/8_final.def $(L4_BUILD)/power_sources_$$grid.toml || exit 1; \
	  cmp -s $(L4_BUILD)/power_sources_$$grid.toml signoff/mre_power_$$grid.toml \
	    || { echo "signoff/mre_power_$$grid.toml differs from the 2.0 layout's straps"; exit 1; }; \
	done

l4-banned-check: $(BANNED_LIST) $(L4_FLOW)/8_final.odb
	tclsh scripts/banned_report.tcl $(BANNED_LIST) $(L4_SYNTH_NETLIST) $(wildcard $(L4_FLOW)/*.v $(L4_FLOW)/*.def)

l4-hold-share: $(L4_FLOW)/8_final.odb
	@$(l4_make) hold-share

l4-utilization: $(L4_FLOW)/8_final.odb
	@$(l4_make) utilization

l4-scan-sim: $(L4_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(L4_FLOW)/8_final.v OWN_BUILD=$(L4_OWN_BUILD)

l4-xcheck: $(L4_DESIGN)
	@$(MAKE) --no-print-directory xcheck RTL_FILES="$(L4_RTL_FILES)" OWN_BUILD=$(L4_OWN_BUILD)

l4-xcheck-netlist: $(L4_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(L4_FLOW)/8_final.v OWN_BUILD=$(L4_OWN_BUILD)

l4-sim-latency: $(L4_DESIGN)
	@$(MAKE) --no-print-directory sim-latency RTL_FILES="$(L4_RTL_FILES)" SIM_BUILD=$(L4_BUILD)/tb

l4-gating-final: $(L4_FLOW)/8_final.odb
	@python3 scripts/gating_check.py $(L4_FLOW)/8_final.v

l4-chain-ends: l4-scan-sim
	@python3 scripts/chain_ends.py $(L4_OWN_BUILD)/scan/chains.txt 5 'u_apb.apb_rdata[19]$$_DFF_PP0_' \
	  'u_apb.apb_rdata[1]$$_DFF_PP0_'

l4-own:
	@mkdir -p $(L4_BUILD)
	@passed=0; failed=0; \
	for step in $(L4_OWN); do \
	  if $(MAKE) --no-print-directory $$step > $(L4_BUILD)/own_$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step passed"; \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; tail -n 20 $(L4_BUILD)/own_$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# both checks of the derivative must fail on these inputs, beside release 1.2's
l4-bad-input-check: l4-chain-ends-placed l4-case-compare-bad-input
	@if python3 scripts/gating_check.py $(L4_SYNTH_NETLIST) > /dev/null; then \
	  echo "gating check passed test enables that are not on scan_en"; exit 1; fi
	@if python3 scripts/chain_ends.py $(L4_BUILD)/placed/chains.txt 5 'u_apb.apb_rdata[1]$$_DFF_PP0_' \
	  'u_apb.apb_rdata[19]$$_DFF_PP0_' > /dev/null; then echo "chain ends passed swapped ends"; exit 1; fi
	@echo "the checks of the derivative failed on their bad inputs, as they must"

# power split of the 2.0 layout, from its sign-off's power run
l4-power-split:
	@python3 scripts/power_split.py $(BUILD)/signoff/mre-l4 $(L4_FLOW)/8_final.v $(L4_BUILD)/power_split.txt

# the sign-off of release 2.0, after those of 1.0, 1.1 and 1.2
signoff-l4: l4-gds
	$(MAKE) --no-print-directory l4-own
	signoff run $(L4_CONFIG)
	$(MAKE) --no-print-directory l4-macro-power

.PHONY: l4-macro-power
$(POWER_BUILD)/l4/inputs.sha: FORCE
	$(call stamp,$@,$(L4_BUILD)/src.sha $(MACRO_TRACE),l4)

$(POWER_BUILD)/l4/workload.vcd: $(POWER_BUILD)/l4/inputs.sha $(L4_DESIGN)
	$(call macro_waveform,$(L4_RTL_FILES),$(L4_SRC),$(POWER_BUILD)/l4)

l4-macro-power: $(POWER_BUILD)/l4/workload.vcd
	$(call macro_power,$<,$(MACRO_POWER_SIGNOFF)/mre-l4,$(POWER_BUILD)/l4)

# insertion delay and skew at the port registers of 2.0, one corner a session
.PHONY: l4-clock-insertion l4-handoff
l4-clock-insertion: $(L4_FLOW)/8_final.odb
	@$(l4_make) clock-insertion

# hand-off views of release 2.0 at level 2, from its layout as it stands (run make l4-gds
# first); its pins and functional arcs must equal 1.1's, as those of 1.2 do
L4_HANDOFF := $(L4_BUILD)/handoff
L4_HANDOFF_TABLES := integration_pins_2_0.inc integration_arcs_2_0.inc integration_arcs_shift_2_0.inc \
  integration_arcs_capture_2_0.inc
l4_handoff_options = --no-print-directory FLOW_BUILD=$(L4_FLOW) FLOW_NETLIST=$(L4_SYNTH_NETLIST) FLOW_VARIANT=lp \
  FLOW_DERIVATIVE=l4 FLOW_SDC_CAPTURE=constraints/mre_capture.sdc HANDOFF_DIR=$(L4_HANDOFF) \
  HANDOFF_MODES="func shift capture" HANDOFF_TABLES="$(L4_HANDOFF_TABLES)" HANDOFF_CAPTURE=1 HANDOFF_RELEASE=2_0 \
  HANDOFF_TARGET=l4-handoff HANDOFF_LEVEL=2 SIGNOFF_CONFIG=$(L4_CONFIG) \
  $(addprefix -o $(L4_FLOW)/,8_final.sum 7_route.odb 7_route_timing.rpt gds.sum)

l4-handoff:
	@test -f $(L4_FLOW)/mre.gds || { echo "l4 hand-off: no $(L4_FLOW)/mre.gds, run make l4-gds first"; exit 1; }
	@$(MAKE) $(l4_handoff_options) handoff
	@for table in pins arcs; do \
	  sed 1d doc/integration_$${table}_1_1.inc > $(L4_HANDOFF)/work/integration_$${table}_1_1.rows; \
	  if sed 1d $(L4_HANDOFF)/work/integration_$$table.inc | cmp -s - $(L4_HANDOFF)/work/integration_$${table}_1_1.rows; then \
	    echo "integration_$${table}_2_0.inc: rows equal to release 1.1"; \
	  else echo "integration_$${table}_2_0.inc: rows differ from release 1.1"; exit 1; fi; \
	done
