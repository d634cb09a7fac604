# release 1.2 as an ECO on the released routed top. The released build under
# $(TOP_DIR) and $(LANE_DIR) is read only: its files are named in recipes and
# stamps, never as prerequisites, so that no rule here can rebuild it.
ECO_DIR ?= build/eco
ECO_PATCH ?= eco/release_1_2.patch
ECO_SRC := $(ECO_DIR)/src
ECO_THREADS ?= 8
RELEASED_TOP := $(TOP_DIR)/6_final
ECO_LANE_FILES := $(LANE_DIR)/lsi_lane.lef $(LANE_DIR)/lsi_lane_ss.lib $(LANE_DIR)/lsi_lane_ff.lib $(LANE_DIR)/lsi_lane_tt.lib
ECO_ENV := FLOW_ROOT=$(CURDIR) NUM_THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_DIR) DESIGN=hirson_lsi \
  SDC=constraints/hirson_lsi.func.sdc LANE_LEF=$(LANE_DIR)/lsi_lane.lef LANE_LIB=$(LANE_DIR)/lsi_lane_ss.lib \
  RELEASE_DIR=$(TOP_DIR) PATCH=$(ECO_DIR)/patch/cones.txt LEAVES=$(ECO_DIR)/patch/leaves.txt
ECO_SCRIPTS := $(sort $(wildcard flow/eco/*.tcl))

.PHONY: eco eco-feed eco-frozen eco-source eco-synth eco-patch eco-repair eco-route eco-final eco-reports eco-gds eco-equiv eco-image eco-check

eco: eco-final eco-reports eco-gds eco-equiv
eco-source: $(ECO_SRC)/patch.done
eco-synth: $(ECO_DIR)/1_synth/hirson_lsi.v
eco-patch: $(ECO_DIR)/4_1_patch.odb
eco-repair: $(ECO_DIR)/4_3_hold.odb
eco-route: $(ECO_DIR)/5_2_route.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-reports: $(ECO_DIR)/logs/6_report_ss.log $(ECO_DIR)/logs/6_report_ff.log $(ECO_DIR)/logs/6_report_tt.log
eco-gds: $(ECO_DIR)/6_final.gds

# $(call released,FILE...): the released files must be there; make never builds them here
released = for file in $(1); do $(call need_file,$$file,build the release with make top-final); done

# the frozen RTL and testbench, copied and patched
$(ECO_SRC)/patch.done: $(ECO_PATCH) $(TOP_RTL) $(wildcard tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch < $(abspath $(ECO_PATCH)) > patch.log \
	  || { cat patch.log; exit 1; }
	@cat $(ECO_SRC)/patch.log
	@touch $@

# synthesis of the patched top with the release's script, against the released lane view
$(ECO_DIR)/1_synth.hash: $(ECO_SRC)/patch.done FORCE
	@$(call released,$(LANE_DIR)/lsi_lane_ss.lib)
	@mkdir -p $(ECO_DIR)/1_synth
	@ls $(abspath $(ECO_SRC))/rtl/*.sv | sort > $(ECO_DIR)/1_synth/sources.txt
	@scripts/content_hash.sh $@ $$(cat $(ECO_DIR)/1_synth/sources.txt) tools/synth.tcl constraints/hirson_lsi.func.sdc \
	  $(LANE_DIR)/lsi_lane_ss.lib
$(ECO_DIR)/1_synth/hirson_lsi.v: $(ECO_DIR)/1_synth.hash
	$(call synthesize,hirson_lsi,$(ECO_DIR)/1_synth/sources.txt,constraints/hirson_lsi.func.sdc,$(ECO_DIR)/1_synth,$(ECO_DIR)/logs/1_synth.log,$(LANE_DIR)/lsi_lane_ss.lib)

# the functional patch: changed cones of the new synthesis in the routed netlist's names
ECO_LIB_DIR := $(PLATFORM)/lib/NLDM
ECO_CELL_LIBS := $(foreach vt,RVT LVT,$(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_CONES_INPUTS := $(TOP_DIR)/1_synth/hirson_lsi.v $(ECO_DIR)/1_synth/hirson_lsi.v $(RELEASED_TOP).v
$(ECO_DIR)/patch/cones.hash: $(ECO_DIR)/1_synth/hirson_lsi.v FORCE
	@$(call released,$(ECO_CONES_INPUTS) $(LANE_DIR)/lsi_lane_ss.lib)
	@scripts/content_hash.sh $@ scripts/eco_cones.py $(ECO_CONES_INPUTS) $(LANE_DIR)/lsi_lane_ss.lib
$(ECO_DIR)/patch/cones.txt: $(ECO_DIR)/patch/cones.hash
	python3 scripts/eco_cones.py $(ECO_CONES_INPUTS) $(ECO_CELL_LIBS) $(ECO_LIB_DIR)/fakeram7_2048x39.lib \
	  $(LANE_DIR)/lsi_lane_ss.lib --out $@.tmp > $(ECO_DIR)/patch/cones.log 2>&1 || { tail -20 $(ECO_DIR)/patch/cones.log; exit 1; }
	@head -1 $(ECO_DIR)/patch/cones.log
	@mv $@.tmp $@

# the released clock leaves with their slew, for the new registers
ECO_LEAVES_INPUTS := $(RELEASED_TOP).odb $(RELEASED_TOP)_ss.spef $(LANE_DIR)/lsi_lane.lef $(LANE_DIR)/lsi_lane_ss.lib
$(ECO_DIR)/patch/leaves.hash: FORCE
	@$(call released,$(ECO_LEAVES_INPUTS))
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(ECO_ENV))' scripts/content_hash.sh $@ flow/eco/leaves.tcl \
	  flow/top/settings.tcl $(FLOW_COMMON) constraints/hirson_lsi.func.sdc $(ECO_LEAVES_INPUTS)
$(ECO_DIR)/patch/leaves.txt: $(ECO_DIR)/patch/leaves.hash
	$(call place_and_route,$(ECO_ENV),flow/eco/leaves.tcl,$(ECO_DIR)/logs/leaves.log)

# ECO stages, each from the one before: $(call eco_stage,NAME,SCRIPT,INPUTS,ENVIRONMENT)
define eco_stage
$(ECO_DIR)/$(1).hash: $(3) FORCE
	@$$(call released,$(RELEASED_TOP).odb $(ECO_LANE_FILES))
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(4))' scripts/content_hash.sh $$@ $(2) $(ECO_SCRIPTS) flow/top/settings.tcl \
	  $(FLOW_COMMON) $(3) $(RELEASED_TOP).odb $(ECO_LANE_FILES)
$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).hash
	$$(call place_and_route,$(4),$(2),$(ECO_DIR)/logs/$(1).log)
endef

$(eval $(call eco_stage,4_1_patch,flow/eco/patch.tcl,$(ECO_DIR)/patch/cones.txt $(ECO_DIR)/patch/leaves.txt,$(ECO_ENV)))
$(eval $(call eco_stage,4_2_repair,flow/eco/repair.tcl,$(ECO_DIR)/4_1_patch.odb,$(ECO_ENV)))
$(eval $(call eco_stage,4_3_hold,flow/eco/hold.tcl,$(ECO_DIR)/4_2_repair.odb,$(ECO_ENV) CORNER=FF LANE_LIB=$(LANE_DIR)/lsi_lane_ff.lib))
$(eval $(call eco_stage,5_1_route,flow/eco/route.tcl,$(ECO_DIR)/4_3_hold.odb,$(ECO_ENV)))
$(eval $(call eco_stage,5_2_route,flow/eco/timing.tcl,$(ECO_DIR)/5_1_route.odb,$(ECO_ENV)))

# fill and the final views with the release's own scripts, in the ECO's folder
$(eval $(call eco_stage,5_3_fill,flow/top/fill.tcl,$(ECO_DIR)/5_2_route.odb,$(ECO_ENV)))
$(eval $(call eco_stage,6_final,flow/top/final.tcl,$(ECO_DIR)/5_3_fill.odb,$(ECO_ENV)))
$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

# timing on extracted wires, one corner a session, with that corner's lane view
$(ECO_DIR)/logs/6_report_%.log: $(ECO_DIR)/6_final.odb flow/top/final_report.tcl flow/top/clock_report.tcl flow/common/clocks.tcl
	$(call place_and_route,$(ECO_ENV) CORNER=$(shell echo $* | tr a-z A-Z) LANE_LIB=$(LANE_DIR)/lsi_lane_$*.lib,flow/top/final_report.tcl,$@.tmp)
	@mv $@.tmp $@
$(ECO_DIR)/6_final_ss.spef: $(ECO_DIR)/logs/6_report_ss.log
$(ECO_DIR)/6_final_ff.spef: $(ECO_DIR)/logs/6_report_ff.log

# GDS with the released lanes' GDS, as the top's own
$(ECO_DIR)/6_final_gds.hash: $(ECO_DIR)/6_final.odb FORCE
	@$(call released,$(LANE_DIR)/6_final.gds)
	@scripts/content_hash.sh $@ flow/common/gds_merge.py $(ECO_DIR)/6_final.def $(TOP_LEFS) $(TOP_GDS_INPUTS)
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final_gds.hash
	GDS_ALLOW_EMPTY='fakeram7_.*' $(PYTHON) flow/common/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(ECO_DIR)/6_final.def hirson_lsi $@.tmp \
	  $(subst $(space),$(comma),$(strip $(TOP_LEFS))) $(TOP_GDS_INPUTS) > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }
	@mv $@.tmp $@

# the ECO's netlist against the patched RTL, with the lanes and SRAMs as boxes
ECO_EQUIV_STAGE ?= 6_final
eco-equiv: $(ECO_DIR)/$(ECO_EQUIV_STAGE).odb
	LANE_LEF=$(LANE_DIR)/lsi_lane.lef LANE_LIB=$(LANE_DIR)/lsi_lane_ss.lib EQUIV_JOB=tools/equiv/hirson_lsi_eco.job \
	  EQUIV_BLACKBOXES=lsi_lane EQUIV_LIBS=$(ECO_LIB_DIR)/fakeram7_2048x39.lib \
	  $(call equivalence,hirson_lsi,$(ECO_DIR)/1_synth/sources.txt,$(ECO_DIR),$(ECO_EQUIV_STAGE),$(ECO_DIR)/equiv_$(ECO_EQUIV_STAGE))

# the chip's feed on the ECO's M7 straps, into its sign-off configuration
eco-feed: $(ECO_DIR)/6_final.odb scripts/chip_feed.py
	python3 scripts/chip_feed.py $(ECO_DIR)/6_final.def $(CHIP_FEED) signoff/hirson_lsi_eco.toml

# the routed ECO'd top with the cells that the ECO added marked
eco-image: $(ECO_DIR)/6_final.gds scripts/eco_image.py
	$(PYTHON) scripts/eco_image.py $(ECO_DIR)/6_final.gds $(RELEASED_TOP).def $(ECO_DIR)/6_final.def \
	  $(ECO_DIR)/hirson_lsi_eco.png 1000 $(TOP_LEFS) > $(ECO_DIR)/logs/image.log 2>&1 || { tail -5 $(ECO_DIR)/logs/image.log; exit 1; }
	@cat $(ECO_DIR)/logs/image.log
	cp $(ECO_DIR)/hirson_lsi_eco.png runs/eco_1_2_routed.png

# the cells that the ECO removed, as exceptions of its frozen table
eco-frozen: $(ECO_DIR)/6_final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(RELEASED_TOP).def $(ECO_DIR)/6_final.def signoff/hirson_lsi_eco.toml
