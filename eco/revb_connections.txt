# Revision B's planned connections on spare cluster {K}, as CELL PIN NET. The capture check builds
# its stand-in of revision B's netlist from this list until the ECO's own netlist exists.

# LOG_FREEZE flop and its load mux
spare_{K}_flop_0 D freeze_next
spare_{K}_flop_0 RESET_B net3722
spare_{K}_flop_0 Q freeze_q
spare_{K}_mux_0 S _23107_
spare_{K}_mux_0 A0 freeze_q
spare_{K}_mux_0 A1 u_core.u_spi_slave.req_wdata[7]
spare_{K}_mux_0 X freeze_next

# Test mode forces the read-back to 0 (A1 stays on the tie-low net)
spare_{K}_mux_1 S _00483_
spare_{K}_mux_1 A0 freeze_q
spare_{K}_mux_1 X freeze_t

# Hold term: LOG_FREEZE next state and LOSS_ALARM, off in test mode
spare_{K}_nand_0 A freeze_next
spare_{K}_nand_0 B u_core.u_host_regs.sticky_mid_q[5]
spare_{K}_nand_0 Y hold_n
spare_{K}_nor_0 A hold_n
spare_{K}_nor_0 B _00483_
spare_{K}_nor_0 Y hold

# LOG_EN masked at the logger and at read data bit 3
spare_{K}_inv_0 A u_core.u_host_regs.log_en
spare_{K}_inv_0 Y log_en_n
spare_{K}_nor_1 A log_en_n
spare_{K}_nor_1 B hold
spare_{K}_nor_1 Y log_run
_37413_ B log_run
_56755_ A2 log_run

# Read data bit 7 for address 0x01
spare_{K}_nand_1 A _22222_
spare_{K}_nand_1 B freeze_t
spare_{K}_nand_1 Y bit7_n
spare_{K}_inv_1 A _22818_
spare_{K}_inv_1 Y d7_n
spare_{K}_nand_2 A d7_n
spare_{K}_nand_2 B bit7_n
spare_{K}_nand_2 Y rdata7_next
u_core.u_host_regs.rdata[7]$_DFF_PN0_ D rdata7_next
