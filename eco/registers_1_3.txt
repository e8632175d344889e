# Registers whose next state differs from release 1.2 (make metal-registers: both synthesized netlists on 32 sets of 256 random values of every register output, input and macro output)
u_apb.pready
u_apb.pslverr
u_apb.overdue new
