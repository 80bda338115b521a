# ---------------------------------------------------------------
# changed_registers.txt    Release 1.0 registers whose next state changes
# ---------------------------------------------------------------

# read data gains RECOVERED in bits 23:0
u_regs.rdata_q[0:23]

# 0x028 becomes a mapped, read-only address
u_regs.error_q
