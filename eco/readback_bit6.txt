# Revision B's read data net of bit 7 moved to the bit 6 flop, and bit 7 back on the release's net,
# so that every read shows bit 7 at bit 6 and LOG_FREEZE at CTRL bit 6. The equivalence proof of
# revision B must find this difference.
u_core.u_host_regs.rdata[6]$_DFF_PN0_ D eco_log_rdata7_next
u_core.u_host_regs.rdata[7]$_DFF_PN0_ D _22818_
