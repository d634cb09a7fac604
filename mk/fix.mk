# release 1.3: the flush fix as a metal-only change on the spare cells of the
# top. The RTL and testbench of release 1.2 are copied, patched with both
# releases' patches, and left as they are in rtl/ and tb/.
FIX_DIR ?= build/fix
FIX_PATCH ?= eco/release_1_3.patch
FIX_SRC := $(FIX_DIR)/src

.PHONY: fix-source

fix-source: $(FIX_SRC)/patch.done

$(FIX_SRC)/patch.done: $(ECO_PATCH) $(FIX_PATCH) $(TOP_RTL) $(wildcard tb/*)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	cd $(FIX_SRC) && for file in $(abspath $(ECO_PATCH) $(FIX_PATCH)); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch < $$file >> patch.log || { cat patch.log; exit 1; }; done
	@cat $(FIX_SRC)/patch.log
	@touch $@

# The spare-cell top and lane are read only here, as the released builds are
# in mk/eco.mk: named in recipes and stamps, never as prerequisites.
FIX_SPARE_TOP ?= build/spare/top
FIX_SPARE_LANE ?= build/spare/lane
FIX_THREADS ?= 8
FIX_LANE_FILES := $(FIX_SPARE_LANE)/lsi_lane.lef $(FIX_SPARE_LANE)/lsi_lane_ss.lib $(FIX_SPARE_LANE)/lsi_lane_ff.lib \
  $(FIX_SPARE_LANE)/lsi_lane_tt.lib
FIX_ENV := FLOW_ROOT=$(CURDIR) NUM_THREADS=$(FIX_THREADS) FLOW_DIR=$(FIX_DIR) DESIGN=hirson_lsi \
  SDC=constraints/hirson_lsi.func.sdc LANE_LEF=$(FIX_SPARE_LANE)/lsi_lane.lef LANE_LIB=$(FIX_SPARE_LANE)/lsi_lane_ss.lib \
  SPARE_DIR=$(FIX_SPARE_TOP) EDITS=$(FIX_DIR)/patch/edits.tcl

.PHONY: fix fix-synth fix-map fix-route fix-final fix-reports fix-gds fix-equiv

fix: fix-final fix-reports fix-gds fix-equiv
fix-synth: $(FIX_DIR)/1_synth/hirson_lsi.v
fix-map: $(FIX_DIR)/patch/edits.tcl
fix-route: $(FIX_DIR)/5_3_fill.odb
fix-final: $(FIX_DIR)/6_final.odb
fix-reports: $(FIX_DIR)/logs/6_report_ss.log $(FIX_DIR)/logs/6_report_ff.log $(FIX_DIR)/logs/6_report_tt.log
fix-gds: $(FIX_DIR)/6_final.gds

# synthesis of the patched RTL, for the equivalence checks only: the layout
# keeps the cells of the spare-cell top
$(FIX_DIR)/1_synth.hash: $(FIX_SRC)/patch.done FORCE
	@$(call released,$(FIX_SPARE_LANE)/lsi_lane_ss.lib)
	@mkdir -p $(FIX_DIR)/1_synth
	@ls $(abspath $(FIX_SRC))/rtl/*.sv | sort > $(FIX_DIR)/1_synth/sources.txt
	@scripts/content_hash.sh $@ $$(cat $(FIX_DIR)/1_synth/sources.txt) tools/synth.tcl constraints/hirson_lsi.func.sdc \
	  $(FIX_SPARE_LANE)/lsi_lane_ss.lib
$(FIX_DIR)/1_synth/hirson_lsi.v: $(FIX_DIR)/1_synth.hash
	$(call synthesize,hirson_lsi,$(FIX_DIR)/1_synth/sources.txt,constraints/hirson_lsi.func.sdc,$(FIX_DIR)/1_synth,$(FIX_DIR)/logs/1_synth.log,$(FIX_SPARE_LANE)/lsi_lane_ss.lib)

# the pins that the fix moves onto spare cells; its own target on the spare
# cells used, a little above the 31 of the first mapping
FIX_SPARES_MAX := 36
FIX_MAP_INPUTS := $(FIX_SPARE_TOP)/6_final.v $(FIX_SPARE_TOP)/6_final.def
$(FIX_DIR)/patch/edits.hash: FORCE
	@$(call released,$(FIX_MAP_INPUTS) $(FIX_SPARE_LANE)/lsi_lane_ss.lib)
	@mkdir -p $(@D)
	@STAGE_SETTINGS='$(FIX_SPARES_MAX)' scripts/content_hash.sh $@ scripts/fix_map.py scripts/eco_cones.py $(FIX_MAP_INPUTS) \
	  $(FIX_SPARE_LANE)/lsi_lane_ss.lib
$(FIX_DIR)/patch/edits.tcl: $(FIX_DIR)/patch/edits.hash
	python3 scripts/fix_map.py $(FIX_MAP_INPUTS) $(ECO_CELL_LIBS) $(ECO_LIB_DIR)/fakeram7_2048x39.lib \
	  $(FIX_SPARE_LANE)/lsi_lane_ss.lib --edits $@.tmp --report $(FIX_DIR)/patch/edits.txt --max-spares $(FIX_SPARES_MAX) \
	  > $(FIX_DIR)/patch/edits.log 2>&1 || { tail -20 $(FIX_DIR)/patch/edits.log; exit 1; }
	@cat $(FIX_DIR)/patch/edits.log
	@mv $@.tmp $@

# the edits and the routing of the changed nets, then the release's final step
define fix_stage
$(FIX_DIR)/$(1).hash: $(3) FORCE
	@$$(call released,$(FIX_SPARE_TOP)/6_final.odb $(FIX_LANE_FILES))
	@STAGE_SETTINGS='$(filter-out FLOW_ROOT=%,$(FIX_ENV))' scripts/content_hash.sh $$@ $(2) flow/eco/edits.tcl \
	  flow/top/settings.tcl $(FLOW_COMMON) $(3) $(FIX_SPARE_TOP)/6_final.odb $(FIX_LANE_FILES)
$(FIX_DIR)/$(1).odb: $(FIX_DIR)/$(1).hash
	$$(call place_and_route,$(FIX_ENV),$(2),$(FIX_DIR)/logs/$(1).log)
endef

$(eval $(call fix_stage,5_3_fill,flow/fix/metal.tcl,$(FIX_DIR)/patch/edits.tcl))
$(eval $(call fix_stage,6_final,flow/top/final.tcl,$(FIX_DIR)/5_3_fill.odb))
$(FIX_DIR)/6_final.def $(FIX_DIR)/6_final.v: $(FIX_DIR)/6_final.odb

# timing on extracted wires, one corner a session, with that corner's lane view
$(FIX_DIR)/logs/6_report_%.log: $(FIX_DIR)/6_final.odb flow/top/final_report.tcl flow/top/clock_report.tcl flow/common/clocks.tcl
	$(call place_and_route,$(FIX_ENV) CORNER=$(shell echo $* | tr a-z A-Z) LANE_LIB=$(FIX_SPARE_LANE)/lsi_lane_$*.lib,flow/top/final_report.tcl,$@.tmp)
	@mv $@.tmp $@
$(FIX_DIR)/6_final_ss.spef: $(FIX_DIR)/logs/6_report_ss.log
$(FIX_DIR)/6_final_ff.spef: $(FIX_DIR)/logs/6_report_ff.log
$(FIX_DIR)/6_final_tt.spef: $(FIX_DIR)/logs/6_report_tt.log

# GDS with the spare-cell lane's GDS
FIX_GDS_INPUTS := $(LANE_CELL_GDS) $(FIX_SPARE_LANE)/6_final.gds
FIX_LEFS := $(LANE_LEFS) $(PLATFORM)/lef/fakeram7_2048x39.lef $(FIX_SPARE_LANE)/lsi_lane.lef
$(FIX_DIR)/6_final_gds.hash: $(FIX_DIR)/6_final.odb FORCE
	@$(call released,$(FIX_SPARE_LANE)/6_final.gds)
	@scripts/content_hash.sh $@ flow/common/gds_merge.py $(FIX_DIR)/6_final.def $(FIX_LEFS) $(FIX_GDS_INPUTS)
$(FIX_DIR)/6_final.gds: $(FIX_DIR)/6_final_gds.hash
	GDS_ALLOW_EMPTY='fakeram7_.*' $(PYTHON) flow/common/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(FIX_DIR)/6_final.def hirson_lsi $@.tmp \
	  $(subst $(space),$(comma),$(strip $(FIX_LEFS))) $(FIX_GDS_INPUTS) > $(FIX_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/logs/6_final_gds.log; exit 1; }
	@mv $@.tmp $@

# the fixed netlist against the patched RTL, with the lanes and SRAMs as boxes
fix-equiv: $(FIX_DIR)/6_final.odb $(FIX_DIR)/1_synth/hirson_lsi.v
	LANE_LEF=$(FIX_SPARE_LANE)/lsi_lane.lef LANE_LIB=$(FIX_SPARE_LANE)/lsi_lane_ss.lib EQUIV_JOB=tools/equiv/hirson_lsi_eco.job \
	  EQUIV_BLACKBOXES=lsi_lane EQUIV_LIBS=$(ECO_LIB_DIR)/fakeram7_2048x39.lib \
	  $(call equivalence,hirson_lsi,$(FIX_DIR)/1_synth/sources.txt,$(FIX_DIR),6_final,$(FIX_DIR)/equiv_6_final)

# the chip's feed on the fixed top's M7 straps, into its sign-off configuration
.PHONY: fix-feed signoff-fix
fix-feed: $(FIX_DIR)/6_final.odb scripts/chip_feed.py
	python3 scripts/chip_feed.py $(FIX_DIR)/6_final.def $(CHIP_FEED) signoff/hirson_lsi_1_3.toml

signoff-fix: fix
	signoff run signoff/hirson_lsi_1_3.toml -j $(SIGNOFF_JOBS) --record

# the shipped top with its spare cells, and those the fix uses, marked
.PHONY: fix-image
fix-image: $(FIX_DIR)/6_final.gds scripts/fix_image.py
	$(PYTHON) scripts/fix_image.py $(FIX_DIR)/6_final.gds $(FIX_DIR)/6_final.def $(FIX_DIR)/patch/edits.tcl \
	  $(FIX_DIR)/hirson_lsi_1_3.png 1000 $(FIX_LEFS) > $(FIX_DIR)/logs/image.log 2>&1 || { tail -5 $(FIX_DIR)/logs/image.log; exit 1; }
	@cat $(FIX_DIR)/logs/image.log
	cp $(FIX_DIR)/hirson_lsi_1_3.png runs/release_1_3_routed.png

# the spare target must refuse a mapping that needs more cells than it allows
.PHONY: fix-map-test
fix-map-test: $(FIX_DIR)/patch/edits.tcl
	@$(call expect_failure,spare target of 30 cells,python3 scripts/fix_map.py $(FIX_MAP_INPUTS) $(ECO_CELL_LIBS) \
	  $(ECO_LIB_DIR)/fakeram7_2048x39.lib $(FIX_SPARE_LANE)/lsi_lane_ss.lib --edits $(FIX_DIR)/patch/test.tcl \
	  --report $(FIX_DIR)/patch/test.txt --max-spares 30,$(FIX_DIR)/patch/test.log,over the target of 30)
