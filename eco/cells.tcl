# Release 2.1 on the lane's spare cells: each used cell with its pins and
# their signals. A signal is a new net (eco_*, in u_registers) or the net
# that a pin of release 2.0's routed lane drives. An input left out stays on
# its tie. Reset, scan enable and scan data of the flops are chosen by place.
#
# status select, (lreg_addr & 0xFFC) == L_STATUS   rebuffer2113/X
# not a write access, ~(lreg_req & ~lreg_ack & lreg_write)   rebuffer2555/X
# not a read access, ~(lreg_req & ~lreg_ack & ~lreg_write)   _16798_/Y
# lreg_wdata[9], [10] behind their hold buffers    hold3468/X, hold3472/X
# event valid and code at the event outputs        u_control.event_*
# read data bits 9 and 10 ahead of their port buffers
#
# The status select arrives late and takes two loads at most, under the
# fanout limit of 8: the error flag's clear, whose flop is 210 um away, and
# an inverter beside the loss flag's flop that serves its clear and the read.
set eco_cells {
  spare_18_inv_1_0 {A rebuffer2113/X Y eco_status_select_n}
  spare_18_nor2_1_0 {A eco_status_select_n B rebuffer2555/X Y eco_status_write}
  spare_18_nor2_1_1 {A eco_status_select_n B _16798_/Y Y eco_status_read_next}
  spare_18_mux2_1_0 {S rebuffer2555/X A0 hold3468/X X eco_error_write}
  spare_18_nand2_1_0 {A rebuffer2113/X B eco_error_write Y eco_error_clear_n}
  spare_18_nand2_1_1 {A eco_status_write B hold3472/X Y eco_loss_clear_n}

  spare_17_mux2_1_0 {S u_control.event_code[0]$_DFF_PN0_/Q A0 u_control.event_valid$_DFF_PN0_/Q X eco_error_set}
  spare_17_nand2_1_0 {A eco_error_set B u_control.event_code[1]$_DFF_PN0_/Q Y eco_loss_set_n}
  spare_17_inv_1_0 {A eco_loss_set_n Y eco_loss_set}

  spare_19_a21oi_1_0 {A1 eco_error_history A2 eco_error_clear_n B1 eco_error_set Y eco_error_next_n}
  spare_19_inv_1_0 {A eco_error_next_n Y eco_error_next}
  spare_19_sdfrbpq_1_0 {D eco_error_next Q eco_error_history}

  spare_18_a21oi_1_0 {A1 eco_loss_history A2 eco_loss_clear_n B1 eco_loss_set Y eco_loss_next_n}
  spare_18_inv_1_1 {A eco_loss_next_n Y eco_loss_next}
  spare_18_sdfrbpq_1_0 {D eco_loss_next Q eco_loss_history}

  spare_17_sdfrbpq_1_0 {D eco_status_read_next Q eco_status_read}

  spare_19_inv_1_1 {A u_registers.lreg_rdata[9]$_DFF_PN0_/Q Y eco_read_data_9_n}
  spare_19_nand2_1_0 {A eco_status_read B eco_error_history Y eco_read_error_n}
  spare_19_nand2_1_1 {A eco_read_error_n B eco_read_data_9_n Y eco_read_error}
  spare_19_mux2_1_0 {S eco_status_read A1 eco_loss_history X eco_read_loss_flag}
  spare_19_nor2_1_0 {A u_registers.lreg_rdata[10]$_DFF_PN0_/Q B eco_read_loss_flag Y eco_read_loss_n}
  spare_19_nor2_1_1 {A eco_read_loss_n B eco_read_loss_n Y eco_read_loss}
}

# port buffers of read data bits 9 and 10, moved behind the OR of the flags
set eco_moves {
  output192 {A eco_read_error}
  output162 {A eco_read_loss}
}
