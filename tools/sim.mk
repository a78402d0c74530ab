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
