# GRADE=133 runs the project's checks of the final layout for the 133 MHz
# grade: the same layout and netlists as the 120 MHz part, timed and powered
# with clk_core at 7.5 ns, with the sign-off runs of the configurations
# ed_lane_133 and bungay_ed_133 and results in folders of their own
# (build/checks_133, build/power_133, build/flat_timing_133).
GRADE ?= 120
$(if $(filter-out 120 133,$(GRADE)),$(error GRADE is 120 or 133, not $(GRADE)))
LEVEL_SUFFIX := $(if $(filter 133,$(GRADE)),_133)
LANE_BUILD := $(BUILD)/ed_lane
TOP_BUILD := $(BUILD)/bungay_ed
TOP_DESIGN := designs/bungay_ed$(LEVEL_SUFFIX).json
TOP_RTL = $(call rtl_files,bungay_ed)

# the grade's constraints (the SDC reads SDC_GRADE) and the core clock's
# period in the project's own netlist simulations
export SDC_GRADE := $(GRADE)
SIM_DEFINES := $(if $(filter 133,$(GRADE)),CORE_PERIOD_NS=7.5)
