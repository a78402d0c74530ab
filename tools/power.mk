POWER_BUILD := $(BUILD)/power
MACRO_TRACE := tools/macro_trace.vlt tests/power/macro_trace.sv
MACRO_POWER_SIGNOFF ?= $(BUILD)/signoff

# $(call macro_waveform,RTL_FILES,SOURCE_FOLDER,FOLDER): the workload run with the macros' pins traced
define macro_waveform
@mkdir -p $3
verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  -j 8 -I$2/tb --top-module mre_tb --Mdir $3/obj -o bench tools/macro_trace.vlt \
  $(SIM_MODELS) $1 $2/tb/mre_tb.sv tests/power/macro_trace.sv > $3/build.log 2>&1 \
  || { tail -n 30 $3/build.log; exit 1; }
$3/obj/bench +verilator+seed+1 +test=workload +cases=$2/tests/cases +period_ns=$(BENCH_PERIOD) \
  +macro_vcd=$3/workload.vcd.new > $3/run.log 2>&1; \
  grep -q "^BENCH PASS" $3/run.log || { tail -n 20 $3/run.log; exit 1; }
mv $3/workload.vcd.new $3/workload.vcd
endef

# $(call macro_power,WAVEFORM,SIGNOFF_FOLDER,FOLDER)
define macro_power
@mkdir -p $3
@python3 scripts/macro_power.py --vcd $1 --signoff $2 --period-ns $(BENCH_PERIOD) --report $3/macro_power.txt \
  --json $3/macro_power.json --macro-mw $3/macro_mw.toml > $3/macro_power.log 2>&1; \
  status=$$?; tail -n 4 $3/macro_power.log; exit $$status
endef
