# every late delay four times its value, which takes R above both grades' allowance
set_timing_derate -late 4.0 -cell_delay -net_delay
