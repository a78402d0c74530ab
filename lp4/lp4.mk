# release 2.2: the four-lane part, 2.1's power recovery of 2.0's function with the mends, laid out again
# Its copy of the sources takes the patches of the ECO, of 2.0 and of 2.1 and then the mends, and the
# cases are made again by the copied model. Synthesis and layout start from 2.0's settings.

LP4_BUILD := $(BUILD)/lp4
LP4_SRC := $(LP4_BUILD)/src
LP4_PATCHES ?= lp4/gating.patch lp4/claimed.patch lp4/reset.patch
LP4_RTL_FILES = $(call mend_rtl,$(LP4_BUILD))
LP4_DESIGN := $(LP4_BUILD)/design.json
LP4_CONFIG := signoff/mre_lp4.toml
LP4_SYNTH_DIR := $(LP4_BUILD)/synth
LP4_SYNTH_NETLIST := $(LP4_SYNTH_DIR)/mre.v
LP4_FLOW := $(LP4_BUILD)/flow
.PHONY: lp4-src lp4-case-compare lp4-signoff-rtl lp4-synth lp4-place-global lp4-place lp4-gds lp4-check-floorplan \
  lp4-signoff-early lp4-gating-check lp4-frame-split lp4-side-by-side lp4-side-by-side-bad-input lp4-gating-equiv

lp4_lanes = $(shell sed -n 's/^  parameter int LANES = \([0-9]*\)$$/\1/p' $(LP4_SRC)/rtl/mre.sv)

# patched copy of the frozen sources, with its cases made again by the patched model
$(LP4_BUILD)/src.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(L4_PATCHES) $(LP4_PATCHES) $(MEND_PATCHES) $(ECO_COPIED_FILES) scripts/eco_design.py,$(ECO_COPIED))

$(LP4_DESIGN): $(LP4_BUILD)/src.sha
	$(call patched_copy,$(LP4_BUILD),$(ECO_PATCHES) $(L4_PATCHES) $(LP4_PATCHES) $(MEND_PATCHES))

lp4-src: $(LP4_DESIGN)

# the cases of 2.2 are those of 2.0 with the mends, byte for byte
lp4-case-compare: $(LP4_DESIGN) $(L4M_DESIGN)
	@diff -r $(L4M_SRC)/tests/cases $(LP4_SRC)/tests/cases && echo "the cases of 2.2 equal those of 2.0 with the mends"

lp4-signoff-rtl: $(LP4_DESIGN)
	signoff run $(LP4_CONFIG) --only lock,design,bench --out $(LP4_BUILD)/signoff_rtl

lp4-synth: $(LP4_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP4_SYNTH_DIR) RTL_FILES="$(LP4_RTL_FILES)" LANES=$(lp4_lanes) SDC_FUNC=$(MEND_SDC_FUNC) \
	  SYNTH_ARGS="gating on gating_except $(LP_GATING_EXCEPT)" SYNTH_INPUTS=$(LP_GATING_EXCEPT)
	@grep -h "SEQ-011" $(LP4_SYNTH_DIR)/synth.log

lp4_make = $(MAKE) --no-print-directory FLOW_BUILD=$(LP4_FLOW) FLOW_NETLIST=$(LP4_SYNTH_NETLIST) FLOW_VARIANT=lp \
  FLOW_DERIVATIVE=lp4 FLOW_SDC=$(MEND_SDC_FUNC) FLOW_SDC_CAPTURE=constraints/mre_capture.sdc

lp4-gating-check: lp4-synth
	@python3 scripts/gating_check.py $(LP4_SYNTH_NETLIST) --synthesis

lp4-place-global: lp4-synth
	@$(lp4_make) place-global

lp4-place: lp4-synth
	@$(lp4_make) place

lp4-gds: lp4-synth
	@$(lp4_make) gds
	@python3 scripts/gating_check.py $(LP4_FLOW)/8_final.v

lp4-check-floorplan: lp4-synth
	@$(lp4_make) check-floorplan

lp4-signoff-early: lp4-place-global
	signoff run $(LP4_CONFIG) --early $(LP4_FLOW)/4_place_global.def --out $(LP4_BUILD)/signoff_early

lp4-frame-split: $(LP4_DESIGN)
	$(call frame_split,$(LP4_SRC),$(LP4_BUILD)/split)

# every bench run on the copy of 2.0 with the mends and on 2.2's, outputs compared at every edge of
# clk and pclk; 2.1's skipped reads change macro enables that no register-by-register proof relates to 2.0
lp4-side-by-side: $(LP4_DESIGN) $(L4M_DESIGN)
	@tools/side_by_side.sh $(L4M_SRC) $(LP4_SRC) $(LP4_BUILD)/side "$(SIM_MODELS)"

# the compare must fail on a copy whose outputs differ: 2.0 against 1.1's two lanes
lp4-side-by-side-bad-input: $(ECO_DESIGN) $(L4_DESIGN)
	@if tools/side_by_side.sh $(L4_SRC) $(ECO_SRC) $(LP4_BUILD)/side_bad "$(SIM_MODELS)" "+test=workload"; then \
	  echo "side by side passed two copies with different outputs"; exit 1; fi
	@echo "the side-by-side compare failed on copies with different outputs, as it must"

# every bench run from sixteen random starts; 2.0's copy fails them, since its gated
# configuration registers keep a random ENABLE where the reset is low from the start
LP4_SEEDS ?= 16
.PHONY: lp4-random-starts lp4-random-starts-bad-input
lp4-random-starts: $(LP4_DESIGN)
	@tools/random_starts.sh $(LP4_SRC) $(LP4_BUILD)/random_starts "$(SIM_MODELS)" $(LP4_SEEDS)

lp4-random-starts-bad-input: $(L4_DESIGN)
	@if tools/random_starts.sh $(L4_SRC) $(LP4_BUILD)/random_starts_bad "$(SIM_MODELS)" $(LP4_SEEDS); then \
	  echo "random starts passed 2.0's copy"; exit 1; fi
	@echo "random starts failed on 2.0's copy, as it must"

# macro power at the workload's clock edges, and the macro correction that sign-off takes
LP4_MACRO_MW := signoff/mre_lp4_macro.toml
LP4_SIGNOFF ?= $(BUILD)/signoff/mre-lp4
.PHONY: lp4-macro-power lp4-macro-mw lp4-macro-mw-check lp4-macro-mw-bad-input
$(POWER_BUILD)/lp4/inputs.sha: FORCE
	$(call stamp,$@,$(LP4_BUILD)/src.sha $(MACRO_TRACE),lp4)

$(POWER_BUILD)/lp4/workload.vcd: $(POWER_BUILD)/lp4/inputs.sha $(LP4_DESIGN)
	$(call macro_waveform,$(LP4_RTL_FILES),$(LP4_SRC),$(POWER_BUILD)/lp4)

lp4-macro-power: $(POWER_BUILD)/lp4/workload.vcd
	$(call macro_power,$<,$(LP4_SIGNOFF),$(POWER_BUILD)/lp4)

# writes the committed correction from the count (make lp4-macro-mw, then commit it)
lp4-macro-mw: lp4-macro-power
	cp $(POWER_BUILD)/lp4/macro_mw.toml $(LP4_MACRO_MW)

# the committed correction must equal what the count gives now
lp4-macro-mw-check: lp4-macro-power
	@cmp $(POWER_BUILD)/lp4/macro_mw.toml $(LP4_MACRO_MW) \
	  || { echo "$(LP4_MACRO_MW) no longer matches the workload's count; make lp4-macro-mw"; exit 1; }
	@echo "$(LP4_MACRO_MW) matches the workload's count"

# one changed entry must fail the check
lp4-macro-mw-bad-input: lp4-macro-power
	@sed 's/= \([0-9]\)\./= 9\1./' $(LP4_MACRO_MW) > $(POWER_BUILD)/lp4/macro_mw_bad.toml
	@if cmp -s $(POWER_BUILD)/lp4/macro_mw.toml $(POWER_BUILD)/lp4/macro_mw_bad.toml; then \
	  echo "the macro correction check passed a changed entry"; exit 1; fi
	@echo "the macro correction check failed on a changed entry, as it must"

# the README's picture of the final layout
.PHONY: lp4-small-picture
lp4-small-picture: $(LP4_FLOW)/8_final.odb
	@$(lp4_make) small-picture

# insertion delay and spread at the port registers, one corner a session
.PHONY: lp4-clock-insertion
lp4-clock-insertion: $(LP4_FLOW)/8_final.odb
	@$(lp4_make) clock-insertion

# The same arrivals on the parasitics that sign-off extracted in its whole run, compared
# register by register with the flow's. The hand-off SPEF is the flow's extraction, so a chip
# that times 2.2 with it sits this far from the block's sign-off.
LP4_PORT_GROUPS := $(LP4_BUILD)/port_groups
.PHONY: lp4-port-groups-signoff lp4-port-groups-bad-input
lp4-port-groups-signoff: $(LP4_FLOW)/8_final.odb
	@mkdir -p $(LP4_PORT_GROUPS)
	@$(lp4_make) clock-insertion CLOCK_OUT=$(LP4_PORT_GROUPS)/flow > /dev/null
	@$(lp4_make) clock-insertion CLOCK_OUT=$(LP4_PORT_GROUPS)/signoff CLOCK_PARASITICS=$(LP4_SIGNOFF)/parasitics > /dev/null
	@for corner in $(CLOCK_CORNERS); do \
	  echo "$$corner corner: flow's extraction (reference) and sign-off's (other), ns"; \
	  python3 scripts/compare_arrivals.py $(LP4_PORT_GROUPS)/flow_$$corner.tsv $(LP4_PORT_GROUPS)/signoff_$$corner.tsv \
	    > $(LP4_PORT_GROUPS)/compare_$$corner.txt; \
	  status=$$?; cat $(LP4_PORT_GROUPS)/compare_$$corner.txt; test $$status -eq 0 || exit 1; \
	done

# the comparison must fail on a register missing from one file and on an unparsed line
lp4-port-groups-bad-input: lp4-port-groups-signoff
	@head -n -1 $(LP4_PORT_GROUPS)/signoff_slow.tsv > $(LP4_PORT_GROUPS)/bad_missing.tsv
	@sed '3s/\t[^\t]*$$//' $(LP4_PORT_GROUPS)/signoff_slow.tsv > $(LP4_PORT_GROUPS)/bad_unparsed.tsv
	@for bad in missing unparsed; do \
	  if python3 scripts/compare_arrivals.py $(LP4_PORT_GROUPS)/flow_slow.tsv $(LP4_PORT_GROUPS)/bad_$$bad.tsv \
	    > $(LP4_PORT_GROUPS)/bad_$$bad.log; then echo "the comparison passed a bad input ($$bad)"; exit 1; fi; \
	  tail -n 1 $(LP4_PORT_GROUPS)/bad_$$bad.log; \
	done
	@echo "the comparison failed on both bad inputs, as it must"

# the project's own checks of the 2.2 layout, as for release 2.0
LP4_OWN_BUILD := $(LP4_BUILD)/own
LP4_OWN := lp-pins lp4-power-sources lp4-banned-check lp4-hold-share lp4-utilization lp4-scan-sim lp4-xcheck \
  lp4-xcheck-netlist lp4-sim-latency lp4-gating-final lp4-chain-ends lp4-case-compare lp4-side-by-side lp4-gating-equiv lp4-random-starts \
  lp4-worst-frames lp4-reset-race mend-bad-input
.PHONY: lp4-own signoff-lp4 $(LP4_OWN)

lp4-power-sources: $(LP4_FLOW)/8_final.odb
	@for grid in $(POWER_GRIDS); do \
	  python3 scripts/power_sources.py --grid $$grid $(LP4_FLOW)/8_final.def $(LP4_BUILD)/power_sources_$$grid.toml || exit 1; \
	  cmp -s $(LP4_BUILD)/power_sources_$$grid.toml signoff/mre_power_$$grid.toml \
	    || { echo "signoff/mre_power_$$grid.toml differs from the 2.2 layout's straps"; exit 1; }; \
	done

lp4-banned-check: $(BANNED_LIST) $(LP4_FLOW)/8_final.odb
	tclsh scripts/banned_report.tcl $(BANNED_LIST) $(LP4_SYNTH_NETLIST) $(wildcard $(LP4_FLOW)/*.v $(LP4_FLOW)/*.def)

lp4-hold-share: $(LP4_FLOW)/8_final.odb
	@$(lp4_make) hold-share

lp4-utilization: $(LP4_FLOW)/8_final.odb
	@$(lp4_make) utilization

lp4-scan-sim: $(LP4_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LP4_FLOW)/8_final.v OWN_BUILD=$(LP4_OWN_BUILD)

lp4-xcheck: $(LP4_DESIGN)
	@$(MAKE) --no-print-directory xcheck RTL_FILES="$(LP4_RTL_FILES)" OWN_BUILD=$(LP4_OWN_BUILD)

lp4-xcheck-netlist: $(LP4_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(LP4_FLOW)/8_final.v OWN_BUILD=$(LP4_OWN_BUILD)

lp4-sim-latency: $(LP4_DESIGN)
	@$(MAKE) --no-print-directory sim-latency RTL_FILES="$(LP4_RTL_FILES)" SIM_BUILD=$(LP4_BUILD)/tb

lp4-gating-final: $(LP4_FLOW)/8_final.odb
	@python3 scripts/gating_check.py $(LP4_FLOW)/8_final.v

lp4-chain-ends: lp4-scan-sim
	@python3 scripts/chain_ends.py $(LP4_OWN_BUILD)/scan/chains.txt 5 'u_apb.apb_rdata[19]$$_DFF_PP0_' \
	  'u_apb.apb_rdata[1]$$_DFF_PP0_'

lp4-own:
	@mkdir -p $(LP4_BUILD)
	@passed=0; failed=0; \
	for step in $(LP4_OWN); do \
	  if $(MAKE) --no-print-directory $$step > $(LP4_BUILD)/own_$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step passed"; \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; tail -n 20 $(LP4_BUILD)/own_$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the sign-off of release 2.2, after those of 1.0 to 2.0, then its macro count and correction check
signoff-lp4: lp4-gds
	$(MAKE) --no-print-directory lp4-own
	signoff run $(LP4_CONFIG)
	$(MAKE) --no-print-directory lp4-macro-mw-check
	$(MAKE) --no-print-directory lp4-port-groups-bad-input

# the gating patch on 2.0's copy, proved equal to it register by register with the gates
# taken as enables. The claimed-read patch is beyond such a proof, and so is the reset patch,
# whose enables differ only while the asynchronous reset holds their registers, which the
# checker does not weigh (lp4-side-by-side covers both).
.PHONY: lp4-gating-equiv
lp4-gating-equiv: $(L4_DESIGN)
	@rm -rf $(LP4_BUILD)/gating_only
	@mkdir -p $(LP4_BUILD)/gating_only
	@cp -r $(L4_SRC)/rtl $(LP4_BUILD)/gating_only/
	@patch -p1 -s -d $(LP4_BUILD)/gating_only < lp4/gating.patch
	@THREADS=4 tools/lp4_gating_equiv.sh $(L4_SRC) $(LP4_BUILD)/gating_only $(LP4_BUILD)/gating_equiv

# hand-off views of release 2.2 at level 2, from its layout as it stands (run make lp4-gds
# first); its pins and functional arcs must equal 1.1's, as those of 1.3 and 2.0 do
.PHONY: lp4-handoff
LP4_HANDOFF := $(LP4_BUILD)/handoff
LP4_HANDOFF_TABLES := integration_pins_2_2.inc integration_arcs_2_2.inc integration_arcs_shift_2_2.inc \
  integration_arcs_capture_2_2.inc
lp4_handoff_options = --no-print-directory FLOW_BUILD=$(LP4_FLOW) FLOW_NETLIST=$(LP4_SYNTH_NETLIST) FLOW_VARIANT=lp \
  FLOW_DERIVATIVE=lp4 FLOW_SDC=$(MEND_SDC_FUNC) FLOW_SDC_CAPTURE=constraints/mre_capture.sdc HANDOFF_DIR=$(LP4_HANDOFF) \
  HANDOFF_MODES="func shift capture" HANDOFF_TABLES="$(LP4_HANDOFF_TABLES)" HANDOFF_CAPTURE=1 HANDOFF_RELEASE=2_2 \
  HANDOFF_TARGET=lp4-handoff HANDOFF_LEVEL=2 SIGNOFF_CONFIG=$(LP4_CONFIG) \
  $(addprefix -o $(LP4_FLOW)/,8_final.sum 7_route.odb 7_route_timing.rpt gds.sum)

lp4-handoff:
	@test -f $(LP4_FLOW)/mre.gds || { echo "lp4 hand-off: no $(LP4_FLOW)/mre.gds, run make lp4-gds first"; exit 1; }
	@$(MAKE) $(lp4_handoff_options) handoff
	@for table in pins arcs; do \
	  sed 1d doc/integration_$${table}_1_1.inc > $(LP4_HANDOFF)/work/integration_$${table}_1_1.rows; \
	  if sed 1d $(LP4_HANDOFF)/work/integration_$$table.inc | cmp -s - $(LP4_HANDOFF)/work/integration_$${table}_1_1.rows; then \
	    echo "integration_$${table}_2_2.inc: rows equal to release 1.1"; \
	  else echo "integration_$${table}_2_2.inc: rows differ from release 1.1"; exit 1; fi; \
	done

# power split of the 2.2 layout, from its sign-off's power run
.PHONY: lp4-power-split
lp4-power-split:
	@python3 scripts/power_split.py $(LP4_SIGNOFF) $(LP4_FLOW)/8_final.v $(LP4_BUILD)/power_split.txt
