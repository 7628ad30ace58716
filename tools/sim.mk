# Command line of the simulator (poppy) for the project's own simulations in
# checks/sim.mk. It simulates in four states, so every register starts
# unknown, and exits 1 on $error, $fatal or a failed assertion.

POPPY := poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# The kit's cell and SRAM models run without their timing: specify blocks
# off, and the SRAM's functional branch, whose other branch takes its
# inputs from the timing checks.
SIM_OPTIONS := -nospecify +define+FUNCTIONAL

# SIM_DEFINES: defines of every run (the speed grade's clock period)
# $(1) list of source files, $(2) top, $(3) log, $(4) defines, $(5) files of
# plusargs, $(6) plusargs
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(SIM_OPTIONS) \
  $(foreach name,$(4) $(SIM_DEFINES),+define+$(name)) $(foreach file,$(5),-f $(file)) $(6) > $(3) 2>&1
