NUM_THREADS ?= 4
BUILD ?= build/flow
LANE_DIR := $(BUILD)/lane
TOP_DIR := $(BUILD)/top
LANE_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include mk/ci.mk

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
FLOW_ENV := FLOW_ROOT=$(CURDIR) NUM_THREADS=$(NUM_THREADS)
LANE_ENV := $(FLOW_ENV) FLOW_DIR=$(LANE_DIR) DESIGN=lsi_lane SDC=constraints/lsi_lane.func.sdc \
  NETLIST=$(LANE_DIR)/1_synth/lsi_lane.v $(if $(CORE_UTILIZATION),CORE_UTILIZATION=$(CORE_UTILIZATION))
TOP_ENV := $(FLOW_ENV) FLOW_DIR=$(TOP_DIR) DESIGN=hirson_lsi SDC=constraints/hirson_lsi.func.sdc \
  NETLIST=$(TOP_DIR)/1_synth/hirson_lsi.v LANE_LEF=$(LANE_DIR)/lsi_lane.lef LANE_LIB=$(LANE_DIR)/lsi_lane_ss.lib

.PHONY: lane-synth lane-place lane-check lane-check-test lane-image top-synth top-place top-check top-image ci-flow FORCE

lane-synth: $(LANE_DIR)/1_synth/lsi_lane.v
lane-place: $(LANE_DIR)/3_3_detail_place.odb $(LANE_DIR)/lsi_lane.lef
top-synth: $(TOP_DIR)/1_synth/hirson_lsi.v
top-place: $(TOP_DIR)/3_3_detail_place.odb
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

$(LANE_DIR)/1_synth.hash: $(LANE_DIR)/1_synth/sources.txt FORCE
	@scripts/content_hash.sh $@ $(LANE_RTL) $< tools/synth.tcl constraints/lsi_lane.func.sdc
$(LANE_DIR)/1_synth/lsi_lane.v: $(LANE_DIR)/1_synth.hash
	$(call synthesize,lsi_lane,$(LANE_DIR)/1_synth/sources.txt,constraints/lsi_lane.func.sdc,$(LANE_DIR)/1_synth,$(LANE_DIR)/logs/1_synth.log)

$(TOP_DIR)/1_synth.hash: $(TOP_DIR)/1_synth/sources.txt $(LANE_DIR)/lsi_lane_ss.lib FORCE
	@scripts/content_hash.sh $@ $(TOP_RTL) $< tools/synth.tcl constraints/hirson_lsi.func.sdc $(LANE_DIR)/lsi_lane_ss.lib
$(TOP_DIR)/1_synth/hirson_lsi.v: $(TOP_DIR)/1_synth.hash
	$(call synthesize,hirson_lsi,$(TOP_DIR)/1_synth/sources.txt,constraints/hirson_lsi.func.sdc,$(TOP_DIR)/1_synth,$(TOP_DIR)/logs/1_synth.log,$(LANE_DIR)/lsi_lane_ss.lib)

# layout stages: each reads the one before and writes a database and a DEF
# $(call stage,DIR,NAME,SCRIPT,INPUTS,ENVIRONMENT)
define stage
$(1)/$(2).hash: $(4) FORCE
	@STAGE_SETTINGS='$(5)' scripts/content_hash.sh $$@ $(3) $(dir $(3))settings.tcl $(FLOW_COMMON) $(4)
$(1)/$(2).odb: $(1)/$(2).hash
	$$(call place_and_route,$(5),$(3),$(1)/logs/$(2).log)
endef

$(eval $(call stage,$(LANE_DIR),2_1_floorplan,flow/lane/floorplan.tcl,$(LANE_DIR)/1_synth/lsi_lane.v constraints/lsi_lane.func.sdc,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),2_2_power,flow/lane/power.tcl,$(LANE_DIR)/2_1_floorplan.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),2_3_scan_swap,flow/lane/scan_swap.tcl,$(LANE_DIR)/2_2_power.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),3_1_global_place,flow/lane/global_place.tcl,$(LANE_DIR)/2_3_scan_swap.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),3_2_scan_stitch,flow/lane/scan_stitch.tcl,$(LANE_DIR)/3_1_global_place.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),3_3_detail_place,flow/lane/detail_place.tcl,$(LANE_DIR)/3_2_scan_stitch.odb,$(LANE_ENV)))

# the lane's abstract and slow timing view, for the top
$(LANE_DIR)/abstract.hash: $(LANE_DIR)/3_3_detail_place.odb FORCE
	@STAGE_SETTINGS='$(LANE_ENV)' scripts/content_hash.sh $@ flow/lane/abstract.tcl flow/lane/settings.tcl $(FLOW_COMMON) $<
$(LANE_DIR)/lsi_lane_ss.lib: $(LANE_DIR)/abstract.hash
	$(call place_and_route,$(LANE_ENV) CORNER=SS,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_ss.log)
	$(call place_and_route,$(LANE_ENV) CORNER=TT,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_tt.log)
	$(call place_and_route,$(LANE_ENV) CORNER=FF,flow/lane/abstract.tcl,$(LANE_DIR)/logs/abstract_ff.log)
$(LANE_DIR)/lsi_lane.lef $(LANE_DIR)/lsi_lane_tt.lib $(LANE_DIR)/lsi_lane_ff.lib: $(LANE_DIR)/lsi_lane_ss.lib

$(eval $(call stage,$(TOP_DIR),2_1_floorplan,flow/top/floorplan.tcl,$(TOP_DIR)/1_synth/hirson_lsi.v constraints/hirson_lsi.func.sdc $(LANE_DIR)/lsi_lane.lef,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),2_2_power,flow/top/power.tcl,$(TOP_DIR)/2_1_floorplan.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),2_3_scan_swap,flow/top/scan_swap.tcl,$(TOP_DIR)/2_2_power.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),3_1_global_place,flow/top/global_place.tcl,$(TOP_DIR)/2_3_scan_swap.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),3_2_scan_stitch,flow/top/scan_stitch.tcl,$(TOP_DIR)/3_1_global_place.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),3_3_detail_place,flow/top/detail_place.tcl,$(TOP_DIR)/3_2_scan_stitch.odb,$(TOP_ENV)))

# floorplan checks and pictures, read from the DEF by OpenROAD
LANE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TOP_LEFS := $(LANE_LEFS) $(PLATFORM)/lef/fakeram7_2048x39.lef $(LANE_DIR)/lsi_lane.lef

lane-check: $(LANE_DIR)/3_3_detail_place.odb
	LEFS="$(LANE_LEFS)" DEF=$(LANE_DIR)/3_3_detail_place.def LEVEL=lane \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LANE_DIR)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(LANE_DIR)/logs/check_floorplan.log
# the check must refuse a lane with a PHY pin moved to the top edge
lane-check-test: $(LANE_DIR)/3_3_detail_place.odb
	python3 tests/cases/check_floorplan_bad_pin.py $(LANE_DIR)/3_3_detail_place.def

top-check: $(TOP_DIR)/3_3_detail_place.odb
	LEFS="$(TOP_LEFS)" DEF=$(TOP_DIR)/3_3_detail_place.def LEVEL=top \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP_DIR)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(TOP_DIR)/logs/check_floorplan.log

lane-image: $(LANE_DIR)/3_3_detail_place.odb
	QT_QPA_PLATFORM=offscreen LEFS="$(LANE_LEFS)" DEF=$(LANE_DIR)/3_3_detail_place.def IMAGE=$(LANE_DIR)/lsi_lane.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(LANE_DIR)/logs/image.log 2>&1
top-image: $(TOP_DIR)/3_3_detail_place.odb
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(TOP_DIR)/3_3_detail_place.def IMAGE=$(TOP_DIR)/hirson_lsi.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(TOP_DIR)/logs/image.log 2>&1

FORCE:
