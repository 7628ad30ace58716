# Flat timing of the top with its four lanes, on the netlists and parasitics
# that the sign-off runs of both levels wrote (make signoff), with GRADE=133
# those of the 133 MHz configurations. Sign-off times with the flow platform's cell Liberty, so
# this check does too.
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_JOBS ?= 4
FLAT_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
FLAT_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export FLAT_LIBS_slow_1p08V_125C FLAT_LIBS_fast_1p32V_m40C FLAT_JOBS

SIGNOFF_CHECKS += flat-timing

.PHONY: flat-timing
flat-timing:
	checks/flat_timing.sh $(FLAT_SIGNOFF)/bungay_ed$(LEVEL_SUFFIX) $(FLAT_SIGNOFF)/ed_lane$(LEVEL_SUFFIX) \
	  $(BUILD)/flat_timing$(LEVEL_SUFFIX)
