# Release 1.1: the lane counts its losses of lock (L_LOSSES), made as an ECO
# on release 1.0's routed lane. The frozen design's sources stay as they are;
# the patches here are applied to a copy under build/eco/src, which the ECO
# levels ed_lane_eco and bungay_ed_eco synthesize, simulate and sign off.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/sources.stamp ;
$(ECO_SRC)/sources.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_SRC)
	@STAMP_SETTINGS= $(STAMP) $@ "$(ECO_SOURCES) $(ECO_PATCHES)" "$(ECO_SRC)/rtl/ed_lane.sv" \
	  sh -c 'rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb && cp -r rtl model tb $(ECO_SRC)/ \
	    && for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done'

# the ECO levels: the lane's module from the patched sources
eco_files = $(patsubst %,$(ECO_SRC)/%,$(call design_files,$(1)))
TOP_ed_lane_eco := ed_lane
RTL_ed_lane_eco = $(call eco_files,ed_lane)
$(BUILD)/ed_lane_eco/1_synth.stamp: $(ECO_SRC)/sources.stamp

# The lane's ECO on the released final database: the counter's cells from the
# patched synthesis (eco/patch_cells.py), then eco/ed_lane.tcl, which writes
# the final database, DEF and netlists of build/ed_lane_eco.
ECO_LANE := $(BUILD)/ed_lane_eco
ECO_LANE_INPUTS = $(BUILD)/ed_lane/12_final.stamp $(ECO_LANE)/1_synth.stamp eco/patch_cells.py eco/ed_lane.tcl \
  flow/common/load.tcl flow/ed_lane/settings.tcl sdc/ed_lane.sdc
$(ECO_LANE)/12_final.stamp: $(BUILD)/ed_lane/12_final.stamp $(ECO_LANE)/1_synth.stamp FORCE
	@mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	@env STAMP_SETTINGS='$(TOOL_VERSIONS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIBS) $(FAST_LIBS)' $(STAMP) $@ \
	  "$(ECO_LANE_INPUTS)" "$(ECO_LANE)/12_final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.v" \
	  sh -c 'python3 eco/patch_cells.py $(ECO_LANE)/1_synth.v $(BUILD)/ed_lane/1_synth.v $(ECO_LANE)/patch_cells.tcl \
	      > $(ECO_LANE)/reports/patch_cells.txt || { cat $(ECO_LANE)/reports/patch_cells.txt; exit 1; }; \
	    LEVEL=ed_lane BUILD_DIR=$(ECO_LANE) STAGE=12_final BEFORE=../ed_lane/12_final \
	    ECO_CELLS=$(ECO_LANE)/patch_cells.tcl $(LAYOUT_RUN) eco/ed_lane.tcl > $(ECO_LANE)/logs/12_final.log 2>&1 \
	    || { tail -30 $(ECO_LANE)/logs/12_final.log; exit 1; }'
	@grep "^eco:" $(ECO_LANE)/logs/12_final.log

# views of the ECO lane for the top, one session a corner as for the release
$(ECO_LANE)/views.stamp: $(ECO_LANE)/12_final.stamp FORCE
	@mkdir -p $(ECO_LANE)/views
	@env STAMP_SETTINGS='$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS)' $(STAMP) $@ \
	  "$< flow/common/load.tcl flow/common/views.tcl flow/ed_lane/settings.tcl sdc/ed_lane.sdc" \
	  "$(foreach corner,slow typ fast,$(ECO_LANE)/views/ed_lane_$(corner).lib) $(ECO_LANE)/views/ed_lane.lef" \
	  sh -c 'for corner in slow typ fast; do \
	    LEVEL=ed_lane BUILD_DIR=$(ECO_LANE) STAGE=views BEFORE=12_final VIEW_CORNER=$$corner $(LAYOUT_RUN) \
	      flow/common/views.tcl > $(ECO_LANE)/logs/views_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_LANE)/logs/views_$$corner.log; exit 1; }; \
	  done'

# The top keeps its released layout: its final database, DEF and netlists are
# copied, and its GDS takes the ECO lane's layout for each lane instance.
ECO_TOP := $(BUILD)/bungay_ed_eco
$(ECO_TOP)/12_final.stamp: $(BUILD)/bungay_ed/12_final.stamp $(ECO_LANE)/views.stamp
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	cp $(BUILD)/bungay_ed/12_final.odb $(BUILD)/bungay_ed/final.def $(BUILD)/bungay_ed/final.v \
	  $(BUILD)/bungay_ed/final_pg.v $(BUILD)/bungay_ed/final.spef $(ECO_TOP)/
	cp $(ECO_TOP)/12_final.odb $(ECO_TOP)/final.odb
	touch $@
GDS_LEFS_bungay_ed_eco = $(ECO_LANE)/views/ed_lane.lef
GDS_CELLS_bungay_ed_eco = $(ECO_LANE)/final.gds
$(ECO_TOP)/final.gds: $(ECO_LANE)/final.gds

# pictures of the ECO lane with its new cells highlighted (the view needs the
# graphical mode, drawn off screen)
.PHONY: eco-picture
eco-picture: $(ECO_LANE)/12_final.stamp
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(abspath $(ECO_LANE)) $(OPENROAD) -gui -no_init -no_splash -exit eco/picture.tcl \
	  > $(ECO_LANE)/logs/picture.log 2>&1 || { tail -20 $(ECO_LANE)/logs/picture.log; exit 1; }
	@grep "^picture:" $(ECO_LANE)/logs/picture.log

# Views of the ECO top for the hand-off: its layout is the released one,
# timed with the ECO lane's views, one session a corner. The top's settings
# read the lane's slow view whenever one corner is loaded, so each session
# gets a folder of its own in which that name holds the lane's view of the
# session's corner; the fast view would else carry slow lane delays and hide
# hold misses at the chip.
ECO_TOP_VIEW_INPUTS = $(ECO_TOP)/12_final.odb $(ECO_TOP)/final.spef \
  $(foreach corner,slow typ fast,$(ECO_LANE)/views/ed_lane_$(corner).lib) $(ECO_LANE)/views/ed_lane.lef \
  flow/common/load.tcl flow/common/views.tcl flow/bungay_ed/settings.tcl sdc/bungay_ed.sdc eco/eco.mk
$(ECO_TOP)/views.stamp: $(ECO_TOP)/12_final.stamp $(ECO_LANE)/views.stamp FORCE
	@mkdir -p $(ECO_TOP)/views $(ECO_TOP)/logs
	@env STAMP_SETTINGS='$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS)' $(STAMP) $@ \
	  "$(ECO_TOP_VIEW_INPUTS)" "$(foreach corner,slow typ fast,$(ECO_TOP)/views/bungay_ed_$(corner).lib) $(ECO_TOP)/views/bungay_ed.lef" \
	  sh -c 'for corner in slow typ fast; do \
	    lane=$(ECO_TOP)/lane_views_$$corner; rm -rf $$lane; mkdir -p $$lane; \
	    cp $(ECO_LANE)/views/ed_lane.lef $$lane/; cp $(ECO_LANE)/views/ed_lane_$$corner.lib $$lane/ed_lane_slow.lib; \
	    LEVEL=bungay_ed BUILD_DIR=$(ECO_TOP) LANE_VIEWS=$$lane STAGE=views BEFORE=12_final \
	      VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/common/views.tcl > $(ECO_TOP)/logs/views_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_TOP)/logs/views_$$corner.log; exit 1; }; \
	  done'
