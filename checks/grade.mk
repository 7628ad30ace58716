# GRADE=133 runs the project's checks of the final layout for the 133 MHz
# grade: the same layout and netlists as the 120 MHz part, timed and powered
# with clk_core at 7.5 ns, with the sign-off runs of the configurations
# ed_lane_133 and bungay_ed_133 and results in folders of their own
# (build/checks_133, build/power_133, build/flat_timing_133). ECO=1 runs them
# on release 2.1, the ECO of release 2.0 (ed_lane_eco, bungay_ed_eco,
# ed_lane_133_eco, bungay_ed_133_eco), with folders such as build/checks_eco
# and build/checks_133_eco.
GRADE ?= 120
$(if $(filter-out 120 133,$(GRADE)),$(error GRADE is 120 or 133, not $(GRADE)))
ECO ?= 0
$(if $(filter-out 0 1,$(ECO)),$(error ECO is 0 or 1, not $(ECO)))
LEVEL_SUFFIX := $(if $(filter 133,$(GRADE)),_133)$(if $(filter 1,$(ECO)),_eco)
LANE_BUILD := $(BUILD)/ed_lane$(if $(filter 1,$(ECO)),_eco)
TOP_BUILD := $(BUILD)/bungay_ed$(if $(filter 1,$(ECO)),_eco)
TOP_DESIGN := designs/bungay_ed$(LEVEL_SUFFIX).json
TOP_RTL = $(call rtl_files,bungay_ed$(if $(filter 1,$(ECO)),_eco))

# The ECO's RTL, model and testbench are patched copies (eco-sources).
CHECK_SOURCES := $(if $(filter 1,$(ECO)),eco-sources)

# the grade's constraints (the SDC reads SDC_GRADE) and the core clock's
# period in the project's own netlist simulations
export SDC_GRADE := $(GRADE)
SIM_DEFINES := $(if $(filter 133,$(GRADE)),CORE_PERIOD_NS=7.5)
