NUM_THREADS ?= 4
BUILD ?= build/flow
LANE_DIR := $(BUILD)/lane
TOP_DIR := $(BUILD)/top
# the levels that the skew report, the checks and the hand-off read: the
# flow's by default, those with spare cells in a release run
FINAL_TOP_DIR ?= $(TOP_DIR)
FINAL_LANE_DIR ?= $(LANE_DIR)
LANE_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include mk/ci.mk
include mk/checks.mk
include mk/bench.mk

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl)) tools/route_hooks.tcl
FLOW_ENV := FLOW_ROOT=$(CURDIR) NUM_THREADS=$(NUM_THREADS)
LANE_ENV := $(FLOW_ENV) FLOW_DIR=$(LANE_DIR) DESIGN=lsi_lane SDC=constraints/lsi_lane.func.sdc \
  NETLIST=$(LANE_DIR)/1_synth/lsi_lane.v $(if $(CORE_UTILIZATION),CORE_UTILIZATION=$(CORE_UTILIZATION))
TOP_ENV := $(FLOW_ENV) FLOW_DIR=$(TOP_DIR) DESIGN=hirson_lsi SDC=constraints/hirson_lsi.func.sdc \
  NETLIST=$(TOP_DIR)/1_synth/hirson_lsi.v LANE_LEF=$(LANE_DIR)/lsi_lane.lef LANE_LIB=$(LANE_DIR)/lsi_lane_ss.lib

.PHONY: lane-synth lane-place lane-cts lane-route lane-final lane-check lane-check-test lane-check-final lane-image top-synth top-place top-cts \
  top-route top-final top-skew top-skew-test top-check top-check-test top-image top-feed ci-flow FORCE

lane-synth: $(LANE_DIR)/1_synth/lsi_lane.v
lane-place: $(LANE_DIR)/3_3_detail_place.odb $(LANE_DIR)/lsi_lane.lef
lane-cts: $(LANE_DIR)/4_2_hold_fast.odb
lane-route: $(LANE_DIR)/5_2_route.odb
lane-final: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.gds $(LANE_DIR)/lsi_lane.lef \
  $(LANE_DIR)/logs/6_report_ss.log $(LANE_DIR)/logs/6_report_ff.log $(LANE_DIR)/logs/6_report_tt.log
top-synth: $(TOP_DIR)/1_synth/hirson_lsi.v
top-place: $(TOP_DIR)/3_3_detail_place.odb
top-cts: $(TOP_DIR)/4_2_hold_fast.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v \
  $(TOP_DIR)/logs/6_report_ss.log $(TOP_DIR)/logs/6_report_ff.log $(TOP_DIR)/logs/6_report_tt.log
ci-flow: lane-place lane-check

# synthesis
$(LANE_DIR)/1_synth/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(LANE_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_DIR)/1_synth/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stamps hold names relative to the checkout, so that a build copied from
# another checkout redoes only what changed
$(LANE_DIR)/1_synth.hash: $(LANE_DIR)/1_synth/sources.txt FORCE
	@STAGE_SETTINGS='$(LANE_RTL)' scripts/content_hash.sh $@ $(LANE_RTL) tools/synth.tcl constraints/lsi_lane.func.sdc
$(LANE_DIR)/1_synth/lsi_lane.v: $(LANE_DIR)/1_synth.hash
	$(call synthesize,lsi_lane,$(LANE_DIR)/1_synth/sources.txt,constraints/lsi_lane.func.sdc,$(LANE_DIR)/1_synth,$(LANE_DIR)/logs/1_synth.log)

$(TOP_DIR)/1_synth.hash: $(TOP_DIR)/1_synth/sources.txt $(LANE_DIR)/lsi_lane_ss.lib FORCE
	@STAGE_SETTINGS='$(TOP_RTL)' scripts/content_hash.sh $@ $(TOP_RTL) tools/synth.tcl constraints/hirson_lsi.func.sdc $(LANE_DIR)/lsi_lane_ss.lib
$(TOP_DIR)/1_synth/hirson_lsi.v: $(TOP_DIR)/1_synth.hash
	$(call synthesize,hirson_lsi,$(TOP_DIR)/1_synth/sources.txt,constraints/hirson_lsi.func.sdc,$(TOP_DIR)/1_synth,$(TOP_DIR)/logs/1_synth.log,$(LANE_DIR)/lsi_lane_ss.lib)

# layout stages: each reads the one before and writes a database and a DEF
# $(call stage,DIR,NAME,SCRIPT,INPUTS,ENVIRONMENT)
define stage
$(1)/$(2).hash: $(4) FORCE
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(5))' scripts/content_hash.sh $$@ $(3) $(dir $(3))settings.tcl $(FLOW_COMMON) $(4)
$(1)/$(2).odb: $(1)/$(2).hash
	$$(call place_and_route,$(5),$(3),$(1)/logs/$(2).log)
endef

$(eval $(call stage,$(LANE_DIR),2_1_floorplan,flow/lane/floorplan.tcl,$(LANE_DIR)/1_synth/lsi_lane.v constraints/lsi_lane.func.sdc,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),2_2_power,flow/lane/power.tcl,$(LANE_DIR)/2_1_floorplan.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),2_3_scan_swap,flow/lane/scan_swap.tcl,$(LANE_DIR)/2_2_power.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),3_1_global_place,flow/lane/global_place.tcl,$(LANE_DIR)/2_3_scan_swap.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),3_2_scan_stitch,flow/lane/scan_stitch.tcl,$(LANE_DIR)/3_1_global_place.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),3_3_detail_place,flow/lane/detail_place.tcl,$(LANE_DIR)/3_2_scan_stitch.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),4_1_cts,flow/lane/cts.tcl,$(LANE_DIR)/3_3_detail_place.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),4_2_hold_fast,flow/lane/hold_fast.tcl,$(LANE_DIR)/4_1_cts.odb,$(LANE_ENV) CORNER=FF))
$(eval $(call stage,$(LANE_DIR),5_1_global_route,flow/lane/global_route.tcl,$(LANE_DIR)/4_2_hold_fast.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),5_2_route,flow/lane/detail_route.tcl,$(LANE_DIR)/5_1_global_route.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),5_3_fill,flow/lane/fill.tcl,$(LANE_DIR)/5_2_route.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),6_final,flow/lane/final.tcl,$(LANE_DIR)/5_3_fill.odb,$(LANE_ENV)))
$(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v: $(LANE_DIR)/6_final.odb

# timing on extracted wires, one corner a session
$(LANE_DIR)/logs/6_report_%.log: $(LANE_DIR)/6_final.odb flow/lane/final_report.tcl flow/common/clocks.tcl
	$(call place_and_route,$(LANE_ENV) CORNER=$(shell echo $* | tr a-z A-Z),flow/lane/final_report.tcl,$@.tmp)
	@mv $@.tmp $@

# GDS from the final DEF and the cells' own layouts
LANE_CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
PYTHON ?= $(or $(PYTHON_EXE),python3)
comma := ,
empty :=
space := $(empty) $(empty)
$(LANE_DIR)/6_final_gds.hash: $(LANE_DIR)/6_final.odb FORCE
	@scripts/content_hash.sh $@ flow/common/gds_merge.py $(LANE_DIR)/6_final.def $(LANE_LEFS) $(LANE_CELL_GDS)
$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final_gds.hash
	$(PYTHON) flow/common/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(LANE_DIR)/6_final.def lsi_lane $@.tmp \
	  $(subst $(space),$(comma),$(strip $(LANE_LEFS))) $(LANE_CELL_GDS) > $(LANE_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/6_final_gds.log; exit 1; }
	@mv $@.tmp $@

# the lane's abstract and timing views, for the top; LANE_VIEW_STAGE=3_3_detail_place
# gives placed views, so that the top can start before the lane is routed
LANE_VIEW_STAGE ?= 6_final
$(LANE_DIR)/abstract.hash: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb FORCE
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(LANE_ENV)) VIEW_STAGE=$(LANE_VIEW_STAGE)' scripts/content_hash.sh $@ flow/lane/abstract.tcl flow/lane/settings.tcl $(FLOW_COMMON) $<
$(LANE_DIR)/lsi_lane_ss.lib: $(LANE_DIR)/abstract.hash
	$(call place_and_route,$(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE) CORNER=SS,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_ss.log)
	$(call place_and_route,$(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE) CORNER=TT,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_tt.log)
	$(call place_and_route,$(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE) CORNER=FF,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_ff.log)
$(LANE_DIR)/lsi_lane.lef $(LANE_DIR)/lsi_lane_tt.lib $(LANE_DIR)/lsi_lane_ff.lib: $(LANE_DIR)/lsi_lane_ss.lib

$(eval $(call stage,$(TOP_DIR),2_1_floorplan,flow/top/floorplan.tcl,$(TOP_DIR)/1_synth/hirson_lsi.v constraints/hirson_lsi.func.sdc $(LANE_DIR)/lsi_lane.lef,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),2_2_power,flow/top/power.tcl,$(TOP_DIR)/2_1_floorplan.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),2_3_scan_swap,flow/top/scan_swap.tcl,$(TOP_DIR)/2_2_power.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),3_1_global_place,flow/top/global_place.tcl,$(TOP_DIR)/2_3_scan_swap.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),3_2_scan_stitch,flow/top/scan_stitch.tcl,$(TOP_DIR)/3_1_global_place.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),3_3_detail_place,flow/top/detail_place.tcl,$(TOP_DIR)/3_2_scan_stitch.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),4_1_cts,flow/top/cts.tcl,$(TOP_DIR)/3_3_detail_place.odb flow/top/clock_report.tcl,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),4_2_hold_fast,flow/top/hold_fast.tcl,$(TOP_DIR)/4_1_cts.odb flow/top/clock_report.tcl,$(TOP_ENV) CORNER=FF LANE_LIB=$(LANE_DIR)/lsi_lane_ff.lib))
$(eval $(call stage,$(TOP_DIR),5_1_global_route,flow/top/global_route.tcl,$(TOP_DIR)/4_2_hold_fast.odb flow/top/clock_report.tcl,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),5_1_hold_routes,flow/top/hold_routes.tcl,$(TOP_DIR)/5_1_global_route.odb,$(TOP_ENV) CORNER=FF LANE_LIB=$(LANE_DIR)/lsi_lane_ff.lib))
$(eval $(call stage,$(TOP_DIR),5_2_route,flow/top/detail_route.tcl,$(TOP_DIR)/5_1_hold_routes.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),5_2_setup,flow/top/setup_routes.tcl,$(TOP_DIR)/5_2_route.odb flow/eco/edits.tcl,$(TOP_ENV) CORNER=SS))
$(eval $(call stage,$(TOP_DIR),5_2_skew,flow/top/skew_routes.tcl,$(TOP_DIR)/5_2_setup.odb flow/eco/edits.tcl flow/top/clock_report.tcl,$(TOP_ENV) CORNER=SS))
$(eval $(call stage,$(TOP_DIR),5_3_fill,flow/top/fill.tcl,$(TOP_DIR)/5_2_skew.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),6_final,flow/top/final.tcl,$(TOP_DIR)/5_3_fill.odb,$(TOP_ENV)))
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

# timing on extracted wires, one corner a session, with that corner's lane view;
# each session also writes the top's SPEF for flat timing
TOP_REPORT_INPUTS := $(TOP_DIR)/6_final.odb flow/top/final_report.tcl flow/top/clock_report.tcl flow/common/clocks.tcl
$(TOP_DIR)/logs/6_report_%.log: $(TOP_REPORT_INPUTS) $(LANE_DIR)/lsi_lane_%.lib
	$(call place_and_route,$(TOP_ENV) CORNER=$(shell echo $* | tr a-z A-Z) LANE_LIB=$(LANE_DIR)/lsi_lane_$*.lib,flow/top/final_report.tcl,$@.tmp)
	@mv $@.tmp $@
$(TOP_DIR)/6_final_ss.spef: $(TOP_DIR)/logs/6_report_ss.log
$(TOP_DIR)/6_final_ff.spef: $(TOP_DIR)/logs/6_report_ff.log

# GDS of the top with the lanes' own GDS; the SRAM has no layout in the kit and stays an empty cell
TOP_GDS_INPUTS := $(LANE_CELL_GDS) $(LANE_DIR)/6_final.gds
$(TOP_DIR)/6_final_gds.hash: $(TOP_DIR)/6_final.odb $(LANE_DIR)/6_final.gds FORCE
	@scripts/content_hash.sh $@ flow/common/gds_merge.py $(TOP_DIR)/6_final.def $(TOP_LEFS) $(TOP_GDS_INPUTS)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final_gds.hash
	GDS_ALLOW_EMPTY='fakeram7_.*' $(PYTHON) flow/common/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(TOP_DIR)/6_final.def hirson_lsi $@.tmp \
	  $(subst $(space),$(comma),$(strip $(TOP_LEFS))) $(TOP_GDS_INPUTS) > $(TOP_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_final_gds.log; exit 1; }
	@mv $@.tmp $@

# flat timing of the routed top with every lane's routed netlist, one corner a
# session: the per-lane Rx capture margin and Tx pin skew, and core_clk across
# the block; the target fails on a figure over its limit or a corner that can't run
SKEW_DIR := $(FINAL_TOP_DIR)/skew
$(LANE_DIR)/6_final_ss.spef: $(LANE_DIR)/logs/6_report_ss.log
$(LANE_DIR)/6_final_ff.spef: $(LANE_DIR)/logs/6_report_ff.log
# $(call flat_timing,CORNER,TOP_SPEF,OUT,LOG)
# $(call flat_timing,CORNER,TOP_SPEF,OUT,LOG[,MODE[,SDC]])
flat_timing = $(call place_and_route,$(FLOW_ENV) CORNER=$(1) MODE=$(or $(5),func) \
  SDC=$(or $(6),constraints/hirson_lsi.$(or $(5),func).sdc) \
  TOP_NETLIST=$(FINAL_TOP_DIR)/6_final.v TOP_SPEF=$(2) LANE_NETLIST=$(FINAL_LANE_DIR)/6_final.v \
  LANE_SPEF=$(FINAL_LANE_DIR)/6_final_$(shell echo $(1) | tr A-Z a-z).spef OUT=$(3),scripts/flat_timing.tcl,$(4))
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/flat_timing_func.tcl scripts/flat_timing_shift.tcl \
  constraints/hirson_lsi.lanes.sdc
$(SKEW_DIR)/figures_%.tsv: $(FINAL_TOP_DIR)/6_final.v $(FINAL_TOP_DIR)/6_final_%.spef $(FINAL_LANE_DIR)/6_final.v \
  $(FINAL_LANE_DIR)/6_final_%.spef $(FLAT_SCRIPTS) constraints/hirson_lsi.func.sdc
	@mkdir -p $(@D)
	$(call flat_timing,$(shell echo $* | tr a-z A-Z),$(FINAL_TOP_DIR)/6_final_$*.spef,$@,$(SKEW_DIR)/flat_timing_$*.log)
$(SKEW_DIR)/shift_%.tsv: $(FINAL_TOP_DIR)/6_final.v $(FINAL_TOP_DIR)/6_final_%.spef $(FINAL_LANE_DIR)/6_final.v \
  $(FINAL_LANE_DIR)/6_final_%.spef $(FLAT_SCRIPTS) constraints/hirson_lsi.shift.sdc
	@mkdir -p $(@D)
	$(call flat_timing,$(shell echo $* | tr a-z A-Z),$(FINAL_TOP_DIR)/6_final_$*.spef,$@,$(SKEW_DIR)/flat_shift_$*.log,shift)

top-skew: $(SKEW_DIR)/figures_ss.tsv $(SKEW_DIR)/figures_ff.tsv $(SKEW_DIR)/shift_ss.tsv $(SKEW_DIR)/shift_ff.tsv \
  scripts/skew_report.py
	python3 scripts/skew_report.py $(FINAL_TOP_DIR)/skew_report.txt $(SKEW_DIR)/skew_report.rst $(filter %.tsv,$^); \
	  status=$$?; cp $(SKEW_DIR)/skew_report.rst runs/skew_report.rst; exit $$status

# the report must refuse a lane whose rx_data bit 7 of lane 3 comes 250 fF late at SS,
# and a chain whose scan input arrives at the end of the shift period
top-skew-test: $(FINAL_TOP_DIR)/6_final.v $(FINAL_TOP_DIR)/6_final_ss.spef $(FINAL_LANE_DIR)/6_final_ss.spef $(SKEW_DIR)/figures_ff.tsv \
  $(SKEW_DIR)/shift_ss.tsv $(SKEW_DIR)/shift_ff.tsv
	rm -rf $(SKEW_DIR)/test
	mkdir -p $(SKEW_DIR)/test
	python3 tests/cases/skew_slow_rx_bit.py $(FINAL_TOP_DIR)/6_final_ss.spef $(SKEW_DIR)/test/slow_rx_bit.spef 'rx_data_3[7]'
	$(call flat_timing,SS,$(SKEW_DIR)/test/slow_rx_bit.spef,$(SKEW_DIR)/test/figures_ss.tsv,$(SKEW_DIR)/test/flat_timing_ss.log)
	@$(call expect_failure,slow Rx bit,python3 scripts/skew_report.py $(SKEW_DIR)/test/skew_report.txt $(SKEW_DIR)/test/skew_report.rst $(SKEW_DIR)/test/figures_ss.tsv $(SKEW_DIR)/figures_ff.tsv $(SKEW_DIR)/shift_ss.tsv $(SKEW_DIR)/shift_ff.tsv,$(SKEW_DIR)/test/report.log,over: lane 3 SS Rx bit spread)
	python3 tests/cases/shift_late_scan_in.py constraints/hirson_lsi.shift.sdc $(SKEW_DIR)/test/late_scan_in.sdc 'scan_in[9]'
	$(call flat_timing,SS,$(FINAL_TOP_DIR)/6_final_ss.spef,$(SKEW_DIR)/test/shift_ss.tsv,$(SKEW_DIR)/test/flat_shift_ss.log,shift,$(SKEW_DIR)/test/late_scan_in.sdc)
	@$(call expect_failure,slow scan input,python3 scripts/skew_report.py $(SKEW_DIR)/test/skew_report.txt $(SKEW_DIR)/test/skew_report.rst $(SKEW_DIR)/figures_ss.tsv $(SKEW_DIR)/figures_ff.tsv $(SKEW_DIR)/test/shift_ss.tsv $(SKEW_DIR)/shift_ff.tsv,$(SKEW_DIR)/test/report_scan.log,over: chain 9 SS)

# floorplan checks and pictures, read from the DEF by OpenROAD
LANE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TOP_LEFS := $(LANE_LEFS) $(PLATFORM)/lef/fakeram7_2048x39.lef $(LANE_DIR)/lsi_lane.lef

lane-check: $(LANE_DIR)/3_3_detail_place.odb
	LEFS="$(LANE_LEFS)" DEF=$(LANE_DIR)/3_3_detail_place.def LEVEL=lane \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LANE_DIR)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(LANE_DIR)/logs/check_floorplan.log
# the check must refuse a lane with a PHY pin moved to the top edge, one with
# a PHY pin's buffer far from its pin, and one with a scan enable inverted
lane-check-test: $(LANE_DIR)/3_3_detail_place.odb
	python3 tests/cases/check_floorplan_bad_pin.py $(LANE_DIR)/3_3_detail_place.def
	python3 tests/cases/check_floorplan_far_buffer.py $(LANE_DIR)/3_3_detail_place.def
	python3 tests/cases/check_floorplan_inverted_enable.py $(LANE_DIR)/3_3_detail_place.def

# the same checks on the final lane, where the clock roots and routed utilization count
lane-check-final: $(FINAL_LANE_DIR)/6_final.odb
	LEFS="$(LANE_LEFS)" DEF=$(FINAL_LANE_DIR)/6_final.def LEVEL=lane \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FINAL_LANE_DIR)/logs/check_floorplan_final.log 2>&1 \
	  || { tail -20 $(FINAL_LANE_DIR)/logs/check_floorplan_final.log; exit 1; }
	@tail -3 $(FINAL_LANE_DIR)/logs/check_floorplan_final.log

top-check: $(TOP_DIR)/3_3_detail_place.odb
	LEFS="$(TOP_LEFS)" DEF=$(TOP_DIR)/3_3_detail_place.def LEVEL=top \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP_DIR)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(TOP_DIR)/logs/check_floorplan.log

# the check must refuse a channel of 13 um between two lanes, and a PHY port off its lane pin
top-check-test: $(TOP_DIR)/3_3_detail_place.odb
	python3 tests/cases/check_floorplan_wide_channel.py $(TOP_DIR)/3_3_detail_place.def $(TOP_LEFS)
	python3 tests/cases/check_floorplan_phy_off_pin.py $(TOP_DIR)/3_3_detail_place.def $(TOP_LEFS)

lane-image: $(LANE_DIR)/3_3_detail_place.odb
	QT_QPA_PLATFORM=offscreen LEFS="$(LANE_LEFS)" DEF=$(LANE_DIR)/3_3_detail_place.def IMAGE=$(LANE_DIR)/lsi_lane.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(LANE_DIR)/logs/image.log 2>&1
# the routed top from its GDS, with the lanes' own GDS inside each lane and the
# SRAMs, which have no layout, as their outlines
top-image: $(TOP_DIR)/6_final.gds scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $(TOP_DIR)/6_final.gds $(TOP_DIR)/hirson_lsi_routed.png 1000 \
	  $(PLATFORM)/lef/fakeram7_2048x39.lef > $(TOP_DIR)/logs/image.log 2>&1 || { tail -5 $(TOP_DIR)/logs/image.log; exit 1; }
	cp $(TOP_DIR)/hirson_lsi_routed.png runs/hirson_lsi_routed.png

# the chip's M8 feed on the routed top's M7 straps, written into the sign-off
# configuration as power sources: pitch, offset of the first VDD strap and
# width of the chip's straps, in um, as the integration notes require them
CHIP_FEED := 21.6 10.8 1.2
top-feed: $(TOP_DIR)/6_final.odb scripts/chip_feed.py
	python3 scripts/chip_feed.py $(TOP_DIR)/6_final.def $(CHIP_FEED) signoff/hirson_lsi.toml

FORCE:

include mk/handoff.mk
include mk/spare.mk
