# Faults for the flat timing check (FLAT_EDIT): delay cells on the register
# file's slowest read path, and on the clock of a trigger register. Each must
# make the check fail, on setup and on port skew.

proc insert_delays {pin_name count prefix} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  disconnect_pin $net $pin
  set from $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [make_instance ${prefix}_$index sg13g2_dlygate4sd3_1]
    connect_pin $from [get_pins ${prefix}_$index/A]
    set from [make_net ${prefix}_net$index]
    connect_pin $from [get_pins ${prefix}_$index/X]
  }
  connect_pin $from $pin
}

# data path: 0.9 ns of slack before
insert_delays {u_reg_file.access_rdata\[30\]$_DFF_PP0_/D} 4 fault_data

# clock of a port register
insert_delays {u_gate_control.trigger\[0\]$_DFF_PP0_/CLK} 2 fault_clock
