# checks of targets that the sign-off command does not measure
CHECK_DIR ?= build/checks
CHECK_CASE_DIR ?= build/checks/cases
CHECKS := check-scan-lane check-scan-top check-reset-x check-slvt check-partition lane-check-final
CHECK_TESTS := check-scan-test check-reset-x-test check-slvt-test check-partition-test

.PHONY: checks check-tests $(CHECKS) $(CHECK_TESTS)

# every check runs, even after a failure, and the last line counts them
checks check-tests:
	@passed=0; failed=0; failures=""; \
	for step in $(if $(filter checks,$@),$(CHECKS),$(CHECK_TESTS)); do \
	  echo "== $$step"; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "== $$step $$result in $$(($$(date +%s) - begin)) s"; \
	done; \
	echo "$@: $$passed passed, $$failed failed:$${failures:- none}"; \
	[ $$failed -eq 0 ]

# the last layout of each level: the final database once there is one, else detailed placement
CHECK_LANE_LAYOUT = $(FINAL_LANE_DIR)/$(if $(wildcard $(FINAL_LANE_DIR)/6_final.odb),6_final,3_3_detail_place)
CHECK_TOP_LAYOUT = $(FINAL_TOP_DIR)/$(if $(wildcard $(FINAL_TOP_DIR)/6_final.odb),6_final,3_3_detail_place)
CHECK_LANE_DEF = $(CHECK_LANE_LAYOUT).def
CHECK_TOP_DEF = $(CHECK_TOP_LAYOUT).def

# $(call need_file,PATH,HINT): a missing input fails the check
need_file = test -f $(1) || { echo "$(1) is missing: $(2)"; exit 1; }

# cell models for simulation, with LVT and SLVT names
$(CHECK_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# scan shift through every chain of the stitched netlists
SCAN_LANE_CLOCKS := core_clk core_clk rx_fclk tx_clk
SCAN_TOP_CLOCKS := $(foreach lane,0 1 2 3 4 5 6 7,$(SCAN_LANE_CLOCKS)) core_clk core_clk core_clk core_clk core_clk pclk
SCAN_LANE_NETLIST ?= $(CHECK_DIR)/netlist/lane/lsi_lane.v
SCAN_TOP_NETLIST ?= $(CHECK_DIR)/netlist/top/hirson_lsi.v

$(CHECK_DIR)/netlist/lane/lsi_lane.v: FORCE
	@$(call need_file,$(CHECK_LANE_LAYOUT).odb,run make lane-place)
	$(call place_and_route,$(LANE_ENV) FLOW_DIR=$(FINAL_LANE_DIR) STAGE=$(notdir $(CHECK_LANE_LAYOUT)) OUT=$(@D),tools/equiv/netlist.tcl,$(@D)/netlist.log)
$(CHECK_DIR)/netlist/top/hirson_lsi.v: FORCE
	@$(call need_file,$(CHECK_TOP_LAYOUT).odb,run make top-place)
	$(call place_and_route,$(TOP_ENV) FLOW_DIR=$(FINAL_TOP_DIR) STAGE=$(notdir $(CHECK_TOP_LAYOUT)) OUT=$(@D),tools/equiv/netlist.tcl,$(@D)/netlist.log)

# $(call scan_shift,TOP,CHAIN_CLOCKS,WORK_DIR,NETLISTS,DEFINES)
define scan_shift
@for netlist in $(4); do $(call need_file,$$netlist,no netlist); done
rm -rf $(3)
mkdir -p $(3)
python3 scripts/scan_chains.py --top $(1) --clocks "$(2)" --out $(3)/scan_chains.svh $(4) > $(3)/chains.log \
  || { cat $(3)/chains.log; exit 1; }
@grep -v '^chain' $(3)/chains.log
printf '%s\n' $(abspath $(CHECK_DIR)/cells.v $(4) tb/fakeram7_2048x39.sv tb/scan_shift_tb.sv) > $(3)/sources.txt
$(call simulate,$(3)/sources.txt,scan_shift_tb,$(3)/shift.log,$(3),$(5))
@grep -E '^(chain|SCAN SHIFT)' $(3)/shift.log
@grep -q '^SCAN SHIFT PASS' $(3)/shift.log || { echo "$(3)/shift.log: no pass line"; exit 1; }
endef

# a netlist given on the command line is taken as it is
check-scan-lane: $(filter %/netlist/lane/lsi_lane.v,$(SCAN_LANE_NETLIST)) $(CHECK_DIR)/cells.v
	$(call scan_shift,lsi_lane,$(SCAN_LANE_CLOCKS),$(CHECK_DIR)/scan_lane,$(SCAN_LANE_NETLIST))

# the top with its lanes as their own netlist, so that all 38 chains shift from the top's ports
check-scan-top: $(filter %/netlist/top/hirson_lsi.v %/netlist/lane/lsi_lane.v,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)) $(CHECK_DIR)/cells.v
	$(call scan_shift,hirson_lsi,$(SCAN_TOP_CLOCKS),$(CHECK_DIR)/scan_top,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),SCAN_LEVEL_TOP)

# four-state simulation of the top's RTL: no control output unknown after reset
RESET_X_RTL ?= $(TOP_RTL)

check-reset-x: $(CHECK_DIR)/cells.v
	@for source in $(RESET_X_RTL); do $(call need_file,$$source,no RTL source); done
	rm -rf $(CHECK_DIR)/reset_x
	mkdir -p $(CHECK_DIR)/reset_x
	printf '%s\n' $(abspath $(RESET_X_RTL) $(CHECK_DIR)/cells.v tb/fakeram7_2048x39.sv tb/reset_x_tb.sv) > $(CHECK_DIR)/reset_x/sources.txt
	$(call simulate,$(CHECK_DIR)/reset_x/sources.txt,reset_x_tb,$(CHECK_DIR)/reset_x/sim.log)
	@grep -E '^(reset_x|RESET X)' $(CHECK_DIR)/reset_x/sim.log
	@grep -q '^RESET X PASS' $(CHECK_DIR)/reset_x/sim.log || { echo "$(CHECK_DIR)/reset_x/sim.log: no pass line"; exit 1; }

# SLVT share of the standard cells, each level on its own
SLVT_LIMIT := 0.25
SLVT_LANE_DEF ?= $(CHECK_LANE_DEF)
SLVT_TOP_DEF ?= $(CHECK_TOP_DEF)

check-slvt:
	@$(call need_file,$(SLVT_LANE_DEF),run make lane-place)
	@$(call need_file,$(SLVT_TOP_DEF),run make top-place)
	python3 scripts/check_slvt.py lsi_lane $(SLVT_LANE_DEF) $(SLVT_LIMIT)
	python3 scripts/check_slvt.py hirson_lsi $(SLVT_TOP_DEF) $(SLVT_LIMIT)

# routed lane utilization, and the channels between the lanes along the bottom edge
PARTITION_LANE_DEF ?= $(FINAL_LANE_DIR)/6_final.def
PARTITION_TOP_DEF ?= $(CHECK_TOP_DEF)
PARTITION_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FINAL_LANE_DIR)/lsi_lane.lef

check-partition:
	@$(call need_file,$(PARTITION_LANE_DEF),run make lane-final)
	@$(call need_file,$(PARTITION_TOP_DEF),run make top-place)
	python3 scripts/check_partition.py $(PARTITION_LANE_DEF) $(PARTITION_TOP_DEF) $(PARTITION_LEFS)

# each check must refuse its bad input, with its own message
check-scan-test: $(SCAN_LANE_NETLIST)
	rm -rf $(CHECK_CASE_DIR)/scan
	mkdir -p $(CHECK_CASE_DIR)/scan
	python3 tests/cases/scan_enable_cut.py $(SCAN_LANE_NETLIST) $(CHECK_CASE_DIR)/scan/lsi_lane.v
	@$(call expect_failure,scan shift with a cut scan enable,$(MAKE) --no-print-directory check-scan-lane CHECK_DIR=$(CHECK_CASE_DIR)/scan SCAN_LANE_NETLIST=$(CHECK_CASE_DIR)/scan/lsi_lane.v,$(CHECK_CASE_DIR)/scan.log,SCAN SHIFT FAIL)
	@$(call expect_failure,scan shift without a netlist,$(MAKE) --no-print-directory check-scan-lane CHECK_DIR=$(CHECK_CASE_DIR)/scan SCAN_LANE_NETLIST=$(CHECK_CASE_DIR)/scan/missing.v,$(CHECK_CASE_DIR)/scan_missing.log,missing.v is missing)

check-reset-x-test:
	rm -rf $(CHECK_CASE_DIR)/reset_x
	python3 tests/cases/reset_x_lost_reset.py $(CHECK_CASE_DIR)/reset_x/rtl
	@$(call expect_failure,four-state check with a lost reset,$(MAKE) --no-print-directory check-reset-x CHECK_DIR=$(CHECK_CASE_DIR)/reset_x "RESET_X_RTL=$$(ls $(CHECK_CASE_DIR)/reset_x/rtl/*.sv | tr '\n' ' ')",$(CHECK_CASE_DIR)/reset_x.log,reset_x: axis_tready is unknown)

check-slvt-test:
	@$(call need_file,$(CHECK_LANE_DEF),run make lane-place)
	rm -rf $(CHECK_CASE_DIR)/slvt
	mkdir -p $(CHECK_CASE_DIR)/slvt
	python3 tests/cases/slvt_swap.py $(CHECK_LANE_DEF) $(CHECK_CASE_DIR)/slvt/lane.def
	@$(call expect_failure,SLVT share of a third,$(MAKE) --no-print-directory check-slvt SLVT_LANE_DEF=$(CHECK_CASE_DIR)/slvt/lane.def,$(CHECK_CASE_DIR)/slvt.log,is over 25%)
	@$(call expect_failure,SLVT share without a layout,$(MAKE) --no-print-directory check-slvt SLVT_TOP_DEF=$(CHECK_CASE_DIR)/slvt/missing.def,$(CHECK_CASE_DIR)/slvt_missing.log,missing.def is missing)

check-partition-test:
	@$(call need_file,$(PARTITION_LANE_DEF),run make lane-final)
	@$(call need_file,$(CHECK_TOP_DEF),run make top-place)
	rm -rf $(CHECK_CASE_DIR)/partition
	python3 tests/cases/partition_bad.py $(PARTITION_LANE_DEF) $(CHECK_TOP_DEF) $(CHECK_CASE_DIR)/partition
	@$(call expect_failure,lane with a twentieth of its logic gone,$(MAKE) --no-print-directory check-partition PARTITION_LANE_DEF=$(CHECK_CASE_DIR)/partition/lane_low.def,$(CHECK_CASE_DIR)/partition_low.log,is outside 57% to 59%)
	@$(call expect_failure,lane with a twentieth of its rows gone,$(MAKE) --no-print-directory check-partition PARTITION_LANE_DEF=$(CHECK_CASE_DIR)/partition/lane_high.def,$(CHECK_CASE_DIR)/partition_high.log,is outside 57% to 59%)
	@$(call expect_failure,placed lane,$(MAKE) --no-print-directory check-partition PARTITION_LANE_DEF=$(LANE_DIR)/3_3_detail_place.def,$(CHECK_CASE_DIR)/partition_placed.log,has no routed signal net)
	@$(call expect_failure,wide channel,$(MAKE) --no-print-directory check-partition PARTITION_TOP_DEF=$(CHECK_CASE_DIR)/partition/top.def,$(CHECK_CASE_DIR)/partition_top.log,um, over 12.0 um)

# A release run: both levels from RTL to GDS and the spare cells of each. The
# sign-off command then judges the lane and the top as shipped, and the flat
# timing and skew report, the project's checks and the hand-off views all read
# the shipped databases. Every step runs even after a failure, and the last
# line gives each step's result; the run fails unless every step passed and
# both verdicts are SIGNOFF PASS. Each sign-off run writes its figures to
# runs/signoff.csv, which is committed.
RELEASE_DIR ?= build/release
RELEASE_STEPS := lane-final spare-lane signoff-spare-lane top-final spare-top spare-check spare-equiv signoff-spare-top \
  top-skew checks handoff handoff-check-netlist handoff-check-liberty
RELEASE_SETTINGS = FINAL_TOP_DIR=$(SPARE_TOP_DIR) HANDOFF_TOP_DIR=$(SPARE_TOP_DIR) FINAL_LANE_DIR=$(SPARE_LANE_DIR)

.PHONY: signoff signoff-lane signoff-top

signoff:
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	@start=$$(date +%s); summary=""; failed=0; \
	for step in $(RELEASE_STEPS); do \
	  echo "== $$step"; begin=$$(date +%s); \
	  ( $(MAKE) --no-print-directory $$step $(RELEASE_SETTINGS); \
	    echo $$? > $(RELEASE_DIR)/$$step.status ) 2>&1 | tee $(RELEASE_DIR)/$$step.log; \
	  if [ "$$(cat $(RELEASE_DIR)/$$step.status)" = 0 ]; then result=passed; else result=FAILED; fi; \
	  verdict=$$(grep -Eo '^SIGNOFF [A-Z]+' $(RELEASE_DIR)/$$step.log | tail -1 | cut -d' ' -f2); \
	  if [ -n "$$verdict" ]; then result=$$verdict; fi; \
	  case $$result in passed|PASS) ;; *) failed=$$((failed + 1)) ;; esac; \
	  echo "== $$step $$result in $$(($$(date +%s) - begin)) s"; \
	  summary="$$summary $$step $$result,"; \
	done; \
	echo "signoff: $$(($$(date +%s) - start)) s,$${summary%,}"; \
	[ $$failed -eq 0 ]

signoff-lane: lane-final
	signoff run signoff/lsi_lane.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/lsi_lane

signoff-top: top-final
	signoff run signoff/hirson_lsi.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/hirson_lsi
