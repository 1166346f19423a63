// Release 1.3's patch in the spare masters, over nets of release 1.2's routed top.
// The ports are those that scripts/spare_patch.py cone writes, and old_* ports are release 1.2's
// nets of those names. Each slice's age push and three of the queues' counters take the drop as
// in the second rule's patch. The drop selects the offering lane's bit by the chosen lane and
// the slice's bit by age_slice, so that it does not wait for the grant, and each lane's set of
// pending_valid takes the grant without the drop. Inputs that a mapping of the cone would read but
// this one does not stay open.
module spare_logic (
  old_eco1_n107, old_eco1_n20, old_eco1_n4, old_eco1_n715,
  old_eco1_n727, old_eco1_n777, old_eco1_n91, old_n_00186,
  old_n_01877, old_n_01904, old_n_01931, old_n_01958,
  old_n_01962, old_n_01963, old_n_01964, old_n_01965,
  old_n_07544, old_n_07637, old_n_07726, old_n_07813,
  old_n_07901, old_n_07916, old_n_11699, old_n_11700,
  old_n_11757, old_n_11759, old_n_11788, old_n_11790,
  old_n_11908, old_n_11915, old_n_11920, old_n_11969,
  old_n_12009, old_n_12011, old_n_12014, old_net5311,
  old_net5342, old_net5465, old_net5469, old_net5868,
  old_net8721, u_flow_table_u_scrubber_droppable_0_qn, u_flow_table_u_scrubber_droppable_1_qn, u_flow_table_u_scrubber_droppable_2_qn,
  u_flow_table_u_scrubber_droppable_3_qn, u_flow_table_u_scrubber_droppable_4_qn, u_flow_table_u_scrubber_droppable_5_qn, u_flow_table_u_scrubber_droppable_6_qn,
  u_flow_table_u_scrubber_droppable_7_qn, u_successor_near_successor_q_0_qn, u_successor_near_successor_q_1_qn, u_successor_near_successor_q_2_qn,
  u_successor_near_successor_q_3_qn, old_net8878, old_eco1_n1091, old_eco1_n1141,
  old_n_11799, old_n_11769, old_n_11921, old_eco1_n1801,
  old_eco1_n105, old_eco1_n18, old_eco1_n227, old_eco1_n16,
  old_eco1_n14, old_eco1_n157, old_eco1_n133, old_eco1_n985,
  old_eco1_n1079, old_eco1_n1065, old_eco1_n1061, old_eco1_n1143,
  old_eco1_n1121, old_eco1_n997, old_eco1_n994, u_flow_table_u_scrubber_droppable_0_d,
  u_flow_table_u_scrubber_droppable_1_d, u_flow_table_u_scrubber_droppable_2_d, u_flow_table_u_scrubber_droppable_3_d, u_flow_table_u_scrubber_droppable_4_d,
  u_flow_table_u_scrubber_droppable_5_d, u_flow_table_u_scrubber_droppable_6_d, u_flow_table_u_scrubber_droppable_7_d, u_successor_near_successor_q_0_d,
  u_successor_near_successor_q_1_d, u_successor_near_successor_q_2_d, u_successor_near_successor_q_3_d, new_eco1_n4,
  new_eco1_n715, new_eco1_n727, new_eco1_n777, slice_0_taken,
  slice_2_refused, slice_3_taken, lane_0_pending, lane_1_pending,
  lane_2_pending, lane_3_pending, lane_4_pending, lane_5_pending,
  lane_6_pending, lane_7_pending);

  input  old_eco1_n107;                 // chosen[0]
  input  old_eco1_n20;                  // chosen[1]
  input  old_eco1_n4;                   // ~(grant to slice 0)
  input  old_eco1_n715;                 // ~(grant to slice 1)
  input  old_eco1_n727;                 // ~(grant to slice 2)
  input  old_eco1_n777;                 // ~(grant to slice 3)
  input  old_eco1_n91;                  // ~chosen[2]
  input  old_n_00186;                   // ~now[23]
  input  old_n_01877;
  input  old_n_01904;
  input  old_n_01931;                   // ~time_q[2][23]
  input  old_n_01958;
  input  old_n_01962;                   // ~candidate[0]
  input  old_n_01963;                   // ~candidate[1]
  input  old_n_01964;                   // ~candidate[2]
  input  old_n_01965;                   // ~candidate[3]
  input  old_n_07544;                   // ~(behind[25]) of lane 2
  input  old_n_07637;                   // ~(behind[25]) of lane 3
  input  old_n_07726;                   // behind[25] of lane 4
  input  old_n_07813;                   // behind[25] of lane 5
  input  old_n_07901;                   // behind[25] of lane 6
  input  old_n_07916;                   // behind[25] of lane 7
  input  old_n_11699;
  input  old_n_11700;                   // late[22] of slice 0
  input  old_n_11757;
  input  old_n_11759;                   // ~late[22] of slice 1
  input  old_n_11788;                   // ~late[24] of slice 1
  input  old_n_11790;                   // ~late[25] of slice 1
  input  old_n_11908;                   // late[22] of slice 3
  input  old_n_11915;
  input  old_n_11920;                   // ~late[24] of slice 3
  input  old_n_11969;                   // borrow into bit 23 of slice 2
  input  old_n_12009;                   // late[24] of slice 2
  input  old_n_12011;                   // late[25] of slice 2
  input  old_n_12014;                   // ~late[25] of slice 3
  input  old_net5311;                   // ~(behind[25]) of lane 0
  input  old_net5342;
  input  old_net5465;                   // ~(behind[25]) of lane 1
  input  old_net5469;                   // late[25] of slice 0
  input  old_net5868;                   // late[24] of slice 0
  input  old_net8721;                   // pickable
  input  u_flow_table_u_scrubber_droppable_0_qn;
  input  u_flow_table_u_scrubber_droppable_1_qn;
  input  u_flow_table_u_scrubber_droppable_2_qn;
  input  u_flow_table_u_scrubber_droppable_3_qn;
  input  u_flow_table_u_scrubber_droppable_4_qn;
  input  u_flow_table_u_scrubber_droppable_5_qn;
  input  u_flow_table_u_scrubber_droppable_6_qn;
  input  u_flow_table_u_scrubber_droppable_7_qn;
  input  u_successor_near_successor_q_0_qn;
  input  u_successor_near_successor_q_1_qn;
  input  u_successor_near_successor_q_2_qn;
  input  u_successor_near_successor_q_3_qn;
  input  old_net8878;                   // slice 2's term of eco1_g1071
  input  old_eco1_n1091;                // slice 0's term of eco1_g1088
  input  old_eco1_n1141;                // slice 3's term of eco1_g1138
  input  old_n_11799;                   // late[23] of slice 0
  input  old_n_11769;                   // late[23] of slice 1
  input  old_n_11921;                   // ~late[23] of slice 3
  input  old_eco1_n1801;                // late[22] of slice 2
  input  old_eco1_n105;                 // ~chosen[0]
  input  old_eco1_n18;                  // ~chosen[1]
  input  old_eco1_n227;                 // chosen[2]
  input  old_eco1_n16;                  // age_slice[0]
  input  old_eco1_n14;                  // ~age_slice[0]
  input  old_eco1_n157;                 // age_slice[1]
  input  old_eco1_n133;                 // ~age_slice[1]
  input  old_eco1_n985;                 // granted[0]
  input  old_eco1_n1079;                // granted[1]
  input  old_eco1_n1065;                // granted[2]
  input  old_eco1_n1061;                // granted[3]
  input  old_eco1_n1143;                // granted[4]
  input  old_eco1_n1121;                // granted[5]
  input  old_eco1_n997;                 // granted[6]
  input  old_eco1_n994;                 // granted[7]
  output u_flow_table_u_scrubber_droppable_0_d;
  output u_flow_table_u_scrubber_droppable_1_d;
  output u_flow_table_u_scrubber_droppable_2_d;
  output u_flow_table_u_scrubber_droppable_3_d;
  output u_flow_table_u_scrubber_droppable_4_d;
  output u_flow_table_u_scrubber_droppable_5_d;
  output u_flow_table_u_scrubber_droppable_6_d;
  output u_flow_table_u_scrubber_droppable_7_d;
  output u_successor_near_successor_q_0_d;
  output u_successor_near_successor_q_1_d;
  output u_successor_near_successor_q_2_d;
  output u_successor_near_successor_q_3_d;
  output new_eco1_n4;
  output new_eco1_n715;
  output new_eco1_n727;
  output new_eco1_n777;
  output slice_0_taken;                 // for eco1_g1088/B1
  output slice_2_refused;               // for eco1_g1071/A2
  output slice_3_taken;                 // for eco1_g1138/B1
  output lane_0_pending;                // for the A1 pin of pending_valid[0]
  output lane_1_pending;                // for the A1 pin of pending_valid[1]
  output lane_2_pending;                // for the A1 pin of pending_valid[2]
  output lane_3_pending;                // for the A1 pin of pending_valid[3]
  output lane_4_pending;                // for the A1 pin of pending_valid[4]
  output lane_5_pending;                // for the A1 pin of pending_valid[5]
  output lane_6_pending;                // for the A1 pin of pending_valid[6]
  output lane_7_pending;                // for the A1 pin of pending_valid[7]

  wire late_22_1, late_24_1, late_23_2, late_23_3, late_24_3, now_time_23_2;
  wire window_0, window_1, window_2, window_3;
  wire under_0, under_2, over_1, over_3;
  wire pickable_n;
  wire held_0, held_1, held_2, held_3;
  wire pair_01, pair_23, pair_45, pair_67, half_03, half_47, past_chosen;
  wire slice_01, slice_23, slice_held;
  wire drop_0, drop_1, drop_2, drop_3, keep_0, keep_3;
  wire lane_keep_0, lane_keep_1, lane_keep_2, lane_keep_3, lane_keep_4, lane_keep_5, lane_keep_6, lane_keep_7;

  // SUCCESSORS NO MORE THAN AGE_THRESHOLD + 2^22 LATE
  // One spare input on each late bit, since those bits lie on the lateness path into the
  // departure queue. Slice 2 has no net for bit 23, which is formed from its borrow.
  OAI21x1_ASAP7_75t_L u_window_0 (.A1(old_n_11799), .A2(old_n_11700), .B(old_net5868), .Y(window_0));
  NOR2x1_ASAP7_75t_L u_under_0 (.A(old_n_01962), .B(old_net5469), .Y(under_0));
  AND2x2_ASAP7_75t_L u_near_0 (.A(under_0), .B(window_0), .Y(u_successor_near_successor_q_0_d));

  INVx1_ASAP7_75t_L u_late_22_1 (.A(old_n_11759), .Y(late_22_1));
  INVx1_ASAP7_75t_L u_late_24_1 (.A(old_n_11788), .Y(late_24_1));
  OAI21x1_ASAP7_75t_L u_window_1 (.A1(old_n_11769), .A2(late_22_1), .B(late_24_1), .Y(window_1));
  NAND2x1_ASAP7_75t_L u_over_1 (.A(old_n_11790), .B(window_1), .Y(over_1));
  NOR2x1_ASAP7_75t_L u_near_1 (.A(old_n_01963), .B(over_1), .Y(u_successor_near_successor_q_1_d));

  XOR2x1_ASAP7_75t_L u_now_time_23_2 (.A(old_n_00186), .B(old_n_01931), .Y(now_time_23_2));
  XOR2x1_ASAP7_75t_L u_late_23_2 (.A(now_time_23_2), .B(old_n_11969), .Y(late_23_2));
  OAI21x1_ASAP7_75t_L u_window_2 (.A1(late_23_2), .A2(old_eco1_n1801), .B(old_n_12009), .Y(window_2));
  NOR2x1_ASAP7_75t_L u_under_2 (.A(old_n_01964), .B(old_n_12011), .Y(under_2));
  AND2x2_ASAP7_75t_L u_near_2 (.A(under_2), .B(window_2), .Y(u_successor_near_successor_q_2_d));

  INVx1_ASAP7_75t_L u_late_23_3 (.A(old_n_11921), .Y(late_23_3));
  INVx1_ASAP7_75t_L u_late_24_3 (.A(old_n_11920), .Y(late_24_3));
  OAI21x1_ASAP7_75t_L u_window_3 (.A1(late_23_3), .A2(old_n_11908), .B(late_24_3), .Y(window_3));
  NAND2x1_ASAP7_75t_L u_over_3 (.A(old_n_12014), .B(window_3), .Y(over_3));
  NOR2x1_ASAP7_75t_L u_near_3 (.A(old_n_01965), .B(over_3), .Y(u_successor_near_successor_q_3_d));

  // WORDS LESS THAN QUARTER BEHIND
  // Each flop holds its lane's bit, and its QN is the word's bit 25 as read.
  assign u_flow_table_u_scrubber_droppable_0_d = old_net5311;
  assign u_flow_table_u_scrubber_droppable_1_d = old_net5465;
  assign u_flow_table_u_scrubber_droppable_2_d = old_n_07544;
  assign u_flow_table_u_scrubber_droppable_3_d = old_n_07637;
  INVx1_ASAP7_75t_L u_droppable_4 (.A(old_n_07726), .Y(u_flow_table_u_scrubber_droppable_4_d));
  INVx1_ASAP7_75t_L u_droppable_5 (.A(old_n_07813), .Y(u_flow_table_u_scrubber_droppable_5_d));
  INVx1_ASAP7_75t_L u_droppable_6 (.A(old_n_07901), .Y(u_flow_table_u_scrubber_droppable_6_d));
  INVx1_ASAP7_75t_L u_droppable_7 (.A(old_n_07916), .Y(u_flow_table_u_scrubber_droppable_7_d));

  // SLICES THAT DROP
  // held_q is the complement of the slice's drop condition.
  INVx1_ASAP7_75t_L u_pickable (.A(old_net8721), .Y(pickable_n));
  OR2x2_ASAP7_75t_L u_held_0 (.A(u_successor_near_successor_q_0_qn), .B(pickable_n), .Y(held_0));
  OR2x2_ASAP7_75t_L u_held_1 (.A(u_successor_near_successor_q_1_qn), .B(pickable_n), .Y(held_1));
  OR2x2_ASAP7_75t_L u_held_2 (.A(u_successor_near_successor_q_2_qn), .B(pickable_n), .Y(held_2));
  OR2x2_ASAP7_75t_L u_held_3 (.A(u_successor_near_successor_q_3_qn), .B(pickable_n), .Y(held_3));

  // BIT 25 OF THE OFFERED WORD
  AO222x2_ASAP7_75t_L u_pair_01 (.A1(old_eco1_n107), .A2(u_flow_table_u_scrubber_droppable_1_qn),
    .B1(old_eco1_n105), .B2(u_flow_table_u_scrubber_droppable_0_qn), .C1(1'b0), .C2(1'b0), .Y(pair_01));
  AO222x2_ASAP7_75t_L u_pair_23 (.A1(old_eco1_n107), .A2(u_flow_table_u_scrubber_droppable_3_qn),
    .B1(old_eco1_n105), .B2(u_flow_table_u_scrubber_droppable_2_qn), .C1(1'b0), .C2(1'b0), .Y(pair_23));
  AO222x2_ASAP7_75t_L u_pair_45 (.A1(old_eco1_n107), .A2(u_flow_table_u_scrubber_droppable_5_qn),
    .B1(old_eco1_n105), .B2(u_flow_table_u_scrubber_droppable_4_qn), .C1(1'b0), .C2(1'b0), .Y(pair_45));
  AO222x2_ASAP7_75t_L u_pair_67 (.A1(old_eco1_n107), .A2(u_flow_table_u_scrubber_droppable_7_qn),
    .B1(old_eco1_n105), .B2(u_flow_table_u_scrubber_droppable_6_qn), .C1(1'b0), .C2(1'b0), .Y(pair_67));
  AO222x2_ASAP7_75t_L u_half_03 (.A1(old_eco1_n20), .A2(pair_23), .B1(old_eco1_n18), .B2(pair_01),
    .C1(1'b0), .C2(1'b0), .Y(half_03));
  AO222x2_ASAP7_75t_L u_half_47 (.A1(old_eco1_n20), .A2(pair_67), .B1(old_eco1_n18), .B2(pair_45),
    .C1(1'b0), .C2(1'b0), .Y(half_47));
  AO222x2_ASAP7_75t_L u_past_chosen (.A1(old_eco1_n227), .A2(half_47), .B1(old_eco1_n91), .B2(half_03),
    .C1(1'b0), .C2(1'b0), .Y(past_chosen));

  // DROPPED AGE PUSHES
  NOR2x1_ASAP7_75t_L u_drop_0 (.A(held_0), .B(past_chosen), .Y(drop_0));
  NOR2x1_ASAP7_75t_L u_drop_1 (.A(held_1), .B(past_chosen), .Y(drop_1));
  NOR2x1_ASAP7_75t_L u_drop_2 (.A(held_2), .B(past_chosen), .Y(drop_2));
  NOR2x1_ASAP7_75t_L u_drop_3 (.A(held_3), .B(past_chosen), .Y(drop_3));
  OR2x2_ASAP7_75t_L u_push_0 (.A(old_eco1_n4), .B(drop_0), .Y(new_eco1_n4));
  OR2x2_ASAP7_75t_L u_push_1 (.A(old_eco1_n715), .B(drop_1), .Y(new_eco1_n715));
  OR2x2_ASAP7_75t_L u_push_2 (.A(old_eco1_n727), .B(drop_2), .Y(new_eco1_n727));
  OR2x2_ASAP7_75t_L u_push_3 (.A(old_eco1_n777), .B(drop_3), .Y(new_eco1_n777));
  INVx1_ASAP7_75t_L u_keep_0 (.A(drop_0), .Y(keep_0));
  AND2x2_ASAP7_75t_L u_count_0 (.A(old_eco1_n1091), .B(keep_0), .Y(slice_0_taken));
  OR2x2_ASAP7_75t_L u_count_2 (.A(old_net8878), .B(drop_2), .Y(slice_2_refused));
  INVx1_ASAP7_75t_L u_keep_3 (.A(drop_3), .Y(keep_3));
  AND2x2_ASAP7_75t_L u_count_3 (.A(old_eco1_n1141), .B(keep_3), .Y(slice_3_taken));

  // PENDING WRITES
  // A lane's grant sets pending_valid unless its word is dropped, so that the word is not written.
  AO222x2_ASAP7_75t_L u_slice_01 (.A1(old_eco1_n16), .A2(held_1), .B1(old_eco1_n14), .B2(held_0),
    .C1(1'b0), .C2(1'b0), .Y(slice_01));
  AO222x2_ASAP7_75t_L u_slice_23 (.A1(old_eco1_n16), .A2(held_3), .B1(old_eco1_n14), .B2(held_2),
    .C1(1'b0), .C2(1'b0), .Y(slice_23));
  AO222x2_ASAP7_75t_L u_slice_held (.A1(old_eco1_n157), .A2(slice_23), .B1(old_eco1_n133), .B2(slice_01),
    .C1(1'b0), .C2(1'b0), .Y(slice_held));
  OR2x2_ASAP7_75t_L u_lane_keep_0 (.A(u_flow_table_u_scrubber_droppable_0_qn), .B(slice_held), .Y(lane_keep_0));
  OR2x2_ASAP7_75t_L u_lane_keep_1 (.A(u_flow_table_u_scrubber_droppable_1_qn), .B(slice_held), .Y(lane_keep_1));
  OR2x2_ASAP7_75t_L u_lane_keep_2 (.A(u_flow_table_u_scrubber_droppable_2_qn), .B(slice_held), .Y(lane_keep_2));
  OR2x2_ASAP7_75t_L u_lane_keep_3 (.A(u_flow_table_u_scrubber_droppable_3_qn), .B(slice_held), .Y(lane_keep_3));
  OR2x2_ASAP7_75t_L u_lane_keep_4 (.A(u_flow_table_u_scrubber_droppable_4_qn), .B(slice_held), .Y(lane_keep_4));
  OR2x2_ASAP7_75t_L u_lane_keep_5 (.A(u_flow_table_u_scrubber_droppable_5_qn), .B(slice_held), .Y(lane_keep_5));
  OR2x2_ASAP7_75t_L u_lane_keep_6 (.A(u_flow_table_u_scrubber_droppable_6_qn), .B(slice_held), .Y(lane_keep_6));
  OR2x2_ASAP7_75t_L u_lane_keep_7 (.A(u_flow_table_u_scrubber_droppable_7_qn), .B(slice_held), .Y(lane_keep_7));
  AND2x2_ASAP7_75t_L u_lane_pending_0 (.A(old_eco1_n985), .B(lane_keep_0), .Y(lane_0_pending));
  AND2x2_ASAP7_75t_L u_lane_pending_1 (.A(old_eco1_n1079), .B(lane_keep_1), .Y(lane_1_pending));
  AND2x2_ASAP7_75t_L u_lane_pending_2 (.A(old_eco1_n1065), .B(lane_keep_2), .Y(lane_2_pending));
  AND2x2_ASAP7_75t_L u_lane_pending_3 (.A(old_eco1_n1061), .B(lane_keep_3), .Y(lane_3_pending));
  AND2x2_ASAP7_75t_L u_lane_pending_4 (.A(old_eco1_n1143), .B(lane_keep_4), .Y(lane_4_pending));
  AND2x2_ASAP7_75t_L u_lane_pending_5 (.A(old_eco1_n1121), .B(lane_keep_5), .Y(lane_5_pending));
  AND2x2_ASAP7_75t_L u_lane_pending_6 (.A(old_eco1_n997), .B(lane_keep_6), .Y(lane_6_pending));
  AND2x2_ASAP7_75t_L u_lane_pending_7 (.A(old_eco1_n994), .B(lane_keep_7), .Y(lane_7_pending));

endmodule
