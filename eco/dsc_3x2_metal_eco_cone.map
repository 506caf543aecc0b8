# Ports of eco/dsc_3x2_metal_eco_cone.v and the registers of the frozen netlist that they take, by RTL name.
# PIN QN: the register's QN net feeds the input. PIN D: an input takes the register's present data net, an
# output becomes its new data net. Braces are filled in for every value of the ranges in the last column. The
# bits of quiet_n[] are numbered by the plan step, in the order of the registers' places.
# port	register	pin	ranges
quiet_n[]	g_port[{p}].u_port.head_valid	QN	p=0:3
quiet_n[]	g_port[{p}].u_port.skid_valid	QN	p=0:3
quiet_n[]	g_port[{p}].u_port.stage_valid	QN	p=0:3
quiet_n[]	g_port[{p}].u_port.slot_state[{k}]	QN	p=0:3 k=0:5
quiet_n[]	u_bank{b}.a_error	QN	b=0:3
quiet_n[]	u_bank{b}.a_answer	QN	b=0:3
quiet_n[]	u_bank{b}.b_valid[{k}]	QN	b=0:3 k=0:3
quiet_n[]	u_bank{b}.res_valid[{k}]	QN	b=0:3 k=0:3
quiet_n[]	u_return_xbar.ret_valid[{p}]	QN	p=0:3
quiet_n[]	u_miss_buffer.used[{e}]	QN	e=0:15
quiet_n[]	u_fill.slot_valid[{s}]	QN	s=0:1
quiet_n[]	u_gen_table.cmd_full_q	QN
init_done_n	u_issue.init_done	QN
credits_n[{k}]	u_miss_link.credits[{k}]	QN	k=0:4
word_n[{k}]	u_regs.word_q[{k}]	QN	k=0:9
busy_n	u_regs.busy_q	QN
rdata0_next_old	u_regs.rdata_q[0]	D
rdata2_next_old	u_regs.rdata_q[2]	D
rdata0_next	u_regs.rdata_q[0]	D
rdata2_next	u_regs.rdata_q[2]	D
