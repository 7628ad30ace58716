# Release 3.0's top over the long-pattern lanes: its settings and stage
# scripts, with the lane and the outline as below.
set lane_master ed_lane_128k
source flow/bungay_ed/settings.tcl
set base_level bungay_ed

# constraints: release 3.0's top at 120 MHz, the only grade of this
# configuration
set level_sdc sdc/bungay_ed.sdc

# floorplan: the strip is solved from the lane's abstract, the log banks and
# the top's own netlist; release 3.0's fixed outline is not this
# configuration's
unset fixed_outline
