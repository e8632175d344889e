# Registers whose next state differs from release 1.0 (make eco-registers: both synthesized netlists on 256 random values of every register output, input and macro output)
u_apb.guard[0]
u_apb.guard[1]
u_apb.pready
u_apb.pslverr
u_apb.req
u_apb.held new
u_apb.settle[0] new
u_apb.settle[1] new
