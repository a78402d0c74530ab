# the mends of releases 1.3 and 2.2: triangulation that bounds the frame time, and the apb
# domain's copy of the core reset asserted through its synchronizer; new bench runs for both
# The patches apply to the copies of 1.3 (after the ECO's and 2.0's triangulation patch) and
# 2.2 (after 2.1's), and to the reference copy 2.0 + mends, which isolates 2.1's own patches.

MEND_PATCHES := $(wildcard mend/triangulation.patch) mend/core_reset.patch mend/bench.patch
MEND_SDC_FUNC := constraints/mre_func_mend.sdc

# patched copy FOLDER/src of the frozen sources with PATCHES, and its cases made again by its model
define patched_copy
rm -rf $1/src
mkdir -p $1/src/tests
cp -r rtl tb model design.json $1/src/
cp -r tests/cases $1/src/tests/
for patch in $2; do patch -p1 -s -d $1/src < $$patch || exit 1; done
python3 $1/src/model/gen_cases.py > $1/gen_cases.log 2>&1 || { tail -n 20 $1/gen_cases.log; exit 1; }
python3 scripts/eco_design.py $1/src/design.json $1/src $1/design.json
endef

# rtl files of the copy in FOLDER, in the order of the frozen sources and then any that a patch adds
mend_frozen = $(patsubst rtl/%,$1/src/rtl/%,$(RTL_FILES))
mend_rtl = $(call mend_frozen,$1) $(filter-out $(call mend_frozen,$1),$(wildcard $1/src/rtl/*.sv))

# reference copy: 2.0 with the mends
L4M_BUILD := $(BUILD)/l4m
L4M_SRC := $(L4M_BUILD)/src
L4M_DESIGN := $(L4M_BUILD)/design.json
L4M_PATCHES = $(ECO_PATCHES) $(L4_PATCHES) $(MEND_PATCHES)

$(L4M_BUILD)/src.sha: FORCE
	$(call stamp,$@,$(L4M_PATCHES) $(ECO_COPIED_FILES) scripts/eco_design.py,$(ECO_COPIED))

$(L4M_DESIGN): $(L4M_BUILD)/src.sha
	$(call patched_copy,$(L4M_BUILD),$(L4M_PATCHES))

.PHONY: l4m-src
l4m-src: $(L4M_DESIGN)

# the worst frames against the frame limit, and the core reset racing pclk edges
# Each copy gets two benches: the race needs a second instance of the design beside the first,
# which would double every other run's time, so it is built only with RESET_RACE defined.
MEND_BENCH_FILES := tb/mre_tb.sv tb/mre_tb_resets.svh tb/mre_tb_worst_frames.svh tb/mre_tb_reset_race.svh
MEND_RACE_SEEDS := 1 2 3 4 5 6

# the frame limit of a copy with LANES lanes, the tightest goal of its locked limits
frame_limit = $(shell python3 -c "import sys, tomllib; \
  print(min(goal['max'] for path in sys.argv[1:] for goal in tomllib.load(open(path, 'rb')).get('goal', []) \
  if goal['figure'] == 'bench_frame_cycles'))" signoff/mre.limits.toml $(if $(filter 4,$1),signoff/mre_l4.limits.toml))

# $(call mend_bench,FOLDER,BENCH,OPTIONS) builds FOLDER/BENCH/bench from the copy in FOLDER
define mend_bench
@mkdir -p $1/$2
@tools/build_bench.sh $1/$2 4 --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  -I$1/src/tb --top-module mre_tb $3 $(SIM_MODELS) $(call mend_rtl,$1) $1/src/tb/mre_tb.sv > $1/$2.log 2>&1 \
  || { tail -n 30 $1/$2.log; exit 1; }
endef

# $(call mend_run,FOLDER,BENCH,NAME,PLUSARGS) runs one bench run into FOLDER/runs/NAME.log; passes on BENCH PASS
define mend_run
mkdir -p $1/runs; \
$1/$2/bench +verilator+seed+1 $4 +cases=$1/src/tests/cases +period_ns=$(BENCH_PERIOD) > $1/runs/$3.log 2>&1; \
last=$$(grep -v '^- \|^FIGURE\|^$$' $1/runs/$3.log | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $1/runs/$3.log; then echo "$3 passed"; \
else echo "$3 FAILED, see $1/runs/$3.log"; grep -m 3 "^error" $1/runs/$3.log; false; fi
endef

# $(call worst_frames,FOLDER,LANES) and $(call reset_race,FOLDER): the runs on the copy in FOLDER
define worst_frames
$(call mend_bench,$1,bench,)
@$(call mend_run,$1,bench,worst_frames,+test=worst_frames +frame_limit=$(call frame_limit,$2)); \
  status=$$?; grep -h "^frame \|^FIGURE worst_frame_cycles" $1/runs/worst_frames.log; exit $$status
endef

define reset_race
$(call mend_bench,$1,bench_race,-DRESET_RACE)
@failed=0; for seed in $(MEND_RACE_SEEDS); do \
  $(call mend_run,$1,bench_race,reset_race_$$seed,+test=reset_race +race_seed=$$seed) || failed=1; \
done; exit $$failed
endef

.PHONY: lp-worst-frames lp4-worst-frames lp-reset-race lp4-reset-race mend-bad-input
lp-worst-frames: $(BUILD)/lp/design.json
	$(call worst_frames,$(LP_BUILD),2)

lp4-worst-frames: $(BUILD)/lp4/design.json
	$(call worst_frames,$(LP4_BUILD),4)

lp-reset-race: $(BUILD)/lp/design.json
	$(call reset_race,$(LP_BUILD))

lp4-reset-race: $(BUILD)/lp4/design.json
	$(call reset_race,$(LP4_BUILD))

# Both runs must fail on the parts as released before the mends: 1.2's copy (the ECO's) and
# 2.1's, each with the new runs alone.
MEND_BEFORE := $(BUILD)/mend_before
mend_before_2 = $(ECO_PATCHES) mend/bench.patch
mend_before_4 = $(ECO_PATCHES) $(L4_PATCHES) $(LP4_PATCHES) mend/bench.patch

.PRECIOUS: $(MEND_BEFORE)/%/src.sha $(MEND_BEFORE)/%/design.json
$(MEND_BEFORE)/%/src.sha: FORCE
	$(call stamp,$@,$(mend_before_$*) $(ECO_COPIED_FILES) scripts/eco_design.py,$(ECO_COPIED))

$(MEND_BEFORE)/%/design.json: $(MEND_BEFORE)/%/src.sha
	$(call patched_copy,$(MEND_BEFORE)/$*,$(mend_before_$*))

mend-bad-input: $(MEND_BEFORE)/2/design.json $(MEND_BEFORE)/4/design.json
	@for lanes in 2 4; do \
	  if $(MAKE) --no-print-directory mend-before-worst-frames-$$lanes > $(MEND_BEFORE)/worst_frames_$$lanes.log 2>&1; then \
	    echo "the worst frames passed the part of $$lanes lanes before the mends"; exit 1; fi; \
	  grep -h "^frame \|limit" $(MEND_BEFORE)/worst_frames_$$lanes.log | tail -n 5; \
	  if $(MAKE) --no-print-directory mend-before-reset-race-$$lanes > $(MEND_BEFORE)/reset_race_$$lanes.log 2>&1; then \
	    echo "the reset race passed the part of $$lanes lanes before the mends"; exit 1; fi; \
	  grep -h "FAILED" $(MEND_BEFORE)/reset_race_$$lanes.log | head -n 2; \
	done
	@echo "both runs failed on the parts before the mends, as they must"

mend-before-worst-frames-%: $(MEND_BEFORE)/%/design.json
	$(call worst_frames,$(MEND_BEFORE)/$*,$*)

mend-before-reset-race-%: $(MEND_BEFORE)/%/design.json
	$(call reset_race,$(MEND_BEFORE)/$*)
