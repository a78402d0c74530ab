# release 1.3: the two-lane part, the 1.1 block laid out again for power with clock gates inferred
# at synthesis (as release 1.2), on the ECO's copy with the mends. Synthesis and the layout stages
# run with the switches of this part (gating on, and the flow variant lp), which the release flow
# and the ECO stages never set, in folders of their own.

LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_DESIGN := $(LP_BUILD)/design.json
LP_PATCHES = $(ECO_PATCHES) l4/triangulation.patch $(MEND_PATCHES)
LP_SYNTH_DIR := $(LP_BUILD)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/mre.v
LP_FLOW := $(LP_BUILD)/flow
LP_GATING_EXCEPT := lp/gating_except.txt
LP_CONFIG := signoff/mre_lp.toml
lp_make = $(MAKE) --no-print-directory FLOW_BUILD=$(LP_FLOW) FLOW_NETLIST=$(LP_SYNTH_NETLIST) FLOW_VARIANT=lp \
  FLOW_SDC=$(MEND_SDC_FUNC) FLOW_SDC_CAPTURE=constraints/mre_capture.sdc
lp_env = $(flow_env) FLOW_BUILD=$(LP_FLOW) FLOW_NETLIST=$(LP_SYNTH_NETLIST) FLOW_VARIANT=lp \
  FLOW_SDC=$(MEND_SDC_FUNC) FLOW_SDC_CAPTURE=constraints/mre_capture.sdc
.PHONY: lp-src lp-synth lp-place-global lp-place lp-gds lp-check-floorplan lp-signoff-early lp-signoff-rtl lp-own \
  signoff-lp lp-gating-check lp-power-split lp-picture lp-bad-input-check lp-chain-ends-placed lp-clock-insertion lp-handoff

# patched copy of the frozen sources, with its cases made again by the patched model
$(LP_BUILD)/src.sha: FORCE
	$(call stamp,$@,$(LP_PATCHES) $(ECO_COPIED_FILES) scripts/eco_design.py,$(ECO_COPIED))

$(LP_DESIGN): $(LP_BUILD)/src.sha
	$(call patched_copy,$(LP_BUILD),$(LP_PATCHES))

lp-src: $(LP_DESIGN)

# synthesis of the patched rtl with inferred clock gates
lp-synth: $(LP_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(call mend_rtl,$(LP_BUILD))" \
	  SDC_FUNC=$(MEND_SDC_FUNC) SYNTH_ARGS="gating on gating_except $(LP_GATING_EXCEPT)" SYNTH_INPUTS=$(LP_GATING_EXCEPT)
	@grep -h "SEQ-011" $(LP_SYNTH_DIR)/synth.log

# no inferred gate behind another gate, and every gate's test enable on scan_en once stitched
lp-gating-check: lp-synth
	@python3 scripts/gating_check.py $(LP_SYNTH_NETLIST) --synthesis

# layout stages, as far as each target goes
lp-place-global: lp-synth
	@$(lp_make) place-global

lp-place: lp-synth
	@$(lp_make) place

lp-gds: lp-synth
	@$(lp_make) gds
	@python3 scripts/gating_check.py $(LP_FLOW)/8_final.v

lp-check-floorplan: lp-synth
	@$(lp_make) check-floorplan

# constraints and taps of the placed block
lp-signoff-early: lp-place-global
	signoff run $(LP_CONFIG) --early $(LP_FLOW)/4_place_global.def --out $(LP_BUILD)/signoff_early

# rtl checks of the part's sign-off on the patched copy
lp-signoff-rtl: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP_BUILD)/signoff_rtl

# the project's own checks of the 1.3 layout, as for release 1.0
LP_OWN_BUILD := $(LP_BUILD)/own
LP_OWN := lp-pins lp-power-sources lp-banned-check lp-hold-share lp-utilization lp-scan-sim lp-xcheck-netlist \
  lp-gating-final lp-chain-ends lp-worst-frames lp-reset-race
.PHONY: $(LP_OWN)

# the committed pin table equals the one generated from release 1.1's DEF
lp-pins: $(ECO_FLOW)/8_final.def
	@mkdir -p $(LP_BUILD)
	@python3 scripts/pin_positions.py $(ECO_FLOW)/8_final.def $(LP_BUILD)/pins_1_1.tcl
	@cmp -s $(LP_BUILD)/pins_1_1.tcl lp/pins_1_1.tcl \
	  || { echo "lp/pins_1_1.tcl differs from release 1.1's pins: copy $(LP_BUILD)/pins_1_1.tcl"; exit 1; }

lp-power-sources: $(LP_FLOW)/8_final.odb
	@for grid in $(POWER_GRIDS); do \
	  python3 scripts/power_sources.py --grid $$grid $(LP_FLOW)/8_final.def $(LP_BUILD)/power_sources_$$grid.toml || exit 1; \
	  cmp -s $(LP_BUILD)/power_sources_$$grid.toml signoff/mre_power_$$grid.toml \
	    || { echo "signoff/mre_power_$$grid.toml differs from the 1.3 layout's straps"; exit 1; }; \
	done

lp-banned-check: $(BANNED_LIST) $(LP_FLOW)/8_final.odb
	tclsh scripts/banned_report.tcl $(BANNED_LIST) $(LP_SYNTH_NETLIST) $(wildcard $(LP_FLOW)/*.v $(LP_FLOW)/*.def)

lp-hold-share: $(LP_FLOW)/8_final.odb
	@$(lp_make) hold-share

lp-utilization: $(LP_FLOW)/8_final.odb
	@$(lp_make) utilization

lp-scan-sim: $(LP_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LP_FLOW)/8_final.v OWN_BUILD=$(LP_OWN_BUILD)

lp-xcheck-netlist: $(LP_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(LP_FLOW)/8_final.v OWN_BUILD=$(LP_OWN_BUILD)

lp-gating-final: $(LP_FLOW)/8_final.odb
	@python3 scripts/gating_check.py $(LP_FLOW)/8_final.v

# chain 5 starts and ends on the flops that start and end it in release 1.1
lp-chain-ends: lp-scan-sim
	@python3 scripts/chain_ends.py $(LP_OWN_BUILD)/scan/chains.txt 5 'u_apb.apb_rdata[19]$$_DFF_PP0_' \
	  'u_apb.apb_rdata[1]$$_DFF_PP0_'

lp-own:
	@mkdir -p $(LP_BUILD)
	@passed=0; failed=0; \
	for step in $(LP_OWN); do \
	  if $(MAKE) --no-print-directory $$step > $(LP_BUILD)/own_$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step passed"; \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; tail -n 20 $(LP_BUILD)/own_$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# power split of the 1.3 layout, from its sign-off's power run
lp-power-split:
	@python3 scripts/power_split.py $(BUILD)/signoff/mre-lp $(LP_FLOW)/8_final.v $(LP_BUILD)/power_split.txt

# the sign-off of release 1.3, after those of 1.0 and 1.1
signoff-lp: lp-gds
	$(MAKE) --no-print-directory lp-own
	signoff run $(LP_CONFIG)
	$(MAKE) --no-print-directory lp-macro-power

.PHONY: lp-macro-power
$(POWER_BUILD)/lp/inputs.sha: FORCE
	$(call stamp,$@,$(LP_BUILD)/src.sha $(MACRO_TRACE),lp)

$(POWER_BUILD)/lp/workload.vcd: $(POWER_BUILD)/lp/inputs.sha $(LP_DESIGN)
	$(call macro_waveform,$(call mend_rtl,$(LP_BUILD)),$(LP_SRC),$(POWER_BUILD)/lp)

lp-macro-power: $(POWER_BUILD)/lp/workload.vcd
	$(call macro_power,$<,$(MACRO_POWER_SIGNOFF)/mre-lp,$(POWER_BUILD)/lp)

lp-picture: lp-gds
	@$(lp_make) final

# chain 5's ends and the chain lengths, on the chains stitched after global placement
lp-chain-ends-placed: lp-place-global
	@$(lp_make) $(LP_FLOW)/4_place_global.v
	@mkdir -p $(LP_BUILD)/placed
	@python3 scripts/scan_chains.py $(LP_FLOW)/4_place_global.v --order $(LP_BUILD)/placed/chains.txt \
	  --plusargs $(LP_BUILD)/placed/chains.args | tail -n 1
	@python3 scripts/chain_ends.py $(LP_BUILD)/placed/chains.txt 5 'u_apb.apb_rdata[19]$$_DFF_PP0_' \
	  'u_apb.apb_rdata[1]$$_DFF_PP0_'

# both checks of the part must fail on these inputs: a netlist whose inferred gates still
# have their test enables tied, and a chain table whose chain 5 is asked to end elsewhere
lp-bad-input-check: lp-chain-ends-placed
	@if python3 scripts/gating_check.py $(LP_SYNTH_NETLIST) > /dev/null; then \
	  echo "gating check passed test enables that are not on scan_en"; exit 1; fi
	@if python3 scripts/chain_ends.py $(LP_BUILD)/placed/chains.txt 5 'u_apb.apb_rdata[1]$$_DFF_PP0_' \
	  'u_apb.apb_rdata[19]$$_DFF_PP0_' > /dev/null; then echo "chain ends passed swapped ends"; exit 1; fi
	@echo "both checks failed on their bad inputs, as they must"

# insertion delay at the port registers of 1.3 and, beside it, of 1.1 (the ECO's database with
# its last extraction, which the final stage does not change), one corner a session
LP_ECO_CLOCK := $(LP_BUILD)/eco_clock

lp-clock-insertion: $(LP_FLOW)/8_final.odb $(ECO_FLOW)/8_final.odb
	@$(lp_make) clock-insertion
	@mkdir -p $(LP_ECO_CLOCK)
	@ln -sf $(abspath $(ECO_FLOW))/8_final.odb $(LP_ECO_CLOCK)/8_final.odb
	@for corner in $(CLOCK_CORNERS); do \
	  ln -sf $(abspath $(ECO_FLOW))/eco_2_repair_$$corner.spef $(LP_ECO_CLOCK)/7_route_$$corner.spef; \
	  $(flow_env) FLOW_BUILD=$(LP_ECO_CLOCK) CLOCK_CORNER=$$corner CLOCK_REPORT=$(LP_ECO_CLOCK)/clock_insertion_$$corner.rpt \
	    $(PNR) scripts/clock_insertion.tcl > $(LP_ECO_CLOCK)/clock_insertion_$$corner.log 2>&1; \
	  if tail -n 1 $(LP_ECO_CLOCK)/clock_insertion_$$corner.log | grep -q '^clock insertion: passed'; then \
	    cat $(LP_ECO_CLOCK)/clock_insertion_$$corner.rpt; else tail -n 5 $(LP_ECO_CLOCK)/clock_insertion_$$corner.log; exit 1; fi; \
	done

# hand-off views of release 1.3, by the release's rules and those of 1.1 for the capture mode,
# from the 1.3 layout as it stands (run make lp-gds first); pins and arcs must equal 1.1's
LP_HANDOFF := $(LP_BUILD)/handoff
LP_HANDOFF_TABLES := integration_pins_1_3.inc integration_arcs_1_3.inc integration_arcs_shift_1_3.inc \
  integration_arcs_capture_1_3.inc
lp_handoff_options = --no-print-directory FLOW_BUILD=$(LP_FLOW) FLOW_NETLIST=$(LP_SYNTH_NETLIST) FLOW_VARIANT=lp \
  FLOW_SDC=$(MEND_SDC_FUNC) FLOW_SDC_CAPTURE=constraints/mre_capture.sdc HANDOFF_DIR=$(LP_HANDOFF) HANDOFF_MODES="func shift capture" \
  HANDOFF_TABLES="$(LP_HANDOFF_TABLES)" HANDOFF_CAPTURE=1 HANDOFF_RELEASE=1_3 HANDOFF_TARGET=lp-handoff HANDOFF_LEVEL=2 \
  SIGNOFF_CONFIG=$(LP_CONFIG) $(addprefix -o $(LP_FLOW)/,8_final.sum 7_route.odb 7_route_timing.rpt gds.sum)

lp-handoff:
	@test -f $(LP_FLOW)/mre.gds || { echo "lp hand-off: no $(LP_FLOW)/mre.gds, run make lp-gds first"; exit 1; }
	@$(MAKE) $(lp_handoff_options) handoff
	@for table in pins arcs; do \
	  sed 1d doc/integration_$${table}_1_1.inc > $(LP_HANDOFF)/work/integration_$${table}_1_1.rows; \
	  if sed 1d $(LP_HANDOFF)/work/integration_$$table.inc | cmp -s - $(LP_HANDOFF)/work/integration_$${table}_1_1.rows; then \
	    echo "integration_$${table}_1_3.inc: rows equal to release 1.1"; \
	  else echo "integration_$${table}_1_3.inc: rows differ from release 1.1"; exit 1; fi; \
	done

# the read-backs of 1.3 must fail on a functional view whose ideal-clock arcs lack the clock
# slew at the reset synchronizers, on a shift view written without the scan ports' budget, and
# on a scan chain definition with two flops of chain 5 swapped
lp_handoff_bad = $(LP_HANDOFF)/work/bad
lp_handoff_bad_env = $(lp_env) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=slow
.PHONY: lp-handoff-bad-input-check

lp-handoff-bad-input-check: lp-handoff
	@rm -rf $(lp_handoff_bad)
	@for case in slew shift; do \
	  mkdir -p $(lp_handoff_bad)/$$case/work; \
	  ln -s $(abspath $(LP_HANDOFF))/mre.lef $(lp_handoff_bad)/$$case/; \
	  ln -s $(abspath $(LP_HANDOFF))/work/mre_top.v $(lp_handoff_bad)/$$case/work/; \
	done
	@ln -s $(abspath $(LP_HANDOFF))/work/mre_func_view.sdc $(lp_handoff_bad)/slew/work/
	@$(lp_handoff_bad_env) HANDOFF_DIR=$(lp_handoff_bad)/slew HANDOFF_LEVEL=1 $(PNR) flow/handoff_lib.tcl \
	  > $(lp_handoff_bad)/slew/lib.log 2>&1 || { tail -n 5 $(lp_handoff_bad)/slew/lib.log; exit 1; }
	@if $(lp_handoff_bad_env) HANDOFF_DIR=$(lp_handoff_bad)/slew HANDOFF_LEVEL=2 $(PNR) scripts/readback_top.tcl \
	  > $(lp_handoff_bad)/slew/readback.log 2>&1; then echo "read-back passed a view without the clock slew"; exit 1; fi
	@grep -m 1 "^read-back: FAIL: rst_n to clk differs" $(lp_handoff_bad)/slew/readback.log
	@grep -v '^set_input_delay .* \[get_ports {scan_in\[' $(LP_HANDOFF)/work/mre_shift_view.sdc \
	  > $(lp_handoff_bad)/shift/work/mre_shift_view.sdc
	@if cmp -s $(LP_HANDOFF)/work/mre_shift_view.sdc $(lp_handoff_bad)/shift/work/mre_shift_view.sdc; then \
	  echo "no input delay of scan_in in $(LP_HANDOFF)/work/mre_shift_view.sdc"; exit 1; fi
	@$(lp_handoff_bad_env) HANDOFF_DIR=$(lp_handoff_bad)/shift HANDOFF_LEVEL=2 HANDOFF_VIEW_MODE=shift $(PNR) \
	  flow/handoff_lib.tcl > $(lp_handoff_bad)/shift/lib.log 2>&1 || { tail -n 5 $(lp_handoff_bad)/shift/lib.log; exit 1; }
	@cp $(LP_HANDOFF)/work/mre_shift_slow_arcs.txt $(lp_handoff_bad)/shift/work/
	@if $(lp_handoff_bad_env) HANDOFF_DIR=$(lp_handoff_bad)/shift HANDOFF_LEVEL=2 HANDOFF_VIEW_MODE=shift $(PNR) \
	  scripts/readback_top.tcl > $(lp_handoff_bad)/shift/readback.log 2>&1; then \
	  echo "shift read-back passed a view without scan_in arcs"; exit 1; fi
	@grep -m 1 "^read-back: FAIL: no constrained path through the input arc of scan_in" $(lp_handoff_bad)/shift/readback.log
	@mkdir -p $(lp_handoff_bad)/chains
	@awk '/^chain / {chain = $$2} chain == 5 && $$1 == 10 {held = $$0; next} \
	  chain == 5 && $$1 == 11 {$$1 = 10; print; $$0 = held; $$1 = 11; print; next} {print}' \
	  $(LP_HANDOFF)/mre_scan_chains.txt > $(lp_handoff_bad)/chains/mre_scan_chains.txt
	@if cmp -s $(LP_HANDOFF)/mre_scan_chains.txt $(lp_handoff_bad)/chains/mre_scan_chains.txt; then \
	  echo "no flops 10 and 11 of chain 5 to swap in $(LP_HANDOFF)/mre_scan_chains.txt"; exit 1; fi
	@if python3 scripts/scan_chains.py $(LP_HANDOFF)/mre.v --check-view $(lp_handoff_bad)/chains/mre_scan_chains.txt \
	  > $(lp_handoff_bad)/chains/readback.log 2>&1; then echo "chain read-back passed two flops swapped"; exit 1; fi
	@grep -m 1 "^scan chains: FAIL: chain 5 position 10: .* in the view, .* in the netlist" $(lp_handoff_bad)/chains/readback.log
	@echo "the three hand-off read-backs of 1.3 failed on their bad inputs, as they must"
