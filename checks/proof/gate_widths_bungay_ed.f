// release 3.0's widths are the units' defaults
