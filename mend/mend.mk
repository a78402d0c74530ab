# the mends of releases 1.3 and 2.2: triangulation that bounds the frame time, and the apb
# domain's copy of the core reset asserted through its synchronizer; new bench runs for both
# The patches apply to the copies of 1.3 (after the ECO's and 2.0's triangulation patch) and
# 2.2 (after 2.1's), and to the reference copy 2.0 + mends, which isolates 2.1's own patches.

MEND_PATCHES := $(wildcard mend/triangulation.patch) mend/core_reset.patch $(wildcard mend/bench.patch)
MEND_RTL_NEW :=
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

# rtl files of the copy in FOLDER
mend_rtl = $(patsubst rtl/%,$1/src/rtl/%,$(RTL_FILES)) $(addprefix $1/src/rtl/,$(MEND_RTL_NEW))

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
