FOUR_STATE_SIM := poppy
SIM_BUILD := $(BUILD)/tb
SIM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SIM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
BENCH_FILES := tb/mre_tb.sv tb/mre_tb_resets.svh
LATENCY_LIMIT ?= 7
.PHONY: sim-bench sim-latency

# the bench's runs and the first clock's period, as the sign-off reads them from design.json
BENCH_RUNS = python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

$(SIM_BUILD)/verilator/bench: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -j 2 -Itb --top-module mre_tb --Mdir $(SIM_BUILD)/verilator -o bench \
	  $(SIM_MODELS) $(RTL_FILES) tb/mre_tb.sv > $(SIM_BUILD)/verilator.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/verilator.log; exit 1; }

# every run in both simulators; a run passes only on a last line of BENCH PASS
sim-bench: $(SIM_BUILD)/verilator/bench
	@mkdir -p $(SIM_BUILD)/runs
	@$(BENCH_RUNS) | { passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'a-z0-9_=\n' '_'); \
	  random=; case "$$args" in *rand+reset*) random="--two-state=random:1 --two-state-module mre";; esac; \
	  for simulator in verilator four_state; do \
	    log=$(SIM_BUILD)/runs/$$simulator.$$name.log; \
	    start=$$(date +%s%N); \
	    if [ $$simulator = verilator ]; then \
	      $(SIM_BUILD)/verilator/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    else \
	      $(FOUR_STATE_SIM) sim --threads 1 --build-threads 2 -DFUNCTIONAL -Itb --top mre_tb --cache $(SIM_BUILD)/four_state $$random \
	        $(SIM_MODELS) $(RTL_FILES) tb/mre_tb.sv $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    fi; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- \|^FIGURE\|^poppy: \|^$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      passed=$$((passed + 1)); printf "%-10s %-44s passed in %6d ms\n" $$simulator "$$args" $$milliseconds; \
	    else \
	      failed=$$((failed + 1)); printf "%-10s %-44s FAILED in %6d ms, see %s\n" $$simulator "$$args" $$milliseconds $$log; \
	      grep -m 3 "^error" $$log; \
	    fi; \
	  done; \
	done; \
	grep -h "^FIGURE" $(SIM_BUILD)/runs/verilator.*workload*.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0; }

# lane latency on the rtl; LATENCY_LIMIT=5 shows that the check can fail
$(SIM_BUILD)/latency/bench: $(RTL_FILES) tb/mre_latency_tb.sv
	@mkdir -p $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 --top-module mre_latency_tb \
	  --Mdir $(SIM_BUILD)/latency -o bench $(SIM_MODELS) $(RTL_FILES) tb/mre_latency_tb.sv \
	  > $(SIM_BUILD)/latency.log 2>&1 || { tail -n 30 $(SIM_BUILD)/latency.log; exit 1; }

sim-latency: $(SIM_BUILD)/latency/bench
	$(SIM_BUILD)/latency/bench +limit=$(LATENCY_LIMIT) | tee $(SIM_BUILD)/latency.run.log | grep -v "^- "
	@grep -q "^BENCH PASS" $(SIM_BUILD)/latency.run.log && ! grep -q "BENCH FAIL" $(SIM_BUILD)/latency.run.log

# scan shift through every chain of a stitched netlist, and unknown control outputs after reset
OWN_BUILD := $(BUILD)/own
FLOW_BUILD ?= $(BUILD)/flow
SCAN_NETLIST ?= $(FLOW_BUILD)/8_final.v
XCHECK_NETLIST ?= $(SCAN_NETLIST)
SCAN_BUILD := $(OWN_BUILD)/scan
XCHECK_BUILD := $(OWN_BUILD)/xcheck
CHECK_SIM = timeout 300 $(FOUR_STATE_SIM) sim --threads 1 --build-threads 2 -DFUNCTIONAL
.PHONY: scan-sim xcheck xcheck-netlist scan-xcheck-bad-input-check

# netlist of any stage of the layout, for SCAN_NETLIST=build/own/5_place.v
$(OWN_BUILD)/%.v: $(FLOW_BUILD)/%.odb
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_VERILOG=$@ $(PNR) tools/write_netlist.tcl > $(OWN_BUILD)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(OWN_BUILD)/write_netlist.log; exit 1; }

# $(call scan_shift,NETLIST,FOLDER,LENGTHS) traces the chains when LENGTHS is empty
define scan_shift
rm -f $2/sim.log; mkdir -p $2; \
lengths=$3; \
if [ -z "$$lengths" ]; then \
  rm -f $2/chains.args; \
  python3 scripts/scan_chains.py $1 --order $2/chains.txt --plusargs $2/chains.args > $2/chains.log 2>&1; \
  status=$$?; cat $2/chains.log; [ $$status -eq 0 ] || exit 1; lengths=$2/chains.args; \
fi; \
$(CHECK_SIM) --top scan_shift_tb --cache $2/cache $(SIM_MODELS) $1 tests/scan/scan_shift_tb.sv $$(cat $$lengths) \
  > $2/sim.log 2>&1; status=$$?; grep '^error' $2/sim.log | head -n 10; grep '^chain' $2/sim.log; \
[ $$status -eq 0 ] && [ "$$(tail -n 1 $2/sim.log)" = "SCAN PASS" ]
endef

scan-sim: $(SCAN_NETLIST) scripts/scan_chains.py tests/scan/scan_shift_tb.sv
	@if ( $(call scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD),) ); then \
	  echo "scan shift: passed on $(SCAN_NETLIST)"; \
	else echo "scan shift: FAILED on $(SCAN_NETLIST), see $(SCAN_BUILD)"; exit 1; fi

# $(call xcheck_run,FILES,LOG,PLUSARGS)
define xcheck_run
mkdir -p $(dir $2); rm -f $2; \
$(CHECK_SIM) --top xcheck_tb --cache $(dir $2)cache $(SIM_MODELS) $1 tests/xcheck/xcheck_tb.sv $3 > $2 2>&1; \
status=$$?; grep '^error\|samples' $2 | head -n 12; \
[ $$status -eq 0 ] && [ "$$(tail -n 1 $2)" = "XCHECK PASS" ]
endef

xcheck: $(RTL_FILES) tests/xcheck/xcheck_tb.sv
	@if ( $(call xcheck_run,$(RTL_FILES),$(XCHECK_BUILD)/rtl/sim.log,) ); then \
	  echo "reset check: passed on the rtl"; \
	else echo "reset check: FAILED on the rtl, see $(XCHECK_BUILD)/rtl/sim.log"; exit 1; fi

xcheck-netlist: $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv
	@if ( $(call xcheck_run,$(XCHECK_NETLIST),$(XCHECK_BUILD)/netlist/sim.log,+no_scan_out) ); then \
	  echo "reset check: passed on $(XCHECK_NETLIST)"; \
	else echo "reset check: FAILED on $(XCHECK_NETLIST), see $(XCHECK_BUILD)/netlist/sim.log"; exit 1; fi

# both checks must fail on a chain cut open and on a skipped reset
scan-xcheck-bad-input-check: $(SCAN_NETLIST) scripts/scan_chains.py tests/scan/scan_shift_tb.sv tests/xcheck/xcheck_tb.sv
	@mkdir -p $(SCAN_BUILD)/bad
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_BUILD)/bad/chains.args --cut $(SCAN_BUILD)/bad/cut.v \
	  > $(SCAN_BUILD)/bad/chains.log 2>&1 || { cat $(SCAN_BUILD)/bad/chains.log; exit 1; }
	@grep '^cut copy' $(SCAN_BUILD)/bad/chains.log
	@if python3 scripts/scan_chains.py $(SCAN_BUILD)/bad/cut.v > $(SCAN_BUILD)/bad/cut_chains.log 2>&1; then \
	  cat $(SCAN_BUILD)/bad/cut_chains.log; echo "the chain trace passed a cut chain"; exit 1; fi
	@grep -v '^chain' $(SCAN_BUILD)/bad/cut_chains.log
	@if ( $(call scan_shift,$(SCAN_BUILD)/bad/cut.v,$(SCAN_BUILD)/bad,$(SCAN_BUILD)/bad/chains.args) ); then \
	  echo "the shift simulation passed a cut chain"; exit 1; fi
	@if ( $(call xcheck_run,$(RTL_FILES),$(XCHECK_BUILD)/bad/sim.log,+skip_reset=presetn) ); then \
	  echo "the reset check passed without presetn"; exit 1; fi
	@echo "trace, shift simulation and reset check failed on their bad inputs, as they must"
