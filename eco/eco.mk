# Release 2.1: the history flags of L_STATUS, made in metal on release 2.0's
# routed lane. The frozen design's sources stay as they are; the patches here
# are applied to a copy under build/eco/src, which the ECO levels synthesize,
# simulate and sign off.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/sources.stamp ;
$(ECO_SRC)/sources.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_SRC)
	@STAMP_SETTINGS= $(STAMP) $@ "$(ECO_SOURCES) $(ECO_PATCHES)" "$(ECO_SRC)/rtl/ed_lane_registers.sv" \
	  sh -c 'rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb && cp -r rtl model tb $(ECO_SRC)/ \
	    && for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done'

# the lane's module from the patched sources, synthesized for equivalence
TOP_ed_lane_eco := ed_lane
$(BUILD)/ed_lane_eco/1_synth.stamp: $(ECO_SRC)/sources.stamp

# The ECO stage on release 2.0's final lane: the spare cells rewired and the
# changed nets routed alone (eco/ed_lane.tcl), their wires spliced into the
# patched DEF (eco/splice.py), and the flow's final stage on the result, which
# finds the rows full and adds no fill.
ECO_LANE := $(BUILD)/ed_lane_eco
ECO_LANE_INPUTS = $(BUILD)/ed_lane/12_final.stamp eco/cells.tcl eco/ed_lane.tcl eco/splice.py eco/import.tcl \
  flow/common/load.tcl flow/common/final.tcl flow/ed_lane/settings.tcl sdc/ed_lane.sdc
$(ECO_LANE)/12_final.stamp: $(BUILD)/ed_lane/12_final.stamp FORCE
	@mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	@env STAMP_SETTINGS='$(TOOL_VERSIONS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIBS) $(FAST_LIBS) SDC_GRADE=$(FLOW_GRADE)' $(STAMP) $@ \
	  "$(ECO_LANE_INPUTS)" "$(ECO_LANE)/12_final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/used_spares.txt" \
	  sh -c 'LEVEL=ed_lane BUILD_DIR=$(ECO_LANE) STAGE=11_eco BEFORE=../ed_lane/12_final SDC_GRADE=$(FLOW_GRADE) \
	      $(LAYOUT_RUN) eco/ed_lane.tcl > $(ECO_LANE)/logs/11_eco.log 2>&1 \
	      || { tail -30 $(ECO_LANE)/logs/11_eco.log; exit 1; }; \
	    python3 eco/splice.py $(ECO_LANE)/eco_patched.def $(ECO_LANE)/eco_routed.def $(ECO_LANE)/changed_nets.txt \
	      $(ECO_LANE)/11_eco.def || exit 1; \
	    BUILD_DIR=$(ECO_LANE) $(LAYOUT_RUN) eco/import.tcl > $(ECO_LANE)/logs/import.log 2>&1 \
	      || { tail -30 $(ECO_LANE)/logs/import.log; exit 1; }; \
	    LEVEL=ed_lane BUILD_DIR=$(ECO_LANE) STAGE=12_final BEFORE=11_eco SDC_GRADE=$(FLOW_GRADE) \
	      $(LAYOUT_RUN) flow/common/final.tcl > $(ECO_LANE)/logs/12_final.log 2>&1 \
	      || { tail -30 $(ECO_LANE)/logs/12_final.log; exit 1; }'
	@grep "^eco:" $(ECO_LANE)/logs/11_eco.log

# views of the ECO lane for the top, one session a corner as for the release
$(ECO_LANE)/views.stamp: $(ECO_LANE)/12_final.stamp FORCE
	@mkdir -p $(ECO_LANE)/views
	@env STAMP_SETTINGS='$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) SDC_GRADE=$(FLOW_GRADE)' $(STAMP) $@ \
	  "$< flow/common/load.tcl flow/common/views.tcl flow/ed_lane/settings.tcl sdc/ed_lane.sdc" \
	  "$(foreach corner,slow typ fast,$(ECO_LANE)/views/ed_lane_$(corner).lib) $(ECO_LANE)/views/ed_lane.lef" \
	  sh -c 'for corner in slow typ fast; do \
	    LEVEL=ed_lane BUILD_DIR=$(ECO_LANE) STAGE=views BEFORE=12_final VIEW_CORNER=$$corner SDC_GRADE=$(FLOW_GRADE) \
	      $(LAYOUT_RUN) flow/common/views.tcl > $(ECO_LANE)/logs/views_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_LANE)/logs/views_$$corner.log; exit 1; }; \
	  done'

# The top keeps release 2.0's layout: its final database, DEF, netlists and
# parasitics are copied, and its GDS takes the ECO lane's layout for each lane
# instance.
ECO_TOP := $(BUILD)/bungay_ed_eco
ECO_TOP_FILES := 12_final.odb final.def final.v final_pg.v final.spef final_slow.spef final_typ.spef final_fast.spef
$(ECO_TOP)/12_final.stamp: $(BUILD)/bungay_ed/12_final.stamp $(ECO_LANE)/views.stamp
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	cp $(foreach file,$(ECO_TOP_FILES),$(BUILD)/bungay_ed/$(file)) $(ECO_TOP)/
	cp $(ECO_TOP)/12_final.odb $(ECO_TOP)/final.odb
	touch $@
GDS_LEFS_bungay_ed_eco = $(ECO_LANE)/views/ed_lane.lef
GDS_CELLS_bungay_ed_eco = $(ECO_LANE)/final.gds
$(ECO_TOP)/final.gds: $(ECO_LANE)/final.gds

.PHONY: eco
eco: eco-sources $(BUILD)/ed_lane_eco/1_synth.stamp $(ECO_LANE)/final.gds $(ECO_LANE)/views.stamp $(ECO_TOP)/final.gds

# Before the change: release 2.0's routed lane at 7.5 ns, the read paths into
# read data bits 9 and 10, the L_STATUS write path and the load on each net
# that eco/cells.tcl taps (eco/probe.tcl). After it, the same on the ECO lane.
.PHONY: eco-probe
eco-probe: $(BUILD)/ed_lane/12_final.stamp $(ECO_LANE)/12_final.stamp
	@for level in ed_lane ed_lane_eco; do \
	  PROBE_REPORT=$(ECO_LANE)/reports/probe_$$level.txt LEVEL=ed_lane BUILD_DIR=$(BUILD)/$$level STAGE=probe \
	    BEFORE=12_final SDC_GRADE=133 $(LAYOUT_RUN) eco/probe.tcl > $(ECO_LANE)/logs/probe_$$level.log 2>&1 \
	    || { tail -20 $(ECO_LANE)/logs/probe_$$level.log; exit 1; }; \
	  grep "^probe:" $(ECO_LANE)/logs/probe_$$level.log | sed "s/^probe:/probe: $$level/"; \
	done

# Every path through an ECO cell, in each mode at the grade's period, against
# release 2.0's worst setup slack of the lane at that grade (run r24: 0.965 ns
# at 8.333 ns, 0.157 ns at 7.5 ns) and 0.050 ns of hold.
ECO_SETUP_BAR_120 := 0.965
ECO_SETUP_BAR_133 := 0.157
ECO_HOLD_BAR := 0.050
SIGNOFF_CHECKS += eco-paths eco-paths-fault
.PHONY: eco-paths eco-paths-fault
eco-paths: $(ECO_LANE)/12_final.stamp
	@for mode in func mbist shift; do \
	  SDC_MODE=$$mode SDC_GRADE=$(GRADE) LEVEL=ed_lane BUILD_DIR=$(ECO_LANE) STAGE=paths BEFORE=12_final \
	    $(LAYOUT_RUN) eco/paths.tcl > $(ECO_LANE)/logs/paths_$${mode}_$(GRADE).log 2>&1 \
	    || { tail -20 $(ECO_LANE)/logs/paths_$${mode}_$(GRADE).log; exit 1; }; \
	done
	@grep -h "^paths:" $(foreach mode,func mbist shift,$(ECO_LANE)/logs/paths_$(mode)_$(GRADE).log) \
	  | awk -v setup=$(ECO_SETUP_BAR_$(GRADE)) -v hold=$(ECO_HOLD_BAR) ' \
	    { print; pins[$$4] = 1 } \
	    $$6 != "-" { timed[$$4] = 1; if ($$6 + 0 < setup) low++ } \
	    $$8 != "-" && $$10 != "-" { held[$$4] = 1; if ($$8 + 0 < hold || $$10 + 0 < hold) low++ } \
	    END { for (pin in pins) { count++; if (!(pin in timed) || !(pin in held)) unread++ } \
	          if (count == 0 || unread > 0 || low > 0) { \
	            printf "eco-paths: FAIL, %d pins, %d without a path in any mode, %d under setup %s or hold %s ns\n", count, unread, low, setup, hold; exit 1 } \
	          printf "eco-paths: PASS, %d pins, setup at least %s and hold at least %s ns at both corners\n", count, setup, hold }'

# the same check with a setup bar of 100 ns, which it must fail on every pin
eco-paths-fault: $(ECO_LANE)/12_final.stamp
	@if $(MAKE) --no-print-directory eco-paths ECO_SETUP_BAR_$(GRADE)=100 > $(ECO_LANE)/logs/paths_fault_$(GRADE).log 2>&1; then \
	  echo "eco-paths-fault: the check passed at a setup bar of 100 ns"; exit 1; fi
	@grep -q "^eco-paths: FAIL, \([0-9]*\) pins, 0 without a path in any mode, [1-9][0-9]* under setup 100 " \
	  $(ECO_LANE)/logs/paths_fault_$(GRADE).log || { tail -3 $(ECO_LANE)/logs/paths_fault_$(GRADE).log; \
	  echo "eco-paths-fault: the check did not fail on the bar"; exit 1; }
	@grep "^eco-paths:" $(ECO_LANE)/logs/paths_fault_$(GRADE).log
	@echo "eco-paths-fault: fails as it must"

# pictures of the ECO lane with its used spares and changed nets highlighted
# (the view needs the graphical mode, drawn off screen)
.PHONY: eco-picture
eco-picture: $(ECO_LANE)/12_final.stamp
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(abspath $(ECO_LANE)) $(OPENROAD) -gui -no_init -no_splash -exit eco/picture.tcl \
	  > $(ECO_LANE)/logs/picture.log 2>&1 || { tail -20 $(ECO_LANE)/logs/picture.log; exit 1; }
	@grep "^picture:" $(ECO_LANE)/logs/picture.log

# Views of the ECO top for the hand-off: its layout is release 2.0's, timed
# with the ECO lane's views, one session a corner. The top's settings read
# the lane's slow view whenever one corner is loaded, so each session gets a
# folder of its own in which that name holds the lane's view of the
# session's corner; the fast view would else carry slow lane delays and hide
# hold misses at the chip.
ECO_TOP_VIEW_INPUTS = $(ECO_TOP)/12_final.odb $(ECO_TOP)/final.spef \
  $(foreach corner,slow typ fast,$(ECO_LANE)/views/ed_lane_$(corner).lib) $(ECO_LANE)/views/ed_lane.lef \
  flow/common/load.tcl flow/common/views.tcl flow/bungay_ed/settings.tcl sdc/bungay_ed.sdc eco/eco.mk
$(ECO_TOP)/views.stamp: $(ECO_TOP)/12_final.stamp $(ECO_LANE)/views.stamp FORCE
	@mkdir -p $(ECO_TOP)/views $(ECO_TOP)/logs
	@env STAMP_SETTINGS='$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) SDC_GRADE=$(FLOW_GRADE)' $(STAMP) $@ \
	  "$(ECO_TOP_VIEW_INPUTS)" "$(foreach corner,slow typ fast,$(ECO_TOP)/views/bungay_ed_$(corner).lib) $(ECO_TOP)/views/bungay_ed.lef" \
	  sh -c 'for corner in slow typ fast; do \
	    lane=$(ECO_TOP)/lane_views_$$corner; rm -rf $$lane; mkdir -p $$lane; \
	    cp $(ECO_LANE)/views/ed_lane.lef $$lane/; cp $(ECO_LANE)/views/ed_lane_$$corner.lib $$lane/ed_lane_slow.lib; \
	    LEVEL=bungay_ed BUILD_DIR=$(ECO_TOP) LANE_VIEWS=$$lane STAGE=views BEFORE=12_final SDC_GRADE=$(FLOW_GRADE) \
	      VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/common/views.tcl > $(ECO_TOP)/logs/views_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_TOP)/logs/views_$$corner.log; exit 1; }; \
	  done'
