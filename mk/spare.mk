# spare cells on the routed lane and on the routed top. Both routed builds are
# read only here: their files are named in recipes and stamps, never as
# prerequisites, so that no rule here can rebuild them.
SPARE_DIR ?= build/spare
SPARE_LANE_DIR := $(SPARE_DIR)/lane
SPARE_TOP_DIR := $(SPARE_DIR)/top
SPARE_THREADS ?= 8
# the lane views under the spare top; $(LANE_DIR) gives the released ones, so
# that the top can be built before the spare lane is signed off
SPARE_LANE_VIEWS ?= $(SPARE_LANE_DIR)
SPARE_SCRIPTS := $(sort $(wildcard flow/spare/*.tcl)) flow/eco/edits.tcl
SPARE_LANE_RELEASED := $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final_ss.spef
SPARE_LANE_VIEW_FILES := $(SPARE_LANE_VIEWS)/lsi_lane.lef $(SPARE_LANE_VIEWS)/lsi_lane_ss.lib \
  $(SPARE_LANE_VIEWS)/lsi_lane_tt.lib $(SPARE_LANE_VIEWS)/lsi_lane_ff.lib
SPARE_TOP_RELEASED := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_ss.spef
SPARE_LANE_ENV := FLOW_ROOT=$(CURDIR) NUM_THREADS=$(SPARE_THREADS) FLOW_DIR=$(SPARE_LANE_DIR) DESIGN=lsi_lane \
  SDC=constraints/lsi_lane.func.sdc RELEASE_DIR=$(LANE_DIR) LEAVES=$(SPARE_LANE_DIR)/leaves.txt
SPARE_TOP_ENV := FLOW_ROOT=$(CURDIR) NUM_THREADS=$(SPARE_THREADS) FLOW_DIR=$(SPARE_TOP_DIR) DESIGN=hirson_lsi \
  SDC=constraints/hirson_lsi.func.sdc LANE_LEF=$(SPARE_LANE_VIEWS)/lsi_lane.lef LANE_LIB=$(SPARE_LANE_VIEWS)/lsi_lane_ss.lib \
  RELEASE_DIR=$(TOP_DIR) LEAVES=$(SPARE_TOP_DIR)/leaves.txt
SPARE_LANE_LEFS := $(LANE_LEFS)
SPARE_TOP_LEFS := $(LANE_LEFS) $(PLATFORM)/lef/fakeram7_2048x39.lef $(SPARE_LANE_VIEWS)/lsi_lane.lef

.PHONY: spare spare-lane spare-top spare-lane-views spare-lane-reports spare-top-reports spare-check spare-check-test \
  spare-feed spare-table spare-image spare-equiv signoff-spare-lane signoff-spare-top

spare: spare-lane spare-top
spare-lane: $(SPARE_LANE_DIR)/6_final.gds spare-lane-views spare-lane-reports
spare-lane-views: $(SPARE_LANE_DIR)/lsi_lane_ss.lib
spare-lane-reports: $(SPARE_LANE_DIR)/logs/6_report_ss.log $(SPARE_LANE_DIR)/logs/6_report_tt.log \
  $(SPARE_LANE_DIR)/logs/6_report_ff.log
spare-top: $(SPARE_TOP_DIR)/6_final.gds spare-top-reports
spare-top-reports: $(SPARE_TOP_DIR)/logs/6_report_ss.log $(SPARE_TOP_DIR)/logs/6_report_tt.log \
  $(SPARE_TOP_DIR)/logs/6_report_ff.log

# $(call released,FILE...): the routed files must be there; make never builds them here
released = for file in $(1); do $(call need_file,$$file,build the level with make lane-final or top-final); done

# $(call spare_stages,DIR,LEVEL,ENVIRONMENT,RELEASED): the clock leaves of the
# routed database with their slew, the spares placed and tied, their nets
# routed, and the final database with the level's own script
define spare_stages
$(1)/leaves.hash: FORCE
	@$$(call released,$(4))
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(3))' scripts/content_hash.sh $$@ flow/eco/leaves.tcl \
	  flow/top/settings.tcl $(FLOW_COMMON) $(4)
$(1)/leaves.txt: $(1)/leaves.hash
	$$(call place_and_route,$(3),flow/eco/leaves.tcl,$(1)/logs/leaves.log)

$(1)/5_1_spare.hash: $(1)/leaves.txt FORCE
	@$$(call released,$(4))
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(3))' scripts/content_hash.sh $$@ flow/spare/insert.tcl $(SPARE_SCRIPTS) \
	  flow/$(2)/settings.tcl $(FLOW_COMMON) $(1)/leaves.txt $(4)
$(1)/5_1_spare.odb: $(1)/5_1_spare.hash
	$$(call place_and_route,$(3),flow/spare/insert.tcl,$(1)/logs/5_1_spare.log)
	@grep -E '^spare: [0-9]+ cells' $(1)/logs/5_1_spare.log

$(1)/5_3_fill.hash: $(1)/5_1_spare.odb FORCE
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(3))' scripts/content_hash.sh $$@ flow/spare/route.tcl \
	  flow/$(2)/settings.tcl $(FLOW_COMMON) $(1)/5_1_spare.odb
$(1)/5_3_fill.odb: $(1)/5_3_fill.hash
	$$(call place_and_route,$(3),flow/spare/route.tcl,$(1)/logs/5_3_fill.log)
	@grep -E '^route: [0-9]+ spare nets' $(1)/logs/5_3_fill.log | cut -c1-160

$(1)/6_final.hash: $(1)/5_3_fill.odb FORCE
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(3))' scripts/content_hash.sh $$@ flow/$(2)/final.tcl \
	  flow/$(2)/settings.tcl $(FLOW_COMMON) $(1)/5_3_fill.odb
$(1)/6_final.odb: $(1)/6_final.hash
	$$(call place_and_route,$(3),flow/$(2)/final.tcl,$(1)/logs/6_final.log)
$(1)/6_final.def $(1)/6_final.v: $(1)/6_final.odb
endef

$(eval $(call spare_stages,$(SPARE_LANE_DIR),lane,$(SPARE_LANE_ENV),$(SPARE_LANE_RELEASED)))
$(eval $(call spare_stages,$(SPARE_TOP_DIR),top,$(SPARE_TOP_ENV),$(SPARE_TOP_RELEASED) $(SPARE_LANE_VIEW_FILES)))

# timing on extracted wires, one corner a session, each writing its SPEF
$(SPARE_LANE_DIR)/logs/6_report_%.log: $(SPARE_LANE_DIR)/6_final.odb flow/lane/final_report.tcl flow/common/clocks.tcl
	$(call place_and_route,$(SPARE_LANE_ENV) CORNER=$(shell echo $* | tr a-z A-Z),flow/lane/final_report.tcl,$@.tmp)
	@mv $@.tmp $@
$(SPARE_TOP_DIR)/logs/6_report_%.log: $(SPARE_TOP_DIR)/6_final.odb flow/top/final_report.tcl flow/top/clock_report.tcl \
  flow/common/clocks.tcl
	@$(call released,$(SPARE_LANE_VIEWS)/lsi_lane_$*.lib)
	$(call place_and_route,$(SPARE_TOP_ENV) CORNER=$(shell echo $* | tr a-z A-Z) \
	  LANE_LIB=$(SPARE_LANE_VIEWS)/lsi_lane_$*.lib,flow/top/final_report.tcl,$@.tmp)
	@mv $@.tmp $@
$(foreach corner,ss tt ff,$(eval $(SPARE_LANE_DIR)/6_final_$(corner).spef: $(SPARE_LANE_DIR)/logs/6_report_$(corner).log))
$(foreach corner,ss tt ff,$(eval $(SPARE_TOP_DIR)/6_final_$(corner).spef: $(SPARE_TOP_DIR)/logs/6_report_$(corner).log))

# the lane's abstract and one timing view a session, from its final database
$(SPARE_LANE_DIR)/abstract.hash: $(SPARE_LANE_DIR)/6_final.odb FORCE
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(SPARE_LANE_ENV))' scripts/content_hash.sh $@ flow/lane/abstract.tcl \
	  flow/lane/settings.tcl $(FLOW_COMMON) $<
$(SPARE_LANE_DIR)/lsi_lane_ss.lib: $(SPARE_LANE_DIR)/abstract.hash
	$(call place_and_route,$(SPARE_LANE_ENV) CORNER=SS,flow/lane/abstract.tcl,$(SPARE_LANE_DIR)/logs/abstract_ss.log)
	$(call place_and_route,$(SPARE_LANE_ENV) CORNER=TT,flow/lane/abstract.tcl,$(SPARE_LANE_DIR)/logs/abstract_tt.log)
	$(call place_and_route,$(SPARE_LANE_ENV) CORNER=FF,flow/lane/abstract.tcl,$(SPARE_LANE_DIR)/logs/abstract_ff.log)
$(SPARE_LANE_DIR)/lsi_lane.lef $(SPARE_LANE_DIR)/lsi_lane_tt.lib $(SPARE_LANE_DIR)/lsi_lane_ff.lib: $(SPARE_LANE_DIR)/lsi_lane_ss.lib

# GDS from the final DEF with the cells' layouts, and at the top the spare lane's GDS
# $(call merge_gds,DIR,DESIGN,LEFS,GDS)
merge_gds = GDS_ALLOW_EMPTY='fakeram7_.*' $(PYTHON) flow/common/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(1)/6_final.def \
  $(2) $(1)/6_final.gds.tmp $(subst $(space),$(comma),$(strip $(3))) $(4) > $(1)/logs/6_final_gds.log 2>&1 \
  || { tail -20 $(1)/logs/6_final_gds.log; exit 1; }; mv $(1)/6_final.gds.tmp $(1)/6_final.gds
$(SPARE_LANE_DIR)/6_final_gds.hash: $(SPARE_LANE_DIR)/6_final.odb FORCE
	@scripts/content_hash.sh $@ flow/common/gds_merge.py $(SPARE_LANE_DIR)/6_final.def $(SPARE_LANE_LEFS) $(LANE_CELL_GDS)
$(SPARE_LANE_DIR)/6_final.gds: $(SPARE_LANE_DIR)/6_final_gds.hash
	$(call merge_gds,$(SPARE_LANE_DIR),lsi_lane,$(SPARE_LANE_LEFS),$(LANE_CELL_GDS))
$(SPARE_TOP_DIR)/6_final_gds.hash: $(SPARE_TOP_DIR)/6_final.odb FORCE
	@$(call released,$(SPARE_LANE_VIEWS)/6_final.gds)
	@scripts/content_hash.sh $@ flow/common/gds_merge.py $(SPARE_TOP_DIR)/6_final.def $(SPARE_TOP_LEFS) $(LANE_CELL_GDS) \
	  $(SPARE_LANE_VIEWS)/6_final.gds
$(SPARE_TOP_DIR)/6_final.gds: $(SPARE_TOP_DIR)/6_final_gds.hash
	$(call merge_gds,$(SPARE_TOP_DIR),hirson_lsi,$(SPARE_TOP_LEFS),$(LANE_CELL_GDS) $(SPARE_LANE_VIEWS)/6_final.gds)

# the specification's spare-cell tables, from the stages' cell lists
spare-table: $(SPARE_LANE_DIR)/5_1_spare.odb $(SPARE_TOP_DIR)/5_1_spare.odb scripts/spare_table.py
	python3 scripts/spare_table.py $(SPARE_LANE_DIR)/spares.txt $(SPARE_TOP_DIR)/spares.txt $(SPARE_DIR)/spare_cells.inc
	@cmp -s $(SPARE_DIR)/spare_cells.inc doc/spare_cells.inc || { cp $(SPARE_DIR)/spare_cells.inc doc/spare_cells.inc; \
	  echo "doc/spare_cells.inc updated: commit it"; }

# the routed spare top with its spare cells marked
spare-image: $(SPARE_TOP_DIR)/6_final.gds scripts/eco_image.py
	$(PYTHON) scripts/eco_image.py $(SPARE_TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.def $(SPARE_TOP_DIR)/6_final.def \
	  $(SPARE_TOP_DIR)/hirson_lsi_spare.png 1000 $(SPARE_TOP_LEFS) > $(SPARE_TOP_DIR)/logs/image.log 2>&1 \
	  || { tail -5 $(SPARE_TOP_DIR)/logs/image.log; exit 1; }
	@cat $(SPARE_TOP_DIR)/logs/image.log
	cp $(SPARE_TOP_DIR)/hirson_lsi_spare.png runs/release_1_6_routed.png

# each spare level's final netlist against the RTL, the top with the lanes
# and SRAMs as boxes
spare-equiv: $(SPARE_LANE_DIR)/6_final.odb $(SPARE_TOP_DIR)/6_final.odb
	@mkdir -p $(SPARE_LANE_DIR)/1_synth $(SPARE_TOP_DIR)/1_synth
	@printf '%s\n' $(abspath $(LANE_RTL)) > $(SPARE_LANE_DIR)/1_synth/sources.txt
	@printf '%s\n' $(abspath $(TOP_RTL)) > $(SPARE_TOP_DIR)/1_synth/sources.txt
	EQUIV_STAGES=$(LANE_DIR)/1_synth/stages \
	  $(call equivalence,lsi_lane,$(SPARE_LANE_DIR)/1_synth/sources.txt,$(SPARE_LANE_DIR),6_final,$(SPARE_LANE_DIR)/equiv)
	LANE_LEF=$(SPARE_LANE_VIEWS)/lsi_lane.lef LANE_LIB=$(SPARE_LANE_VIEWS)/lsi_lane_ss.lib EQUIV_JOB=tools/equiv/hirson_lsi.job \
	  EQUIV_BLACKBOXES=lsi_lane EQUIV_LIBS=$(PLATFORM)/lib/NLDM/fakeram7_2048x39.lib EQUIV_STAGES=$(TOP_DIR)/1_synth/stages \
	  $(call equivalence,hirson_lsi,$(SPARE_TOP_DIR)/1_synth/sources.txt,$(SPARE_TOP_DIR),6_final,$(SPARE_TOP_DIR)/equiv)

# the spare lane against the routed one (LEF pins and outline), the
# floorplan rules on both routed levels, and the partition's utilization range
spare-check: $(SPARE_LANE_DIR)/lsi_lane_ss.lib $(SPARE_TOP_DIR)/6_final.odb
	@$(call released,$(LANE_DIR)/lsi_lane.lef)
	python3 scripts/compare_lef.py $(LANE_DIR)/lsi_lane.lef $(SPARE_LANE_DIR)/lsi_lane.lef
	LEFS="$(LANE_LEFS)" DEF=$(SPARE_LANE_DIR)/6_final.def LEVEL=lane \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SPARE_LANE_DIR)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(SPARE_LANE_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(SPARE_LANE_DIR)/logs/check_floorplan.log
	LEFS="$(SPARE_TOP_LEFS)" DEF=$(SPARE_TOP_DIR)/6_final.def LEVEL=top \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SPARE_TOP_DIR)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(SPARE_TOP_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(SPARE_TOP_DIR)/logs/check_floorplan.log
	python3 scripts/check_partition.py $(SPARE_LANE_DIR)/6_final.def $(SPARE_TOP_DIR)/6_final.def \
	  $(filter-out %/lsi_lane.lef,$(PARTITION_LEFS)) $(SPARE_LANE_DIR)/lsi_lane.lef

# the LEF comparison must refuse a lane view with one pin moved by a track
spare-check-test: $(SPARE_LANE_DIR)/lsi_lane_ss.lib
	@mkdir -p $(SPARE_LANE_DIR)/test
	python3 tests/cases/lef_moved_pin.py $(SPARE_LANE_DIR)/lsi_lane.lef $(SPARE_LANE_DIR)/test/lsi_lane.lef 'bank_out_slot[4]'
	@$(call expect_failure,LEF comparison,python3 scripts/compare_lef.py $(SPARE_LANE_DIR)/lsi_lane.lef \
	  $(SPARE_LANE_DIR)/test/lsi_lane.lef,$(SPARE_LANE_DIR)/test/compare.log,pin bank_out_slot[4])

# the chip's feed on the spare top's M7 straps, into its sign-off configuration
spare-feed: $(SPARE_TOP_DIR)/6_final.odb scripts/chip_feed.py
	python3 scripts/chip_feed.py $(SPARE_TOP_DIR)/6_final.def $(CHIP_FEED) signoff/hirson_lsi_spare.toml

# the whole sign-off of each level as shipped, one at a time
signoff-spare-lane: spare-lane
	signoff run signoff/lsi_lane_spare.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/lsi_lane_spare
signoff-spare-top: spare-top
	signoff run signoff/hirson_lsi_spare.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/hirson_lsi_spare
