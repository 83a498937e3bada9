# Connections of the patch (patch.sv) to release 1.0's routed database
# port               kind      object
# qn: the QN net of a scan flop; next: the net on a flop's D pin; d: that D pin, which the patch then
# drives; net: a net by name; clock: a leaf of the named flop's tree, chosen per new flop; register:
# the resynthesized RTL's name of a flop of the patch
clk                  clock     u_regs/irq_status\[2\]$_SDFF_PN0_
rst_n                net       div2_rst_n
bank_qn              qn        u_actuator/bank$_SDFFE_PN0P_
state_qn[0]          qn        u_regs/state\[0\]$_SDFFE_PN0P_
state_qn[1]          qn        u_regs/state\[1\]$_SDFFE_PN0P_
state_qn[2]          qn        u_regs/state\[2\]$_SDFFE_PN0P_
state_qn[3]          qn        u_regs/state\[3\]$_SDFFE_PN0P_
addr_qn[0]           qn        u_regs/request_addr\[2\]$_DFFE_PP_
addr_qn[1]           qn        u_regs/request_addr\[3\]$_DFFE_PP_
addr_qn[2]           qn        u_regs/request_addr\[4\]$_DFFE_PP_
addr_qn[3]           qn        u_regs/request_addr\[5\]$_DFFE_PP_
addr_qn[4]           qn        u_regs/request_addr\[6\]$_DFFE_PP_
addr_qn[5]           qn        u_regs/request_addr\[7\]$_DFFE_PP_
addr_qn[6]           qn        u_regs/request_addr\[8\]$_DFFE_PP_
addr_qn[7]           qn        u_regs/request_addr\[9\]$_DFFE_PP_
addr_qn[8]           qn        u_regs/request_addr\[10\]$_DFFE_PP_
addr_qn[9]           qn        u_regs/request_addr\[11\]$_DFFE_PP_
addr_qn[10]          qn        u_regs/request_addr\[12\]$_DFFE_PP_
addr_qn[11]          qn        u_regs/request_addr\[13\]$_DFFE_PP_
addr_qn[12]          qn        u_regs/request_addr\[14\]$_DFFE_PP_
addr_qn[13]          qn        u_regs/request_addr\[15\]$_DFFE_PP_
aligned_qn           qn        u_regs/request_aligned$_DFFE_PP_
full_strobe_qn       qn        u_regs/request_full_strobe$_SDFFCE_PN1P_
data3_qn             qn        u_regs/request_data\[3\]$_DFFE_PP_
irq_line_next        next      u_regs/irq_line$_SDFF_PN0_
rdata3_next          next      u_regs/axi_rdata\[3\]$_SDFFE_PN0P_
irq_line_d           d         u_regs/irq_line$_SDFF_PN0_
rdata3_d             d         u_regs/axi_rdata\[3\]$_SDFFE_PN0P_
bank_seen$_DFF_P_    register  u_regs/bank_seen$_SDFF_PN0_
irq_status3$_DFF_P_  register  u_regs/irq_status\[3\]$_SDFF_PN0_
irq_enable3$_DFF_P_  register  u_regs/irq_enable\[3\]$_SDFFE_PN0P_
