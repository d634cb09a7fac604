# continuous integration steps
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CASE_DIR = $(LANE_DIR)/cases
CI_LOG ?= build/ci

# Four tracks run side by side, each step of a track after the one before.
# The function checks of the two levels are the longest, and their mutants
# the longest part of them, so they share the cores equally and run at full
# priority. The benches and the lane's flow run lower, because they end
# well before. Each track is given as its steps, its nice increment and the
# make settings of its steps.
CI_TOP_STEPS := ci-signoff-top
CI_LANE_STEPS := ci-signoff-lane
CI_BENCH_STEPS := ci-reset-x ci-bench-directed ci-bench-unit ci-bench-rtl-faults
CI_FLOW_STEPS := ci-lane-place ci-lane-rules ci-lane-rules-test ci-lane-equiv ci-early-lane ci-early-top \
  ci-lane-check ci-lane-check-test ci-scan-lane
CI_TRACKS := "$(CI_TOP_STEPS)|0|SIGNOFF_JOBS=8" \
  "$(CI_LANE_STEPS)|0|SIGNOFF_JOBS=8" \
  "$(CI_BENCH_STEPS)|6|BENCH_JOBS=4" \
  "$(CI_FLOW_STEPS)|6|NUM_THREADS=3 SIGNOFF_JOBS=3"
CI_STEPS := $(CI_TOP_STEPS) $(CI_LANE_STEPS) $(CI_BENCH_STEPS) $(CI_FLOW_STEPS)

.PHONY: ci $(CI_STEPS)

# Every step runs, even after a failure, and the last line counts them. A
# step's result file holds its verdict, its seconds and its start within the
# run. The cell models are made first, because steps of two tracks read them.
ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory $(CHECK_DIR)/cells.v > $(CI_LOG)/sources.log 2>&1 || { cat $(CI_LOG)/sources.log; exit 1; }
	@start=$$(date +%s); \
	for track in $(CI_TRACKS); do \
	  ( steps=$${track%%|*}; rest=$${track#*|}; priority=$${rest%%|*}; settings=$${rest#*|}; \
	    for step in $$steps; do \
	      begin=$$(date +%s); \
	      if nice -n $$priority $(MAKE) --no-print-directory $$step $$settings > $(CI_LOG)/$$step.log 2>&1; then result=passed; \
	      else result=FAILED; fi; \
	      echo "$$result $$(($$(date +%s) - begin)) $$((begin - start))" > $(CI_LOG)/$$step.result; \
	      echo "== $$step $$result in $$(($$(date +%s) - begin)) s"; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; cat $(CI_LOG)/$$step.log; \
	  read result seconds offset < $(CI_LOG)/$$step.result || result=FAILED; \
	  echo "== $$step $$result in $$seconds s, from $$offset s"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: $$(($$(date +%s) - start)) s, failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# $(call signoff_run,CONFIG,OUT,OPTIONS,VERDICTS): passes on exit 0 with one of the verdicts
define signoff_run
mkdir -p $(dir $(2))
signoff run $(1) $(3) -j $(SIGNOFF_JOBS) --out $(2) > $(2).log 2>&1; status=$$?; cat $(2).log; \
  verdict=$$(grep -Eo '^SIGNOFF [A-Z]+' $(2).log | tail -1 | cut -d' ' -f2); \
  case "$$verdict" in $(4)) exit $$status ;; esac; \
  echo "$(1): verdict '$$verdict' (exit $$status), not $(4)"; exit 1
endef

# $(call expect_failure,NAME,COMMAND,LOG,TEXT): the check must fail on a bad input, with TEXT in its output
define expect_failure
if ( $(2) ) > $(3) 2>&1; then cat $(3); echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -F -- '$(4)' $(3) || { cat $(3); echo "$(1): the check failed without '$(4)'"; exit 1; }; \
  echo "$(1): refused, as it must"
endef

# function: the locked limits, the design description and the testbench
ci-signoff-lane:
	$(call signoff_run,signoff/lsi_lane.toml,$(SIGNOFF_OUT)/ci_lane,--only $(SIGNOFF_CHECKS),PARTIAL|OPEN)
ci-signoff-top:
	$(call signoff_run,signoff/hirson_lsi.toml,$(SIGNOFF_OUT)/ci_top,--only $(SIGNOFF_CHECKS),PARTIAL|OPEN)

# the lane from synthesis through detailed placement, with scan swapped and stitched
ci-lane-place: lane-place

# constraints of both modes, placement, macros and supplies on the placed lane
LANE_PLACED_ENV = $(LANE_ENV) STAGE=3_3_detail_place
ci-lane-rules: lane-place
	$(call layout_rules,$(LANE_PLACED_ENV) SDC=constraints/lsi_lane.func.sdc,$(LANE_DIR)/logs/rules_func.log)
	$(call layout_rules,$(LANE_PLACED_ENV) SDC=constraints/lsi_lane.shift.sdc,$(LANE_DIR)/logs/rules_shift.log)

# each of those checks must refuse its bad input
ci-lane-rules-test: lane-place
	rm -rf $(CASE_DIR)
	mkdir -p $(CASE_DIR)
	@$(call expect_failure,unmatched constraint,$(call layout_rules,$(LANE_PLACED_ENV) SDC=tests/cases/lsi_lane.unmatched.sdc,$(CASE_DIR)/unmatched/check.log),$(CASE_DIR)/unmatched.log,a constraint matches nothing)
	@$(call expect_failure,unconstrained endpoint,$(call layout_rules,$(LANE_PLACED_ENV) SDC=tests/cases/lsi_lane.unconstrained.sdc,$(CASE_DIR)/unconstrained/check.log),$(CASE_DIR)/unconstrained.log,check_setup finds gaps)
	@for case in illegal_macro unconnected_supply floating_strap; do \
	  mkdir -p $(CASE_DIR)/$$case; \
	  $(call place_and_route,$(LANE_PLACED_ENV) OUT_DIR=$(CASE_DIR)/$$case,tests/cases/$$case.tcl,$(CASE_DIR)/$$case/damage.log) || exit 1; \
	done
	@$(call expect_failure,illegal macro,$(call layout_rules,$(LANE_PLACED_ENV) FLOW_DIR=$(CASE_DIR)/illegal_macro,$(CASE_DIR)/illegal_macro/check.log),$(CASE_DIR)/illegal_macro.log,macro u_stray_sram lies outside the core)
	@$(call expect_failure,unconnected supply pin,$(call layout_rules,$(LANE_PLACED_ENV) FLOW_DIR=$(CASE_DIR)/unconnected_supply,$(CASE_DIR)/unconnected_supply/check.log),$(CASE_DIR)/unconnected_supply.log,supply pins unconnected)
	@$(call expect_failure,floating strap,$(call layout_rules,$(LANE_PLACED_ENV) FLOW_DIR=$(CASE_DIR)/floating_strap,$(CASE_DIR)/floating_strap/check.log),$(CASE_DIR)/floating_strap.log,VDD grid has unconnected shapes)

# the placed lane, scan stitched, against its RTL
ci-lane-equiv: lane-place
	$(call equivalence,lsi_lane,$(LANE_DIR)/1_synth/sources.txt,$(LANE_DIR),3_3_detail_place,$(LANE_DIR)/equiv)

# constraints and taps before routing; the top is judged on its synthesized netlist
ci-early-lane: lane-place
	$(call signoff_run,signoff/lsi_lane.toml,$(SIGNOFF_OUT)/early_lane,--early $(LANE_DIR)/3_3_detail_place.def,PARTIAL)
ci-early-top: lane-place top-synth
	$(call signoff_run,signoff/hirson_lsi.toml,$(SIGNOFF_OUT)/early_top,--early $(TOP_DIR)/1_synth/hirson_lsi.v,PARTIAL)

# floorplan and scan chains of the placed lane, and the check's own test
ci-lane-check: lane-check
ci-lane-check-test: lane-check-test

# scan shift through every lane chain, and no unknown control output after
# reset, each with the test that it refuses a bad input
ci-scan-lane: lane-place
	$(MAKE) --no-print-directory check-scan-lane
	$(MAKE) --no-print-directory check-scan-test
ci-reset-x:
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory check-reset-x-test

# the directed testbench runs, every DP and FRL rate among them, and the bench's
# own checks on their bad inputs
ci-bench-directed:
	$(MAKE) --no-print-directory bench-directed

# the unit bench of one bank, and the faults that it must refuse
ci-bench-unit:
	$(MAKE) --no-print-directory bench-unit
	$(MAKE) --no-print-directory bench-unit-faults

# faults planted in copies of the RTL, each refused by a directed run
ci-bench-rtl-faults:
	$(MAKE) --no-print-directory bench-rtl-faults
