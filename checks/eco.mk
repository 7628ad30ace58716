# ECO=1 runs the project's checks on release 1.1, whose levels ed_lane_eco
# and bungay_ed_eco hold the modules ed_lane and bungay_ed, and writes the
# results to folders of their own (build/checks_eco, build/power_eco,
# build/flat_timing_eco), so that release 1.0's stay where they are.
ECO ?= 0
$(if $(filter-out 0 1,$(ECO)),$(error ECO is 0 or 1, not $(ECO)))
LEVEL_SUFFIX := $(if $(filter 1,$(ECO)),_eco)
LANE_BUILD := $(BUILD)/ed_lane$(LEVEL_SUFFIX)
TOP_BUILD := $(BUILD)/bungay_ed$(LEVEL_SUFFIX)
TOP_DESIGN := designs/bungay_ed$(LEVEL_SUFFIX).json
TOP_RTL = $(call rtl_files,bungay_ed$(LEVEL_SUFFIX))

# The ECO's RTL and testbench are patched copies, which eco-sources makes.
CHECK_SOURCES := $(if $(LEVEL_SUFFIX),eco-sources)
