# Registers whose next state the patch changes
u_regs.ack_q
