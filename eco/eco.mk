# release 1.1: the frame-time register as an ECO on the routed database of release 1.0

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_COPIED := rtl tb model tests/cases design.json
ECO_COPIED_FILES := $(sort $(wildcard rtl/* tb/* model/*.py tests/cases/*)) design.json
.PHONY: eco-src eco-synth eco-gds eco-picture

# patched copy of the frozen sources, with its cases made again by the patched model
$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_COPIED_FILES) scripts/eco_design.py,$(ECO_COPIED))

$(ECO_DESIGN): $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/gen_cases.log 2>&1 || { tail -n 20 $(ECO_BUILD)/gen_cases.log; exit 1; }
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_DESIGN)

# synthesis of the patched rtl, with the release's script and cell list
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)"

# layout
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/mre.v
ECO_CHANGED_REGISTERS := u_registers.resp_rdata*
eco_env = $(flow_env) FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_SDC_CAPTURE=constraints/mre_capture.sdc

# the released routed database is the start
$(ECO_FLOW)/eco_0_start.odb: $(FLOW_BUILD)/8_final.odb
	@mkdir -p $(@D)
	cp $< $@

# fan-in cones of the new and changed registers
$(ECO_FLOW)/cones.tcl: eco/cones.py $(ECO_DESIGN) $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)"
	@python3 eco/cones.py $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $@ '$(ECO_CHANGED_REGISTERS)'

# cones copied in, dead logic swept, new cells placed, clocked and stitched, touched nets routed
$(ECO_FLOW)/eco_1_route.sum: $(flow_common) eco/scenes.tcl constraints/mre_capture.sdc eco/patch.tcl $(ECO_FLOW)/cones.tcl FORCE
	$(flow_digest)

$(ECO_FLOW)/eco_1_route.odb: $(ECO_FLOW)/eco_1_route.sum $(ECO_FLOW)/eco_0_start.odb
	@echo "eco: eco_1_route"
	@$(eco_env) FLOW_FROM=eco_0_start FLOW_SCRIPT=../eco/patch.tcl FLOW_TO=eco_1_route $(PNR) flow/stage.tcl \
	  > $(ECO_FLOW)/eco_1_route.log 2>&1 || { tail -n 30 $(ECO_FLOW)/eco_1_route.log; exit 1; }

# setup and hold repaired over every mode and corner on extracted parasitics
$(ECO_FLOW)/eco_2_repair.sum: $(flow_common) eco/scenes.tcl eco/repair.tcl constraints/mre_capture.sdc FORCE
	$(flow_digest)

$(ECO_FLOW)/eco_2_repair.odb: $(ECO_FLOW)/eco_2_repair.sum $(ECO_FLOW)/eco_1_route.odb
	@echo "eco: eco_2_repair"
	@$(eco_env) FLOW_FROM=eco_1_route FLOW_SCRIPT=../eco/repair.tcl FLOW_TO=eco_2_repair $(PNR) flow/stage.tcl \
	  > $(ECO_FLOW)/eco_2_repair.log 2>&1 || { tail -n 30 $(ECO_FLOW)/eco_2_repair.log; exit 1; }
	@cat $(ECO_FLOW)/eco_2_repair_timing.rpt

# netlist, views and stream-out of the eco, as for the release
$(ECO_FLOW)/8_final.sum: $(flow_common) flow/final.tcl FORCE
	$(flow_digest)

$(ECO_FLOW)/8_final.odb: $(ECO_FLOW)/8_final.sum $(ECO_FLOW)/eco_2_repair.odb
	@$(eco_env) FLOW_FROM=eco_2_repair FLOW_SCRIPT=final.tcl FLOW_TO=8_final $(PNR) flow/stage.tcl \
	  > $(ECO_FLOW)/8_final.log 2>&1 || { tail -n 30 $(ECO_FLOW)/8_final.log; exit 1; }

$(ECO_FLOW)/mre.gds: $(ECO_FLOW)/8_final.odb flow/gds.py
	@rm -f $@
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO_FLOW)/8_final.def -rd views_file=$(ECO_FLOW)/8_final_views.txt \
	  -rd gds_file=$@ > $(ECO_FLOW)/gds.log 2>&1 || { tail -n 20 $(ECO_FLOW)/gds.log; exit 1; }
	@tail -n 1 $(ECO_FLOW)/gds.log

eco-gds: $(ECO_FLOW)/mre.gds

# the frozen table's exceptions, generated from the patch stage; the committed copy must match
eco-frozen: $(ECO_FLOW)/eco_1_route.odb
	@python3 eco/frozen.py $(ECO_FLOW)/eco_added.txt $(ECO_FLOW)/eco_removed.txt $(ECO_FLOW)/mre_eco_frozen.toml
	@cmp -s $(ECO_FLOW)/mre_eco_frozen.toml signoff/mre_eco_frozen.toml \
	  || { echo "signoff/mre_eco_frozen.toml differs from the patch stage: copy $(ECO_FLOW)/mre_eco_frozen.toml"; exit 1; }

# the clock check must fail on a new flop put on a gated leaf
eco-clock-bad-input-check: $(ECO_FLOW)/eco_0_start.odb $(ECO_FLOW)/cones.tcl
	@mkdir -p $(ECO_FLOW)/bad
	@cp $(ECO_FLOW)/cones.tcl $(ECO_FLOW)/bad/
	@ln -sf $(abspath $(ECO_FLOW))/eco_0_start.odb $(ECO_FLOW)/bad/eco_0_start.odb
	@if $(eco_env) FLOW_BUILD=$(ECO_FLOW)/bad ECO_CLOCK_BAD=gated FLOW_FROM=eco_0_start FLOW_SCRIPT=../eco/patch.tcl \
	  FLOW_TO=eco_bad $(PNR) flow/stage.tcl > $(ECO_FLOW)/bad/eco_bad.log 2>&1; then \
	  echo "the clock check passed a flop on a gated leaf"; exit 1; fi
	@grep '^eco: FAIL' $(ECO_FLOW)/bad/eco_bad.log
	@grep '^FAULT' $(ECO_FLOW)/bad/eco_clock.txt
	@echo "the clock check failed on a flop put on a gated leaf, as it must"

# the project's own checks of the eco layout
ECO_OWN_BUILD := $(ECO_BUILD)/own
ECO_OWN := eco-frozen eco-power-sources eco-banned-check eco-hold-share eco-utilization eco-scan-sim eco-xcheck \
  eco-xcheck-netlist eco-sim-latency eco-saturation
.PHONY: eco-frozen eco-clock-bad-input-check eco-own eco-signoff-rtl signoff-eco $(ECO_OWN)

eco-power-sources: $(ECO_FLOW)/8_final.odb
	@for grid in $(POWER_GRIDS); do \
	  python3 scripts/power_sources.py --grid $$grid $(ECO_FLOW)/8_final.def $(ECO_BUILD)/power_sources_$$grid.toml || exit 1; \
	  cmp -s $(ECO_BUILD)/power_sources_$$grid.toml signoff/mre_power_$$grid.toml \
	    || { echo "signoff/mre_power_$$grid.toml differs from the eco layout's straps"; exit 1; }; \
	done

eco-banned-check: $(BANNED_LIST) $(ECO_FLOW)/8_final.odb
	tclsh scripts/banned_report.tcl $(BANNED_LIST) $(ECO_SYNTH_NETLIST) $(ECO_FLOW)/8_final.v $(ECO_FLOW)/8_final.def

eco-hold-share: $(ECO_FLOW)/8_final.odb
	@$(eco_env) HOLD_SHARE_DB=$(ECO_FLOW)/8_final.odb $(PNR) scripts/hold_share.tcl > $(ECO_FLOW)/hold_share.log 2>&1; \
	  status=$$?; grep '^hold' $(ECO_FLOW)/hold_share.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(ECO_FLOW)/hold_share.log | grep -q '^hold share: passed'

eco-utilization: $(ECO_FLOW)/8_final.odb
	@$(eco_env) UTILIZATION_DEF=$(ECO_FLOW)/8_final.def openroad -exit -no_splash scripts/utilization.tcl \
	  > $(ECO_FLOW)/utilization.log 2>&1; status=$$?; grep -E '^(standard|core|utilization)' $(ECO_FLOW)/utilization.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(ECO_FLOW)/utilization.log | grep -q '^utilization [0-9.]*%$$'

eco-scan-sim: $(ECO_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_FLOW)/8_final.v OWN_BUILD=$(ECO_OWN_BUILD)

eco-xcheck: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" OWN_BUILD=$(ECO_OWN_BUILD)

eco-xcheck-netlist: $(ECO_FLOW)/8_final.odb
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_FLOW)/8_final.v OWN_BUILD=$(ECO_OWN_BUILD)

eco-sim-latency: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim-latency RTL_FILES="$(ECO_RTL_FILES)" SIM_BUILD=$(ECO_BUILD)/tb

# saturation of FRAME_CYCLES: a frame held off past 2^24 cycles, too long for sign-off's bench runs
$(ECO_BUILD)/tb/verilator/bench: $(ECO_DESIGN)
	@mkdir -p $(ECO_BUILD)/tb
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -j 2 -I$(ECO_SRC)/tb --top-module mre_tb --Mdir $(ECO_BUILD)/tb/verilator -o bench \
	  $(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_SRC)/tb/mre_tb.sv > $(ECO_BUILD)/tb/verilator.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/tb/verilator.log; exit 1; }

eco-saturation: $(ECO_BUILD)/tb/verilator/bench
	@$< +verilator+seed+1 +test=frame_time +saturation +cases=$(ECO_SRC)/tests/cases +period_ns=$(BENCH_PERIOD) \
	  > $(ECO_BUILD)/tb/saturation.log 2>&1; \
	  grep -v '^- ' $(ECO_BUILD)/tb/saturation.log | tail -n 3; \
	  [ "$$(grep -v '^- \|^FIGURE\|^$$' $(ECO_BUILD)/tb/saturation.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q "BENCH FAIL" $(ECO_BUILD)/tb/saturation.log

eco-own:
	@mkdir -p $(ECO_BUILD)
	@passed=0; failed=0; \
	for step in $(ECO_OWN); do \
	  if $(MAKE) --no-print-directory $$step > $(ECO_BUILD)/own_$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step passed"; \
	  else failed=$$((failed + 1)); echo "$$step FAILED"; tail -n 20 $(ECO_BUILD)/own_$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# rtl checks of the eco's sign-off on the patched copy, so that the patch keeps applying
eco-signoff-rtl: $(ECO_DESIGN)
	signoff run signoff/mre_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff_rtl

# the eco's sign-off, after the release's
signoff-eco: $(ECO_FLOW)/mre.gds
	$(MAKE) --no-print-directory eco-own
	signoff run signoff/mre_eco.toml
	$(MAKE) --no-print-directory eco-macro-power

# macro power at the workload's clock edges; 1.2 runs the same rtl, so it takes this waveform too
.PHONY: eco-macro-power
$(POWER_BUILD)/eco/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_BUILD)/src.sha $(MACRO_TRACE),eco)

$(POWER_BUILD)/eco/workload.vcd: $(POWER_BUILD)/eco/inputs.sha $(ECO_DESIGN)
	$(call macro_waveform,$(ECO_RTL_FILES),$(ECO_SRC),$(POWER_BUILD)/eco)

eco-macro-power: $(POWER_BUILD)/eco/workload.vcd
	$(call macro_power,$<,$(MACRO_POWER_SIGNOFF)/mre-eco,$(POWER_BUILD)/eco)

include eco/handoff.mk

# picture of the eco layout
$(ECO_FLOW)/final.png: flow/picture.tcl $(ECO_FLOW)/8_final.odb
	@$(eco_env) PICTURE_DEF=$(ECO_FLOW)/8_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/final_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/final_picture.log; exit 1; }

eco-picture: $(ECO_FLOW)/final.png
