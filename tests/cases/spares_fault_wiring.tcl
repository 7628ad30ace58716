source tests/cases/spares_fault_common.tcl
delete_matching spare_0_*
set pin [[editable spare_1_nand2_1_0] findITerm A]
$pin disconnect
$pin connect [[$block findBTerm rst_n] getNet]
set pin [[editable spare_3_inv_1_1] findITerm A]
$pin disconnect
set link [odb::dbNet_create $block spare_fault_link]
$pin connect $link
[[editable spare_3_inv_1_0] findITerm Y] connect $link
[[editable spare_2_sdfrbpq_1_0] findITerm CLK] disconnect
[editable spare_5_sdfrbpq_1_0] setDoNotTouch 1
delete_matching spare_4_mux2_*
