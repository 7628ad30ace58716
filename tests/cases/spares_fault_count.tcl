source tests/cases/spares_fault_common.tcl
foreach group {0 2 4 6 8 10 12 14 16 18} { delete_matching spare_${group}_* }
