# Command lines of synthesis (gatesyn), place and route (laypnr) and
# equivalence (eqcheck), included by the Makefile. Versions and the tool of
# each step: tools/README.rst.

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
OPENROAD := openroad
STAMP := flow/common/stamp.sh
comma := ,
space := $(subst ,, )
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1) $(shell $(LAYPNR) -version 2>&1 | tail -1)

# synthesis
#   SYNTH_PARAMS (NAME=VALUE ..) and SYNTH_HIERARCHY=1 are for private trials
#   in their own BUILD folder; the flow takes the RTL's defaults, flat.
SYNTH_PARAMS ?=
SYNTH_HIERARCHY ?= 0
CLOCK_GATING ?= 0
synth_env = SYNTH_TOP=$(call level_top,$(1)) SYNTH_FILES="$(call rtl_files,$(1))" \
  SYNTH_SDC=$(call level_sdc,$(1)) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(call slow_libs,$(1)) $(SYNTH_LIBS_$(1))" SYNTH_LEFS="$(call kit_lefs,$(1))" \
  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
  SYNTH_OUT=$(BUILD)/$(1)/1_synth.v SYNTH_STAGES=$(BUILD)/$(1)/1_synth_stages \
  SYNTH_REPORTS=$(BUILD)/$(1)/reports SYNTH_THREADS=$(THREADS) \
  SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_KEEP_HIERARCHY=$(SYNTH_HIERARCHY) \
  SYNTH_CLOCK_GATING=$(CLOCK_GATING) SDC_GRADE=$(call flow_grade,$(1))

$(BUILD)/%/1_synth.stamp: FORCE
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@env STAMP_SETTINGS='$(filter-out SYNTH_THREADS=%,$(call synth_env,$*)) $(TOOL_VERSIONS)' $(call synth_env,$*) \
	  $(STAMP) $@ "$(call rtl_files,$*) $(rtl_includes) $(call level_sdc,$*) tools/synth.tcl $(SYNTH_LIBS_$*)" $(BUILD)/$*/1_synth.v \
	  sh -c '$(GATESYN) --run-record $(BUILD)/$*/logs/1_synth.run.json tools/synth.tcl \
	    > $(BUILD)/$*/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/$*/logs/1_synth.log; exit 1; }'

# layout stages: flow/common/NAME.tcl on the checkpoint before
LAYPNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
# the same under a neutral name, for the rules outside tools/ that run a
# layout script (the floorplan and spare checks)
LAYOUT_RUN = $(LAYPNR_RUN)

# Options of the layout tool's own that the stages pass through: its tree
# builder spends skew on timing unless a bound is given, and with the coarse
# gates it kept to buffers alone unless given inverters too, which made the
# top's tree 0.5 ns deeper.
CTS_OPTIONS := -max_skew 0.15 -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 \
  sg13g2_buf_8 sg13g2_buf_16}
export CTS_OPTIONS
# A level's scripts, and those of the level that it derives from
level_scripts = $(wildcard $(foreach folder,$(1) $(BASE_LEVEL_$(1)),flow/$(folder)/settings.tcl flow/$(folder)/$(2).tcl))
define layout_stage
$(BUILD)/%/$(1).stamp: $(BUILD)/%/$(before_$(1)).stamp FORCE
	@mkdir -p $(BUILD)/$$*/logs $(BUILD)/$$*/reports
	@env STAMP_SETTINGS='$$(TOOL_VERSIONS) $(TECH_LEF) $(CELL_LEF) $$(call sram_lefs,$$*) $$(call slow_libs,$$*) $$(call fast_libs,$$*) $(CTS_OPTIONS) SDC_GRADE=$$(call flow_grade,$$*)' $(STAMP) $$@ \
	  "$$< flow/common/load.tcl flow/common/outline.tcl flow/common/$(call stage_name,$(1)).tcl $(STAGE_INPUTS_$(1)) $$(call level_scripts,$$*,$(call stage_name,$(1))) $$(call level_sdc,$$*) $$(LAYOUT_INPUTS_$$*)" \
	  "$(BUILD)/$$*/$(1).def $(BUILD)/$$*/$(1).odb" \
	  sh -c 'LEVEL=$$* BUILD_DIR=$(BUILD)/$$* STAGE=$(1) BEFORE=$(before_$(1)) SDC_GRADE=$$(call flow_grade,$$*) $$(call level_env,$$*) $(LAYPNR_RUN) \
	    flow/common/$(call stage_name,$(1)).tcl > $(BUILD)/$$*/logs/$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/$$*/logs/$(1).log; exit 1; }'
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# CI checks on the globally placed layout; the reader's warnings of names
# that match nothing fail them too
CHECK_STAGE ?= 5_place
%-checks: $(BUILD)/%/5_place.stamp
	@SDC_GRADE=$(call flow_grade,$*) $(call level_env,$*) LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=checks BEFORE=$(CHECK_STAGE) \
	  $(LAYPNR_RUN) flow/common/checks.tcl \
	  > $(BUILD)/$*/logs/checks.log 2>&1 || { grep -A40 "check failed\|Error" $(BUILD)/$*/logs/checks.log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].*(not found|does nothing)" $(BUILD)/$*/logs/checks.log; then \
	  echo "checks: a constraint matches nothing"; exit 1; fi
	@grep "^checks:" $(BUILD)/$*/logs/checks.log

# the floorplan and scan targets of a placed level, or of the final one (CHECK_EDIT: a
# fault case)
%-floorplan-check: $(BUILD)/%/5_place.stamp
	$(call level_env,$*) CHECK_LEVEL=$* CHECK_DB=$(BUILD)/$*/5_place.odb $(LAYPNR_RUN) scripts/check_floorplan.tcl
%-final-floorplan-check: $(BUILD)/%/12_final.stamp
	$(call level_env,$*) CHECK_LEVEL=$* CHECK_DB=$(BUILD)/$*/12_final.odb $(LAYPNR_RUN) scripts/check_floorplan.tcl

# views of a routed level for the level above, one session a corner, since
# with several corners loaded every model takes the slow one's delays
%-views: $(BUILD)/%/views.stamp ;
$(BUILD)/%/views.stamp: $(BUILD)/%/12_final.stamp FORCE
	@mkdir -p $(BUILD)/$*/views
	@env STAMP_SETTINGS='$(TOOL_VERSIONS) $(call slow_libs,$*) $(call typ_libs,$*) $(call fast_libs,$*) SDC_GRADE=$(call flow_grade,$*)' $(STAMP) $@ \
	  "$< flow/common/load.tcl flow/common/views.tcl $(call level_scripts,$*,views) $(call level_sdc,$*)" \
	  "$(foreach corner,slow typ fast,$(BUILD)/$*/views/$*_$(corner).lib) $(BUILD)/$*/views/$*.lef" \
	  sh -c 'for corner in slow typ fast; do \
	    LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=views BEFORE=12_final VIEW_CORNER=$$corner SDC_GRADE=$(call flow_grade,$*) \
	      $(call level_env,$*) $(LAYPNR_RUN) \
	      flow/common/views.tcl > $(BUILD)/$*/logs/views_$$corner.log 2>&1 \
	      || { tail -20 $(BUILD)/$*/logs/views_$$corner.log; exit 1; }; \
	  done'

# equivalence of the placed netlist (scan held off) with the RTL; eqcheck
# refuses links in its paths and inputs in its own folder
EQ_DIR = $(realpath $(BUILD))/$(1)/equivalence
# A level's clocks (EQ_CLOCKS_LEVEL, else clk). With several, glitches on clocks
# and resets are not looked for (control_rule off), and black boxes of the
# synthesis (the top's lanes) are compared at their pins.
eq_clocks = $(or $(EQ_CLOCKS_$(1)),clk)
%-equivalence: $(BUILD)/%/5_place.stamp
	rm -rf $(call EQ_DIR,$*) && mkdir -p $(call EQ_DIR,$*)/in
	$(GATESYN) ref --top $* $(foreach lib,$(call slow_libs,$*),--lib $(lib)) $(foreach box,$(SYNTH_BLACKBOXES_$*),--blackbox $(box)) \
	  --remove-port scan_out \
	  --findings $(call EQ_DIR,$*)/in/ref.findings -o $(call EQ_DIR,$*)/in/ref.v $(call rtl_files,$*) \
	  > $(call EQ_DIR,$*)/ref.log 2>&1 || { tail -20 $(call EQ_DIR,$*)/ref.log; exit 1; }
	python3 flow/common/drop_ports.py scan_out < $(BUILD)/$*/5_place.v > $(call EQ_DIR,$*)/in/net.v
	cp -r $(BUILD)/$*/1_synth_stages $(call EQ_DIR,$*)/in/stages
	sed -e 's|@TOP@|$*|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(call slow_libs,$*)))|' \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(call eq_clocks,$*),'$(clock)'))|" \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(call eq_clocks,$*)),off,on)|' tools/eqcheck.yaml > $(call EQ_DIR,$*)/job.yaml
	cd $(call EQ_DIR,$*) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
	@tail -5 $(call EQ_DIR,$*)/eqcheck.log

# pictures: openroad draws what laypnr does not
%-picture:
	QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=$(BUILD)/$* $(call level_env,$*) BLOCK_LEFS="$(GDS_LEFS_$*)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

# the design tools and the sign-off command come with the machine
.PHONY: tools-check
tools-check:
	@for command in signoff $(GATESYN) $(LAYPNR) $(EQCHECK) poppy verilator $(OPENROAD); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; done
	@echo "tools: all installed"
