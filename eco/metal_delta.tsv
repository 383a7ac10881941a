# Bindings of the metal revision delta
# port            scope  kind      object                         filter of moved loads
rst_regs_qn       lane   qn        rst_regs
executing_qn      lane   qn        u_regs.executing
fixed_err_qn      lane   qn        u_regs.fixed_err_q
swap_guard_qn     lane   qn        u_regs.swap_guard_q
swap_pending_qn   lane   qn        u_regs.swap_pending_q
arm_guard_qn      lane   qn        u_regs.arm_guard_q
chk_stage_arm_qn  lane   qn        u_regs.chk_stage_arm_q
rate_guard_qn     lane   qn        u_regs.rate_guard_q
stage_busy_qn     lane   qn        u_regs.stage_busy_q
dec_control_qn    lane   qn        u_regs.dec_control
cmd_write_qn      lane   qn        u_regs.cmd_write
dec_index0_qn     lane   qn        u_regs.dec_index[0]
dec_index1_qn     lane   qn        u_regs.dec_index[1]
dec_index2_qn     lane   qn        u_regs.dec_index[2]
dec_index3_qn     lane   qn        u_regs.dec_index[3]
dec_index4_qn     lane   qn        u_regs.dec_index[4]
dec_index5_qn     lane   qn        u_regs.dec_index[5]
cmd_wdata1_qn     lane   qn        u_regs.cmd_wdata[1]
cmd_wdata2_qn     lane   qn        u_regs.cmd_wdata[2]
freeze_qn         lane   qn        u_regs.freeze_q
control1_d        lane   d         u_regs.control_q[1]
control2_d        lane   d         u_regs.control_q[2]
ring_written_d    lane   d         u_chk.u_ring.write_valid
trigger_qn        lane   new_qn    u_regs.trigger_q
triggered_qn      lane   new_qn    u_regs.triggered_q
trigger_d         lane   new_d     u_regs.trigger_q
triggered_d       lane   new_d     u_regs.triggered_q
control1_d_new    lane   to_d      u_regs.control_q[1]
control2_d_new    lane   to_d      u_regs.control_q[2]
ring_freeze_qn    lane   to_loads  u_regs.freeze_q                u_chk.u_ring.
ring_freeze_q     lane   to_loads_inverted  u_regs.freeze_q       u_chk.u_ring.
busy_qn           top    qn        u_tse.u_regfile.busy
rdata0_d          top    d         u_tse.u_regfile.rdata_q[0]
rdata1_d          top    d         u_tse.u_regfile.rdata_q[1]
rdata0_d_new      top    to_d      u_tse.u_regfile.rdata_q[0]
rdata1_d_new      top    to_d      u_tse.u_regfile.rdata_q[1]
addr3_qn          top    qn        u_tse.u_regfile.addr_q[3]
