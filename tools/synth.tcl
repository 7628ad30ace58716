
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}
proc maybe {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
set reports [need SYNTH_REPORTS]
file mkdir $reports

set_thread_count [maybe SYNTH_THREADS 4]

# libraries: standard cells first, since they set the units
foreach lib [need SYNTH_LIBS] { read_liberty $lib }
foreach lef [need SYNTH_LEFS] { read_lef $lef }

# Scan flops are swapped in after the floorplan, and hold-only, probe,
# three-state and latch cells are the layout's own choice.
set barred {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp
  sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*
  sg13g2_fill* sg13g2_decap*}
if {[maybe SYNTH_CLOCK_GATING 0] != 1} { lappend barred sg13g2_slgcp_1 }
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay one for one with the RTL, in the RTL's polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[maybe SYNTH_KEEP_HIERARCHY 0] == 1} { set_keep_hierarchy -all }
if {[maybe SYNTH_CLOCK_GATING 0] == 1} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
}

set params {}
foreach assignment [maybe SYNTH_PARAMS] { lappend params -parameter $assignment }
foreach box [maybe SYNTH_BLACKBOXES] { lappend params -blackbox $box }
read_rtl -top $top -ignore_assertions {*}$params {*}[need SYNTH_FILES]

# constraints in the sign-off's mode func
set sdc_mode func
read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

synthesize -stages [need SYNTH_STAGES]

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
