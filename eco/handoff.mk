# hand-off views of release 1.1, written by the release's rules from the eco layout
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_SDC_CAPTURE := constraints/mre_capture.sdc
ECO_HANDOFF_TABLES := integration_pins_1_1.inc integration_arcs_1_1.inc
.PHONY: eco-handoff eco-handoff-bad-input-check handoff-digests

# eco file and its name in the release's flow, the nominal extraction as the typical one
ECO_LAYOUT_LINKS := 8_final.odb:8_final.odb 8_final.def:8_final.def 8_final.v:8_final.v mre.gds:mre.gds \
  eco_2_repair.spef:7_route.spef eco_2_repair_slow.spef:7_route_slow.spef eco_2_repair_fast.spef:7_route_fast.spef

# The eco layout is read as it stands and never rebuilt, so these targets run after
# make eco-gds. A GDS older than its database means a stream-out is missing. The links
# are made under make -n too, so that a dry run shows what the real one would do.
define eco_layout_links
@+mkdir -p $(ECO_LAYOUT)
@+for link in $(ECO_LAYOUT_LINKS); do \
  file=$(ECO_FLOW)/$${link%%:*}; \
  test -f $$file || { echo "eco hand-off: no $$file, run make eco-gds first"; exit 1; }; \
  ln -sfn $(abspath $(ECO_FLOW))/$${link%%:*} $(ECO_LAYOUT)/$${link#*:}; \
done
@+test $(ECO_FLOW)/mre.gds -nt $(ECO_FLOW)/8_final.odb \
  || { echo "eco hand-off: $(ECO_FLOW)/mre.gds is older than 8_final.odb, run make eco-gds first"; exit 1; }
endef

# The stages behind the final files are given to make as old, so that their digests
# never start the release's flow in the layout folder. The final files keep their own
# dates, so the views follow a new eco layout.
eco_handoff_options = --no-print-directory FLOW_BUILD=$(ECO_LAYOUT) FLOW_NETLIST=$(ECO_SYNTH_NETLIST) \
  HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_MODES="func shift capture" HANDOFF_TABLES="$(ECO_HANDOFF_TABLES)" \
  HANDOFF_CAPTURE=1 HANDOFF_RELEASE=1_1 HANDOFF_TARGET=eco-handoff \
  SIGNOFF_CONFIG=signoff/mre_eco.toml $(addprefix -o $(ECO_LAYOUT)/,8_final.sum 7_route.odb 7_route_timing.rpt gds.sum)

eco-handoff:
	$(eco_layout_links)
	@$(MAKE) $(eco_handoff_options) handoff
	@for table in pins arcs; do \
	  if cmp -s $(ECO_HANDOFF)/work/integration_$$table.inc doc/integration_$$table.inc; then \
	    echo "integration_$${table}_1_1.inc: rows equal to release 1.0"; \
	  else echo "integration_$${table}_1_1.inc: rows differ from release 1.0"; fi; \
	done

# The views of 1.0 and 1.1 must stay as released while the scripts change for later
# releases. Their digests are checked against the committed list, which this target
# writes to the build folder first.
HANDOFF_DIGESTS := runs/handoff_views_1_0_1_1.sha256

handoff-digests: handoff eco-handoff
	@python3 scripts/view_digests.py $(BUILD)/handoff_views_1_0_1_1.sha256 $(HANDOFF_DIGESTS) 1.0=$(HANDOFF_DIR) 1.1=$(ECO_HANDOFF)

# the release's bad inputs, and capture constraints with scan_en set as in shift
eco_handoff_bad = $(ECO_HANDOFF)/work/bad/capture
eco_handoff_digests = $(ECO_HANDOFF)/work/bad/digests

eco-handoff-bad-input-check:
	$(eco_layout_links)
	@$(MAKE) $(eco_handoff_options) handoff-bad-input-check
	@rm -rf $(eco_handoff_bad)
	@mkdir -p $(eco_handoff_bad)/work
	@for file in mre.v mre_slow.spef mre_func.sdc mre_shift.sdc; do ln -s $(abspath $(ECO_HANDOFF))/$$file $(eco_handoff_bad)/; done
	@for mode in func shift capture; do ln -s $(abspath $(ECO_HANDOFF))/work/mre_$${mode}_source.sdc $(eco_handoff_bad)/work/; done
	@sed 's/^set_case_analysis 0 \[get_ports {scan_en}\]$$/set_case_analysis 1 [get_ports {scan_en}]/' \
	  $(ECO_HANDOFF)/mre_capture.sdc > $(eco_handoff_bad)/mre_capture.sdc
	@if cmp -s $(ECO_HANDOFF)/mre_capture.sdc $(eco_handoff_bad)/mre_capture.sdc; then \
	  echo "no scan_en case analysis in $(ECO_HANDOFF)/mre_capture.sdc"; exit 1; fi
	@if $(flow_env) FLOW_BUILD=$(ECO_LAYOUT) FLOW_NETLIST=$(ECO_SYNTH_NETLIST) HANDOFF_DIR=$(eco_handoff_bad) \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=slow $(PNR) eco/readback_final.tcl \
	  > $(eco_handoff_bad)/readback.log 2>&1; then \
	  echo "read-back passed capture constraints with scan_en set as in shift"; exit 1; fi
	@grep "^read-back: FAIL: mre_capture.sdc reads back unlike" $(eco_handoff_bad)/readback.log
	@echo "the capture read-back failed on its bad input, as it must"
	@rm -rf $(eco_handoff_digests)
	@mkdir -p $(eco_handoff_digests)
	@for view in SHA256SUMS $$(awk '{print $$2}' $(ECO_HANDOFF)/SHA256SUMS); do \
	  ln -s $(abspath $(ECO_HANDOFF))/$$view $(eco_handoff_digests)/; done
	@rm $(eco_handoff_digests)/mre_slow.lib
	@cp $(ECO_HANDOFF)/mre_slow.lib $(eco_handoff_digests)/
	@printf '#' | dd of=$(eco_handoff_digests)/mre_slow.lib bs=1 seek=1 conv=notrunc status=none
	@test "$$(cmp -l $(ECO_HANDOFF)/mre_slow.lib $(eco_handoff_digests)/mre_slow.lib | wc -l)" = 1
	@if python3 scripts/view_digests.py $(eco_handoff_digests)/digests.sha256 $(HANDOFF_DIGESTS) 1.1=$(eco_handoff_digests) \
	  > $(eco_handoff_digests)/digests.log; then echo "digest check passed a view changed in one byte"; exit 1; fi
	@cat $(eco_handoff_digests)/digests.log
	@echo "the digest check of the 1.1 views failed on its bad input, as it must"

# rules for the capture mode, in the release's hand-off run on the layouts of 1.1 and 1.2 only
ifeq ($(HANDOFF_CAPTURE),1)

$(HANDOFF_WORK)/sdc_capture.sum: eco/handoff_sdc.tcl

$(HANDOFF_DIR)/mre_capture.sdc: $(HANDOFF_WORK)/sdc_capture.sum
	$(call handoff_run,eco/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_capture.log,HANDOFF_MODE=capture FLOW_SDC_CAPTURE=$(ECO_SDC_CAPTURE))

$(HANDOFF_WORK)/mre_capture_source.sdc: $(HANDOFF_DIR)/mre_capture.sdc ;

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/readback_final_%.log): $(HANDOFF_WORK)/readback_final_%.log: eco/readback_final.tcl \
  scripts/readback_final.tcl $(handoff_common) $(HANDOFF_DIR)/mre.v $(HANDOFF_DIR)/mre_%.spef \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/mre_%.sdc) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/mre_%_source.sdc)
	$(call handoff_check,$(handoff_env) HANDOFF_CORNER=$* $(PNR) eco/readback_final.tcl)

# tables of the release, compared with their own committed copies
$(HANDOFF_TABLES:%=$(HANDOFF_WORK)/%): $(HANDOFF_WORK)/%_$(HANDOFF_RELEASE).inc: $(HANDOFF_WORK)/%.inc
	@sed '1s/ of make handoff, / of make $(HANDOFF_TARGET), /' $< > $@
	@head -n 1 $@ | grep -q ' of make $(HANDOFF_TARGET), ' || { rm -f $@; echo "$<: no make handoff in its first line"; exit 1; }

endif
