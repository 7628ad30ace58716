LEVELS := ed_lane bungay_ed ed_lane_128k bungay_ed_128k
# The layout closes at the faster speed grade, clk_core at 7.5 ns; sign-off
# times the same layout at both (checks/grade.mk).
FLOW_GRADE := 133
BUILD := build
THREADS ?= 8

# kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
# The SRAM has no -40 C view; its fast view is characterized at -55 C.
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# The layout uses the flow platform's LEF, which sign-off reads the layout
# with. Its TopMetal1 has the 2.28 um pitch and its own via rule names.
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
export PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBS TYP_LIBS FAST_LIBS THREADS

# The SRAMs of a level (SRAMS_LEVEL, else release 3.0's 512x64) and their
# views beside the cells'. A level's layout scripts take them in SRAM_LEF and
# the corners' Liberty lists, as level_env passes them.
level_srams = $(or $(SRAMS_$(1)),$(SRAM))
kit_lefs = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(call level_srams,$(1)),$(KIT)/sg13g2_sram/lef/$(sram).lef)
sram_lefs = $(foreach sram,$(call level_srams,$(1)),$(PLATFORM_DIR)/lef/$(sram).lef)
slow_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(call level_srams,$(1)),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
typ_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(call level_srams,$(1)),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
fast_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(call level_srams,$(1)),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
sram_gds = $(foreach sram,$(call level_srams,$(1)),$(KIT)/sg13g2_sram/gds/$(sram).gds)
level_env = SRAM_LEF="$(call sram_lefs,$(1))" SLOW_LIBS="$(call slow_libs,$(1))" TYP_LIBS="$(call typ_libs,$(1))" \
  FAST_LIBS="$(call fast_libs,$(1))"

# the speed grade that a level's layout closes at, and the constraints that it
# reads: those of its module, or of the module that SDC_LEVEL names
flow_grade = $(or $(FLOW_GRADE_$(1)),$(FLOW_GRADE))
level_sdc = sdc/$(or $(SDC_$(1)),$(call level_top,$(1))).sdc

# RTL of a level: RTL_LEVEL for a private trial, else the files of its design
# description, else all of rtl/
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
all_rtl := rtl/ed_pkg.sv $(filter-out rtl/ed_pkg.sv,$(sort $(wildcard rtl/*.sv)))
rtl_files = $(or $(RTL_$(1)),$(call design_files,$(1)),$(all_rtl))
# files that the RTL includes, for the stamps
rtl_includes := $(wildcard rtl/*.svh)

# the module of a level: TOP_LEVEL where a level is a variant of a module,
# else the level's own name
level_top = $(or $(TOP_$(1)),$(1))

# layout stages in order, each a checkpoint (NAME.def, NAME.odb) in build/LEVEL
STAGES := 2_floorplan 3_scan 4_pdn 5_place 6_repair 7_dplace 8_cts 9_groute 10_route 11_eco 12_final
stage_name = $(word 2,$(subst _, ,$(1)))
before_2_floorplan := 1_synth
before_3_scan := 2_floorplan
before_4_pdn := 3_scan
before_5_place := 4_pdn
before_6_repair := 5_place
before_7_dplace := 6_repair
before_8_cts := 7_dplace
before_9_groute := 8_cts
before_10_route := 9_groute
before_11_eco := 10_route
before_12_final := 11_eco

# scripts that a stage sources beyond its own, load.tcl and outline.tcl
STAGE_INPUTS_5_place := flow/common/stitch.tcl flow/common/spares.tcl

# The top synthesizes the lane as a black box, timed by the lane's slow view
# once it exists, and its layout stages read the lane's views.
SYNTH_BLACKBOXES_bungay_ed := ed_lane
EQ_CLOCKS_bungay_ed := clk_core clk_reg
SYNTH_LIBS_bungay_ed = $(wildcard $(BUILD)/ed_lane/views/ed_lane_slow.lib)
LAYOUT_INPUTS_bungay_ed = $(wildcard $(BUILD)/ed_lane/views/ed_lane.lef $(BUILD)/ed_lane/views/ed_lane_slow.lib $(BUILD)/ed_lane/views/ed_lane_fast.lib \
  $(BUILD)/ed_lane/final.v)

# The top's GDS takes the routed lane's layout for each lane instance.
GDS_LEFS_bungay_ed = $(BUILD)/ed_lane/views/ed_lane.lef
GDS_CELLS_bungay_ed = $(BUILD)/ed_lane/final.gds

# The long-pattern configuration of release 4.0: a lane with 1024x64 pattern
# banks and its top, which keeps release 3.0's 512x64 log banks, both at
# 120 MHz alone and on release 3.0's constraints. Each level's settings and
# stage scripts build on those of the release 3.0 level it derives from
# (BASE_LEVEL), which are inputs of its stages too.
SRAMS_ed_lane_128k := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAMS_bungay_ed_128k := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
FLOW_GRADE_ed_lane_128k := 120
FLOW_GRADE_bungay_ed_128k := 120
SDC_ed_lane_128k := ed_lane
SDC_bungay_ed_128k := bungay_ed
BASE_LEVEL_ed_lane_128k := ed_lane
BASE_LEVEL_bungay_ed_128k := bungay_ed

# The 128k top reads the 128k lane's views and layout as release 3.0's top
# reads its lane's.
SYNTH_BLACKBOXES_bungay_ed_128k := ed_lane_128k
EQ_CLOCKS_bungay_ed_128k := clk_core clk_reg
SYNTH_LIBS_bungay_ed_128k = $(wildcard $(BUILD)/ed_lane_128k/views/ed_lane_128k_slow.lib)
LAYOUT_INPUTS_bungay_ed_128k = $(wildcard $(BUILD)/ed_lane_128k/views/ed_lane_128k.lef \
  $(BUILD)/ed_lane_128k/views/ed_lane_128k_slow.lib $(BUILD)/ed_lane_128k/views/ed_lane_128k_fast.lib \
  $(BUILD)/ed_lane_128k/final.v)
GDS_LEFS_bungay_ed_128k = $(BUILD)/ed_lane_128k/views/ed_lane_128k.lef
GDS_CELLS_bungay_ed_128k = $(BUILD)/ed_lane_128k/final.gds

include tools/tools.mk

# rules of the project's own checks, one fragment each
# the grade and release that the checks run on, first, since other
# fragments name its folders in their prerequisites
-include checks/grade.mk $(filter-out tools/tools.mk,$(wildcard tools/*.mk)) \
  $(filter-out checks/grade.mk,$(wildcard checks/*.mk))

# LEVEL-STAGE targets come from pattern rules, which make does not apply to
# phony targets, so only these are declared
.PHONY: FORCE help
.SECONDARY:
FORCE:

help:
	@echo "make LEVEL-STAGE   LEVEL: $(LEVELS)"
	@echo "  synth floorplan scan pdn place repair dplace   flow up to that checkpoint"
	@echo "  ci           flow through global placement, its checks, equivalence and early sign-off"
	@echo "  early        early sign-off on the placed DEF"
	@echo "  equivalence  placed netlist against the RTL"
	@echo "  picture      PNG of the latest checkpoint"
	@echo "  floorplan-check  floorplan and scan targets of the placed level"
	@echo "  cts groute route eco final   clock tree, global and detailed routing, repair on the routed"
	@echo "               wires at sign-off's capacitance, fill and final database"
	@echo "  gds          GDS of the final database"
	@echo "  tm2-check    TopMetal2 wide-line spacing (TM2.bR) on the GDS"
	@echo "  views        LEF and Liberty (slow, typ, fast) of the routed level for the level above"
	@echo "  signoff      full sign-off of the routed level; signoff-timing: slack and electrical only"
	@echo "make gap-faults  the log test at both clocks and its snapshot-gap fault cases"

%-synth: $(BUILD)/%/1_synth.stamp ;
%-floorplan: $(BUILD)/%/2_floorplan.stamp ;
%-scan: $(BUILD)/%/3_scan.stamp ;
%-pdn: $(BUILD)/%/4_pdn.stamp ;
%-place: $(BUILD)/%/5_place.stamp ;
%-repair: $(BUILD)/%/6_repair.stamp ;
%-dplace: $(BUILD)/%/7_dplace.stamp ;
%-cts: $(BUILD)/%/8_cts.stamp ;
%-groute: $(BUILD)/%/9_groute.stamp ;
%-route: $(BUILD)/%/10_route.stamp ;
%-eco: $(BUILD)/%/11_eco.stamp ;
%-final: $(BUILD)/%/12_final.stamp ;

# GDS: the final DEF with the kit's layouts of the cells and SRAMs, streamed
# by KLayout with the platform's layer map
PYTHON_EXE ?= /opt/eda/bin/python3
%-gds: $(BUILD)/%/final.gds ;
$(BUILD)/%/final.gds: $(BUILD)/%/12_final.stamp flow/common/gds.py
	GDS_DEF=$(BUILD)/$*/final.def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
	  GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lefs,$*) $(GDS_LEFS_$*)" \
	  GDS_CELLS="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(call sram_gds,$*) $(GDS_CELLS_$*)" \
	  $(PYTHON_EXE) flow/common/gds.py > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/$*/logs/gds.log

# the kit's TM2.bR on the GDS: TopMetal2 lines over 5 um wide keep 5 um from
# parallel neighbours over 50 um, supply lines included
%-tm2-check: $(BUILD)/%/final.gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< $*

# sign-off of a routed level, in full or of its timing alone
%-signoff: $(BUILD)/%/final.gds
	signoff run signoff/$*.toml --out $(BUILD)/signoff_$*
%-signoff-timing: $(BUILD)/%/12_final.stamp
	signoff run signoff/$*.toml --only slack,electrical --out $(BUILD)/signoff_$*_timing

# CI: the flow through global placement, its checks, the equivalence of
# that netlist with the RTL, and the early sign-off of that layout
%-ci: %-checks %-equivalence %-early ;

%-early: $(BUILD)/%/5_place.stamp
	signoff run signoff/$*.toml --early $(BUILD)/$*/5_place.def --out $(BUILD)/signoff_early_$*

%-clean:
	rm -rf $(BUILD)/$*

# checks of every landing: function of both levels, the lane through global
# placement with its checks and equivalence, and early sign-off of both levels
.PHONY: ci
ci:
	scripts/ci.sh
