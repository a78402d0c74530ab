# release 2.0: the four-lane derivative, a new layout of the ECO's RTL with LANES = 4
# Its copy of the sources takes the ECO's patches and then its own (L4_PATCHES, in order),
# and the cases are made again by the copied model. Synthesis runs with the switches of release
# 1.2, and the layout stages as the variant lp with the derivative's own settings on top.

L4_BUILD := $(BUILD)/l4
L4_SRC := $(L4_BUILD)/src
L4_PATCHES := l4/lanes.patch
L4_RTL_FILES := $(patsubst rtl/%,$(L4_SRC)/rtl/%,$(RTL_FILES))
L4_DESIGN := $(L4_BUILD)/design.json
L4_CONFIG := signoff/mre_l4.toml
L4_SYNTH_DIR := $(L4_BUILD)/synth
L4_SYNTH_NETLIST := $(L4_SYNTH_DIR)/mre.v
L4_FLOW := $(L4_BUILD)/flow
.PHONY: l4-src l4-case-compare l4-case-compare-bad-input l4-signoff-rtl l4-synth l4-lanes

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

# rtl checks of release 2.0's sign-off on the four-lane copy
l4-signoff-rtl: $(L4_DESIGN)
	signoff run $(L4_CONFIG) --only lock,design,bench --out $(L4_BUILD)/signoff_rtl

# synthesis of the four-lane copy with inferred clock gates, as for release 1.2
l4-synth: l4-lanes
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(L4_SYNTH_DIR) RTL_FILES="$(L4_RTL_FILES)" LANES=$(l4_lanes) \
	  SYNTH_ARGS="gating on gating_except $(LP_GATING_EXCEPT)" SYNTH_INPUTS=$(LP_GATING_EXCEPT)
	@grep -h "SEQ-011" $(L4_SYNTH_DIR)/synth.log
