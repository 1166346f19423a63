instance	pin	was	port
eco1_g5914	A	eco1_n5916	q0_head_39_inverted
eco1_g5914	B	eco1_n5919	q0_pop
eco1_g5914	C	eco1_n5924	q0_head_40_inverted
eco1_g5700	A	eco1_n5703	q0_one
eco1_g5700	B	eco1_n5737	q0_one
eco1_g6386	C	eco1_n6499	q0_zero
eco1_g1037	B	eco1_n1039	q0_one
_18103_	B	net3283	q0_op_valid
rebuffer5064	A	net3283	q0_op_valid_slice
u_issue.g_slice[0].u_queue.u_delete.q[40]$_DFF_P_	D	net14	q0_blocked
u_issue.g_slice[0].u_queue.u_delete.q[39]$_DFF_P_	D	net4	q0_unblocked
eco1_g6112	C	eco1_n2760	q0_slot0_idle
eco1_g6330	C	eco1_n2761	q0_slot1_idle
eco1_g6164	C	eco1_n2762	q0_slot2_idle
eco1_g6430	C	eco1_n2763	q0_slot3_idle
eco1_g6484	C	eco1_n2764	q0_slot4_idle
eco1_g6224	C	eco1_n2765	q0_slot5_idle
eco1_g6372	C	eco1_n2766	q0_slot6_idle
eco1_g6276	C	eco1_n2767	q0_slot7_idle
_22417_	B	_04870_	q1_head_39
_22417_	C	_04876_	q1_head_40
eco1_g3676	A	_04870_	q1_head_39
eco1_g3676	B	_04876_	q1_head_40
eco1_g3676	C	eco1_n3679	q1_pop_inverted
eco1_g3158	C	eco1_n3397	q1_zero
eco1_g3640	B1	eco1_n3815	q1_zero
eco1_g3640	C	eco1_n3967	q1_zero
eco1_g1008	E	eco1_n1010	q1_one
_18165_	B	_08852_	q1_op_valid
g_slice[1].u_slice	op_valid	_04619_	q1_op_valid_slice
u_issue.g_slice[1].u_queue.u_delete.q[40]$_DFF_P_	D	net15	q1_blocked
u_issue.g_slice[1].u_queue.u_delete.q[39]$_DFF_P_	D	net5	q1_unblocked
eco1_g3636	C	eco1_n2870	q1_slot0_idle
eco1_g3232	C	eco1_n2871	q1_slot1_idle
eco1_g3584	C	eco1_n2872	q1_slot2_idle
eco1_g3384	C	eco1_n2873	q1_slot3_idle
eco1_g3340	C	eco1_n2874	q1_slot4_idle
eco1_g3478	C	eco1_n2875	q1_slot5_idle
eco1_g3286	C	eco1_n2876	q1_slot6_idle
eco1_g3532	C	eco1_n2877	q1_slot7_idle
eco1_g4706	A	_05130_	q2_head_39
eco1_g4706	B	eco1_n4709	q2_head_40
eco1_g4706	C	eco1_n4717	q2_pop_inverted
eco1_g4002	D	eco1_n4461	q2_zero
eco1_g4492	A	eco1_n4495	q2_zero
eco1_g4492	B	eco1_n4527	q2_zero
eco1_g1013	B	eco1_n1017	q2_one
_18226_	B	_04879_	q2_op_valid
g_slice[2].u_slice	op_valid	_04879_	q2_op_valid_slice
u_issue.g_slice[2].u_queue.u_delete.q[40]$_DFF_P_	D	net16	q2_blocked
u_issue.g_slice[2].u_queue.u_delete.q[39]$_DFF_P_	D	net6	q2_unblocked
eco1_g4076	C	eco1_n2980	q2_slot0_idle
eco1_g4256	C	eco1_n2981	q2_slot1_idle
eco1_g4132	C	eco1_n2982	q2_slot2_idle
eco1_g4338	C	eco1_n2983	q2_slot3_idle
eco1_g4392	C	eco1_n2984	q2_slot4_idle
eco1_g4184	C	eco1_n2985	q2_slot5_idle
eco1_g4196	C	eco1_n2986	q2_slot6_idle
eco1_g4456	C	eco1_n2987	q2_slot7_idle
eco1_g5512	A	eco1_n5514	q3_head_39_inverted
eco1_g5512	B	eco1_n5517	q3_pop
eco1_g5512	C	eco1_n5522	q3_head_40_inverted
eco1_g4866	B	eco1_n5195	q3_zero
eco1_g4864	B1	eco1_n5333	q3_zero
eco1_g4862	A2	eco1_n5669	q3_zero
eco1_g1020	B	eco1_n1024	q3_one
_18290_	B	_08977_	q3_op_valid
g_slice[3].u_slice	op_valid	net4222	q3_op_valid_slice
u_issue.g_slice[3].u_queue.u_delete.q[40]$_DFF_P_	D	net17	q3_blocked
u_issue.g_slice[3].u_queue.u_delete.q[39]$_DFF_P_	D	net7	q3_unblocked
eco1_g5138	C	eco1_n3090	q3_slot0_idle
eco1_g5034	C	eco1_n3091	q3_slot1_idle
eco1_g4948	C	eco1_n3092	q3_slot2_idle
eco1_g5276	C	eco1_n3093	q3_slot3_idle
eco1_g5328	C	eco1_n3094	q3_slot4_idle
eco1_g5190	C	eco1_n3095	q3_slot5_idle
eco1_g5086	C	eco1_n3096	q3_slot6_idle
eco1_g4926	C	eco1_n3097	q3_slot7_idle
eco1_g6916	A	net9093	q1_set_issue_inverted
eco1_g6950	A	net9093	q1_set_issue_inverted
eco1_g7006	A	net9093	q1_set_issue_inverted
eco1_g7096	A	net9093	q1_set_issue_inverted
eco1_g7124	A	net9093	q1_set_issue_inverted
