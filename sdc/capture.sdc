# Scan capture of bungay_ed, read flat with the lanes: test_mode high,
# scan_en low, both resets held high and both clocks at the shift period.
# Both grades capture alike.
set capture_period 40.0

# clocks, with 3% of the period as setup uncertainty
create_clock -name clk_core -period $capture_period [get_ports clk_core]
create_clock -name clk_reg -period $capture_period [get_ports clk_reg]
set_clock_uncertainty -setup [expr {0.03 * $capture_period}] [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# The test program pulses one clock in each capture, as the integration notes'
# Scan section states, so a path between clk_core and clk_reg runs from the
# last shift edge of one clock to the capture edge of the other. It keeps its
# setup check and has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# test inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port has a quarter of the period outside the block, the test ports'
# budget in shift: the tester changes inputs and strobes outputs within 10 ns
# of a clock edge. mbist_en is timed as such an input, not as an asynchronous one.
source /opt/signoff/sdc.tcl
set budget [expr {$capture_period / 4}]
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set core_inputs [get_ports {lane*_rx_data[*] lane*_rx_valid mbist_en}]
set core_outputs [get_ports {lane*_sync lane*_slip trigger[*] mbist_done mbist_fail}]
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[19]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$reg_outside -max $budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
