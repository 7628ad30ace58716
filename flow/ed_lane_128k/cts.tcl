# bank clock lead
# The tree builder balances each bank's clock pin against its capture
# registers. The 1024x64's read leaves no time for that at 8.333 ns, so each
# bank's capture gate, which clocks its 64 capture registers alone, is
# clocked later: buffers go ahead of the gate's clock pin until every capture
# register clocks at least the settings' lead after its bank. Repair of setup
# and hold follows on the skewed tree.
proc earliest_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    set arrival [late_arrival $pin clk]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  return $earliest
}

set lead [expr {$bank_clock_lead * 1e-9}]
foreach {bank gate} $bank_capture_gates {
  set bank_arrival [late_arrival [get_pins $bank/A_CLK] clk]
  set gate_clock [get_pins $gate/CLK]
  if {[llength $gate_clock] != 1} { error "tree: no capture gate $gate" }
  set captures [get_fanout -from [get_pins $bank/A_DOUT*] -endpoints_only -only_cells]
  set capture_clocks [get_pins -of_objects $captures -filter "name == CLK"]
  if {[llength $capture_clocks] != 64} { error "tree: $bank reads into [llength $capture_clocks] registers, expected 64" }

  set before [expr {[earliest_arrival $capture_clocks] - $bank_arrival}]
  set added 0
  while {[earliest_arrival $capture_clocks] - $bank_arrival < $lead} {
    if {$added == $bank_skew_limit} { error "tree: $bank's capture registers still within the lead after $added buffers" }
    insert_buffer -buffer_cell $bank_skew_cell -load_pins $gate_clock -buffer_name bank_skew -net_name bank_skew
    estimate_parasitics -placement
    set bank_arrival [late_arrival [get_pins $bank/A_CLK] clk]
    incr added
  }
  puts [format "tree: %s clocked at %.3f ns, its capture registers %.3f ns later, %.3f ns after %d buffers ahead of %s" \
    $bank [expr {$bank_arrival * 1e9}] [expr {$before * 1e9}] \
    [expr {([earliest_arrival $capture_clocks] - $bank_arrival) * 1e9}] $added $gate]
}
