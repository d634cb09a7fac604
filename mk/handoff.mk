# the views for the chip integrator, from the final databases of both levels;
# make lane-final top-final first, since these rules never rebuild the layout.
# HANDOFF_TOP_DIR can name another final top database of the same names, such
# as the spare-cell top, with HANDOFF_SKEW_REPORT its skew report; the lane is taken
# from FINAL_LANE_DIR
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_DIR ?= $(FINAL_TOP_DIR)
HANDOFF_SKEW_REPORT ?= $(SKEW_DIR)/skew_report.rst
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(wildcard scripts/handoff/*.tcl scripts/handoff/*.py)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hirson_lsi.$(mode).$(corner).sdc))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hirson_lsi_$(corner).lib)
upper = $(shell echo $(1) | tr a-z A-Z)

# the final files of both levels, copied as they are
HANDOFF_COPIES := $(HANDOFF_TOP_DIR)/6_final.gds:hirson_lsi.gds $(HANDOFF_TOP_DIR)/6_final.v:hirson_lsi.v \
  $(FINAL_LANE_DIR)/6_final.v:lsi_lane.v $(FINAL_LANE_DIR)/lsi_lane.lef:lsi_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/6_final_$(corner).spef:hirson_lsi_$(corner).spef \
    $(FINAL_LANE_DIR)/6_final_$(corner).spef:lsi_lane_$(corner).spef $(FINAL_LANE_DIR)/lsi_lane_$(corner).lib:lsi_lane_$(corner).lib)

.PHONY: handoff handoff-files handoff-copies handoff-check handoff-check-liberty handoff-check-netlist \
  handoff-check-test handoff-check-netlist-test
# the stamps stay, so that a view is rebuilt only on a change
.SECONDARY: $(HANDOFF_WORK)/lef.hash $(HANDOFF_WORK)/pins.hash $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/view_$(corner).hash) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_$(mode).$(corner).hash))

handoff: handoff-files $(HANDOFF_DIR)/hirson_lsi.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/pin_table.inc
	@ls -l $(HANDOFF_DIR) | grep -v '^total'

handoff-files: handoff-copies
	@if [ -f $(HANDOFF_SKEW_REPORT) ]; then cp $(HANDOFF_SKEW_REPORT) $(HANDOFF_DIR)/skew_report.rst; \
	  else echo "$(HANDOFF_SKEW_REPORT) is missing: run make top-skew"; exit 1; fi

# a hard link where the build folder allows one, so a copy is never edited in place
handoff-copies:
	@mkdir -p $(HANDOFF_DIR)
	@for pair in $(HANDOFF_COPIES); do \
	  source=$${pair%%:*}; target=$(HANDOFF_DIR)/$${pair##*:}; \
	  $(call need_file,$$source,run make lane-final top-final); \
	  ln -f $$source $$target 2>/dev/null || cp $$source $$target; \
	done

# the flat routed top at one corner: $(call handoff_flat,CORNER,SCRIPT,LOG,ENVIRONMENT)
handoff_flat = $(call place_and_route,$(FLOW_ENV) CORNER=$(call upper,$(1)) TOP_NETLIST=$(HANDOFF_TOP_DIR)/6_final.v \
  LANE_NETLIST=$(FINAL_LANE_DIR)/6_final.v TOP_SPEF=$(HANDOFF_TOP_DIR)/6_final_$(1).spef LANE_SPEF=$(FINAL_LANE_DIR)/6_final_$(1).spef $(4),$(2),$(3))
handoff_flat_inputs = $(HANDOFF_TOP_DIR)/6_final.v $(FINAL_LANE_DIR)/6_final.v $(HANDOFF_TOP_DIR)/6_final_$(1).spef $(FINAL_LANE_DIR)/6_final_$(1).spef

# the block's LEF: the router's abstract with obstructions over the L alone, and its check
$(HANDOFF_WORK)/lef.hash: FORCE
	@scripts/content_hash.sh $@ flow/top/handoff.tcl scripts/handoff/block_lef.py scripts/handoff/outline.py \
	  $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.def $(HANDOFF_TOP_DIR)/6_final_ss.spef $(FINAL_LANE_DIR)/lsi_lane.lef $(FINAL_LANE_DIR)/lsi_lane_ss.lib
$(HANDOFF_DIR)/hirson_lsi.lef: $(HANDOFF_WORK)/lef.hash
	$(call place_and_route,$(TOP_ENV) FLOW_DIR=$(HANDOFF_TOP_DIR) LANE_LEF=$(FINAL_LANE_DIR)/lsi_lane.lef \
	  LANE_LIB=$(FINAL_LANE_DIR)/lsi_lane_ss.lib CORNER=SS ABSTRACT=$(HANDOFF_WORK)/abstract.lef,flow/top/handoff.tcl,$(HANDOFF_WORK)/abstract.log)
	python3 scripts/handoff/block_lef.py write $(HANDOFF_WORK)/abstract.lef $(HANDOFF_TOP_DIR)/6_final.def $@.tmp
	python3 scripts/handoff/block_lef.py check $@.tmp $(HANDOFF_TOP_DIR)/6_final.def
	@mv $@.tmp $@

# a timing view at each corner, one a session, from the flat routed top
$(HANDOFF_WORK)/view_%.hash: FORCE
	@scripts/content_hash.sh $@ scripts/handoff/write_view.tcl scripts/handoff/flat_design.tcl \
	  constraints/hirson_lsi.func.sdc $(call handoff_flat_inputs,$*)
$(HANDOFF_DIR)/hirson_lsi_%.lib: $(HANDOFF_WORK)/view_%.hash
	$(call handoff_flat,$*,scripts/handoff/write_view.tcl,$(HANDOFF_WORK)/view_$*.log,SDC=constraints/hirson_lsi.func.sdc OUT=$@)

# constraints that stand alone, one file a mode and corner, each checked on the
# flat routed top against the project's own: every endpoint's slack must be equal;
# the func session also writes the flat boundary figures for the drop-in check
sdc_mode = $(word 1,$(subst ., ,$(1)))
sdc_corner = $(word 2,$(subst ., ,$(1)))
$(HANDOFF_WORK)/sdc_%.hash: FORCE
	@scripts/content_hash.sh $@ scripts/handoff/write_sdc.tcl scripts/handoff/sdc_slacks.tcl scripts/handoff/boundary.tcl \
	  scripts/handoff/endpoint_slacks.tcl scripts/handoff/flat_design.tcl scripts/handoff/compare_slacks.py \
	  constraints/hirson_lsi.$(call sdc_mode,$*).sdc $(call handoff_flat_inputs,$(call sdc_corner,$*))
$(HANDOFF_DIR)/hirson_lsi.%.sdc: $(HANDOFF_WORK)/sdc_%.hash
	$(call handoff_flat,$(call sdc_corner,$*),scripts/handoff/write_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,MODE=$(call sdc_mode,$*) \
	  SDC=constraints/hirson_lsi.$(call sdc_mode,$*).sdc OUT=$(HANDOFF_WORK)/hirson_lsi.$*.sdc SLACKS=$(HANDOFF_WORK)/original.$*.tsv \
	  $(if $(filter func,$(call sdc_mode,$*)),BOUNDARY=$(HANDOFF_WORK)/flat_boundary_$(call sdc_corner,$*).tsv))
	$(call handoff_flat,$(call sdc_corner,$*),scripts/handoff/sdc_slacks.tcl,$(HANDOFF_WORK)/sdc_check_$*.log,\
	  SDC=$(HANDOFF_WORK)/hirson_lsi.$*.sdc SLACKS=$(HANDOFF_WORK)/generated.$*.tsv)
	python3 scripts/handoff/compare_slacks.py $(HANDOFF_WORK)/original.$*.tsv $(HANDOFF_WORK)/generated.$*.tsv
	@cp $(HANDOFF_WORK)/hirson_lsi.$*.sdc $@
$(HANDOFF_WORK)/flat_boundary_%.tsv: $(HANDOFF_DIR)/hirson_lsi.func.%.sdc
	@test -f $@

# the pin table of the integration notes, which doc/integration.rst includes
$(HANDOFF_WORK)/pins.hash: FORCE
	@scripts/content_hash.sh $@ scripts/handoff/pin_table.py scripts/handoff/outline.py $(HANDOFF_TOP_DIR)/6_final.def
$(HANDOFF_DIR)/pin_table.inc: $(HANDOFF_WORK)/pins.hash
	python3 scripts/handoff/pin_table.py $(HANDOFF_TOP_DIR)/6_final.def $@
	@cmp -s $@ doc/pin_table.inc || { cp $@ doc/pin_table.inc; echo "doc/pin_table.inc updated: commit it"; }

# the drop-in check: the block in a chip-level run at SS and FF against the
# flat routed top, once on its hand-off LEF, Liberty and SDC, and once on the
# netlists and SPEF of both levels with the same SDC. Both views are judged
# even where one fails, and the target fails if either does.
$(HANDOFF_WORK)/chip.v $(HANDOFF_WORK)/chip.spef &: $(HANDOFF_DIR)/hirson_lsi.lef scripts/handoff/chip_netlist.py
	python3 scripts/handoff/chip_netlist.py $< $(HANDOFF_WORK)/chip.v $(HANDOFF_WORK)/chip.spef
# $(call chip_timing,CORNER,LIBERTY,OUT,LOG)
chip_timing = mkdir -p $(dir $(4)) && $(FLOW_ENV) CORNER=$(call upper,$(1)) BLOCK_LEF=$(HANDOFF_DIR)/hirson_lsi.lef \
  BLOCK_LIB=$(2) CHIP_NETLIST=$(HANDOFF_WORK)/chip.v SDC=$(HANDOFF_DIR)/hirson_lsi.func.$(1).sdc OUT=$(3) \
  openroad -no_init -no_splash -exit scripts/handoff/chip_timing.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
# $(call chip_netlist_timing,CORNER,TOP_SPEF,LANE_SPEF,OUT,LOG)
chip_netlist_timing = $(call place_and_route,$(FLOW_ENV) CORNER=$(call upper,$(1)) CHIP_NETLIST=$(HANDOFF_WORK)/chip.v \
  CHIP_SPEF=$(HANDOFF_WORK)/chip.spef TOP_NETLIST=$(HANDOFF_DIR)/hirson_lsi.v LANE_NETLIST=$(HANDOFF_DIR)/lsi_lane.v TOP_SPEF=$(2) LANE_SPEF=$(3) \
  SDC=$(HANDOFF_DIR)/hirson_lsi.func.$(1).sdc OUT=$(4),scripts/handoff/chip_timing_netlist.tcl,$(5))
# $(call dropin_check,VIEW,OUT_DIR,SS_VIEW_FIGURES,FF_VIEW_FIGURES)
dropin_check = python3 scripts/handoff/dropin_check.py $(1) $(2) SS $(HANDOFF_WORK)/flat_boundary_ss.tsv $(3) \
  FF $(HANDOFF_WORK)/flat_boundary_ff.tsv $(4)

HANDOFF_CHECK_INPUTS := $(HANDOFF_WORK)/chip.v $(HANDOFF_DIR)/hirson_lsi_ss.lib $(HANDOFF_DIR)/hirson_lsi_ff.lib \
  $(HANDOFF_DIR)/hirson_lsi.func.ss.sdc $(HANDOFF_DIR)/hirson_lsi.func.ff.sdc \
  $(HANDOFF_WORK)/flat_boundary_ss.tsv $(HANDOFF_WORK)/flat_boundary_ff.tsv
HANDOFF_NETLIST_INPUTS := $(HANDOFF_WORK)/chip.v $(HANDOFF_WORK)/chip.spef $(HANDOFF_DIR)/hirson_lsi.func.ss.sdc $(HANDOFF_DIR)/hirson_lsi.func.ff.sdc \
  $(HANDOFF_WORK)/flat_boundary_ss.tsv $(HANDOFF_WORK)/flat_boundary_ff.tsv
HANDOFF_VIEWS := netlist liberty

handoff-check:
	@failed=""; verdicts=""; \
	for view in $(HANDOFF_VIEWS); do \
	  if $(MAKE) --no-print-directory handoff-check-$$view; then verdict=PASS; else verdict=FAIL; failed="$$failed $$view"; fi; \
	  verdicts="$$verdicts $$view $$verdict"; \
	done; \
	echo "handoff-check:$$verdicts"; \
	[ -z "$$failed" ]

handoff-check-liberty: $(HANDOFF_CHECK_INPUTS)
	$(call chip_timing,ss,$(HANDOFF_DIR)/hirson_lsi_ss.lib,$(HANDOFF_WORK)/chip_boundary_ss.tsv,$(HANDOFF_WORK)/chip_ss.log)
	$(call chip_timing,ff,$(HANDOFF_DIR)/hirson_lsi_ff.lib,$(HANDOFF_WORK)/chip_boundary_ff.tsv,$(HANDOFF_WORK)/chip_ff.log)
	$(call dropin_check,liberty,$(HANDOFF_DIR),$(HANDOFF_WORK)/chip_boundary_ss.tsv,$(HANDOFF_WORK)/chip_boundary_ff.tsv)

handoff-check-netlist: handoff-copies $(HANDOFF_NETLIST_INPUTS)
	$(call chip_netlist_timing,ss,$(HANDOFF_DIR)/hirson_lsi_ss.spef,$(HANDOFF_DIR)/lsi_lane_ss.spef,$(HANDOFF_WORK)/chip_netlist_ss.tsv,$(HANDOFF_WORK)/chip_netlist_ss.log)
	$(call chip_netlist_timing,ff,$(HANDOFF_DIR)/hirson_lsi_ff.spef,$(HANDOFF_DIR)/lsi_lane_ff.spef,$(HANDOFF_WORK)/chip_netlist_ff.tsv,$(HANDOFF_WORK)/chip_netlist_ff.log)
	$(call dropin_check,netlist,$(HANDOFF_DIR),$(HANDOFF_WORK)/chip_netlist_ss.tsv,$(HANDOFF_WORK)/chip_netlist_ff.tsv)

# each hand-off check must refuse its bad input: timing views written from the
# top's database after the clock tree, on the lanes' views and placement
# wires; a func SDC whose AXI4-Stream input budget is 5 ps longer; and the
# router's own abstract, whose obstructions cover the notch
HANDOFF_CASES := $(HANDOFF_WORK)/cases
OLDER_STAGE := 4_2_hold_fast
handoff-check-test: $(HANDOFF_CHECK_INPUTS) $(HANDOFF_DIR)/hirson_lsi.lef handoff-check-netlist-test
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	@$(call need_file,$(TOP_DIR)/$(OLDER_STAGE).odb,run make top-cts)
	$(call place_and_route,$(TOP_ENV) CORNER=SS VIEW_STAGE=$(OLDER_STAGE) VIEW=$(HANDOFF_CASES)/older_ss.lib,flow/top/handoff.tcl,$(HANDOFF_CASES)/older_ss.log)
	$(call place_and_route,$(TOP_ENV) CORNER=FF LANE_LIB=$(LANE_DIR)/lsi_lane_ff.lib VIEW_STAGE=$(OLDER_STAGE) VIEW=$(HANDOFF_CASES)/older_ff.lib,flow/top/handoff.tcl,$(HANDOFF_CASES)/older_ff.log)
	$(call chip_timing,ss,$(HANDOFF_CASES)/older_ss.lib,$(HANDOFF_CASES)/chip_boundary_ss.tsv,$(HANDOFF_CASES)/chip_ss.log)
	$(call chip_timing,ff,$(HANDOFF_CASES)/older_ff.lib,$(HANDOFF_CASES)/chip_boundary_ff.tsv,$(HANDOFF_CASES)/chip_ff.log)
	@$(call expect_failure,views from an older database,$(call dropin_check,liberty,$(HANDOFF_CASES),$(HANDOFF_CASES)/chip_boundary_ss.tsv,$(HANDOFF_CASES)/chip_boundary_ff.tsv),$(HANDOFF_CASES)/dropin.log,over: SS event strobes)
	python3 tests/cases/handoff_sdc_longer.py $(HANDOFF_DIR)/hirson_lsi.func.ss.sdc $(HANDOFF_CASES)/longer.func.ss.sdc
	$(call handoff_flat,ss,scripts/handoff/sdc_slacks.tcl,$(HANDOFF_CASES)/longer.log,SDC=$(HANDOFF_CASES)/longer.func.ss.sdc SLACKS=$(HANDOFF_CASES)/longer.func.ss.tsv)
	@$(call expect_failure,constraints with a longer input budget,python3 scripts/handoff/compare_slacks.py $(HANDOFF_WORK)/original.func.ss.tsv $(HANDOFF_CASES)/longer.func.ss.tsv,$(HANDOFF_CASES)/longer_compare.log,slacks differ)
	@$(call expect_failure,abstract over the notch,python3 scripts/handoff/block_lef.py check $(HANDOFF_WORK)/abstract.lef $(HANDOFF_TOP_DIR)/6_final.def,$(HANDOFF_CASES)/abstract_check.log,in the notch)

# the netlist and SPEF view must refuse a lane SPEF whose tx_data[7] net
# carries 50 fF more, which reaches every lane, and must fail where a SPEF is missing
HANDOFF_NETLIST_CASES := $(HANDOFF_WORK)/cases_netlist
handoff-check-netlist-test: handoff-copies $(HANDOFF_NETLIST_INPUTS)
	rm -rf $(HANDOFF_NETLIST_CASES)
	mkdir -p $(HANDOFF_NETLIST_CASES)
	python3 tests/cases/handoff_spef_heavy_net.py $(HANDOFF_DIR)/lsi_lane_ss.spef $(HANDOFF_NETLIST_CASES)/lsi_lane_ss.spef 'tx_data[7]'
	$(call chip_netlist_timing,ss,$(HANDOFF_DIR)/hirson_lsi_ss.spef,$(HANDOFF_NETLIST_CASES)/lsi_lane_ss.spef,$(HANDOFF_NETLIST_CASES)/chip_netlist_ss.tsv,$(HANDOFF_NETLIST_CASES)/chip_netlist_ss.log)
	@$(call expect_failure,lane SPEF with a heavy Tx net,python3 scripts/handoff/dropin_check.py netlist $(HANDOFF_NETLIST_CASES) \
	  SS $(HANDOFF_WORK)/flat_boundary_ss.tsv $(HANDOFF_NETLIST_CASES)/chip_netlist_ss.tsv,$(HANDOFF_NETLIST_CASES)/dropin.log,over: SS Tx slack$(comma) lane 7 tx_data_7[7] setup)
	@$(call expect_failure,missing lane SPEF,$(call chip_netlist_timing,ss,$(HANDOFF_DIR)/hirson_lsi_ss.spef,$(HANDOFF_NETLIST_CASES)/missing.spef,$(HANDOFF_NETLIST_CASES)/missing.tsv,$(HANDOFF_NETLIST_CASES)/missing_run.log),$(HANDOFF_NETLIST_CASES)/missing.log,missing.spef is missing)
