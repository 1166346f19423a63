// Release 1.3's patch in the spare masters, over nets of release 1.2's routed top.
// The ports are those that scripts/spare_patch.py cone writes, and old_* ports are release 1.2's
// nets of those names. Release 1.2's netlist forms each slice's age push from the grant's
// complement at the root of that slice's buffer tree (eco1_n4, eco1_n715, eco1_n727, eco1_n777),
// and three of the queues' counters read the grant on their own: slice 2's at eco1_g1071 through
// net8904, slice 3's at eco1_g1138 through eco1_n6, slice 0's at eco1_g1088 through eco1_n987.
// Each of those gates takes the drop on its slice term, which comes before the grant.
// Those three pins are rewired too; the scrubber's own loads keep the grant as it was.
module spare_logic (
  old_eco1_n4, old_eco1_n715, old_eco1_n727, old_eco1_n777,
  old_net8878, old_eco1_n1091, old_eco1_n1141,
  old_n_01962, old_n_01963, old_n_01964, old_n_01965,
  old_n_11788, old_n_11920, old_n_12009, old_net5868, old_net8721,
  u_successor_beyond_q_0_qn, u_successor_beyond_q_1_qn, u_successor_beyond_q_2_qn, u_successor_beyond_q_3_qn,
  u_successor_beyond_q_0_d, u_successor_beyond_q_1_d, u_successor_beyond_q_2_d, u_successor_beyond_q_3_d,
  new_eco1_n4, new_eco1_n715, new_eco1_n727, new_eco1_n777,
  slice_0_taken, slice_2_refused, slice_3_taken);

  input  old_eco1_n4;                   // ~(grant to slice 0)
  input  old_eco1_n715;                 // ~(grant to slice 1)
  input  old_eco1_n727;                 // ~(grant to slice 2)
  input  old_eco1_n777;                 // ~(grant to slice 3)
  input  old_net8878;                   // slice 2's term of eco1_g1071
  input  old_eco1_n1091;                // slice 0's term of eco1_g1088
  input  old_eco1_n1141;                // slice 3's term of eco1_g1138
  input  old_n_01962;                   // ~candidate[0]
  input  old_n_01963;                   // ~candidate[1]
  input  old_n_01964;                   // ~candidate[2]
  input  old_n_01965;                   // ~candidate[3]
  input  old_n_11788;                   // ~late[24] of slice 1
  input  old_n_11920;                   // ~late[24] of slice 3
  input  old_n_12009;                   // late[24] of slice 2
  input  old_net5868;                   // late[24] of slice 0
  input  old_net8721;                   // pickable
  input  u_successor_beyond_q_0_qn;
  input  u_successor_beyond_q_1_qn;
  input  u_successor_beyond_q_2_qn;
  input  u_successor_beyond_q_3_qn;
  output u_successor_beyond_q_0_d;
  output u_successor_beyond_q_1_d;
  output u_successor_beyond_q_2_d;
  output u_successor_beyond_q_3_d;
  output new_eco1_n4;
  output new_eco1_n715;
  output new_eco1_n727;
  output new_eco1_n777;
  output slice_0_taken;                 // for eco1_g1088/B1
  output slice_2_refused;               // for eco1_g1071/A2
  output slice_3_taken;                 // for eco1_g1138/B1

  wire candidate_0;
  wire candidate_2;
  wire pickable_n;
  wire drop_0;
  wire drop_1;
  wire drop_2;
  wire drop_3;
  wire keep_0;
  wire keep_3;

  // SUCCESSORS PAST THE AGE THRESHOLD
  // One spare input on each late bit, at the polarity with the stronger driver, since those bits
  // lie on the lateness path into the departure queue.
  INVx1_ASAP7_75t_L u_candidate_0 (.A(old_n_01962), .Y(candidate_0));
  AND2x2_ASAP7_75t_L u_beyond_0 (.A(old_net5868), .B(candidate_0), .Y(u_successor_beyond_q_0_d));
  NOR2x1_ASAP7_75t_L u_beyond_1 (.A(old_n_11788), .B(old_n_01963), .Y(u_successor_beyond_q_1_d));
  INVx1_ASAP7_75t_L u_candidate_2 (.A(old_n_01964), .Y(candidate_2));
  AND2x2_ASAP7_75t_L u_beyond_2 (.A(old_n_12009), .B(candidate_2), .Y(u_successor_beyond_q_2_d));
  NOR2x1_ASAP7_75t_L u_beyond_3 (.A(old_n_11920), .B(old_n_01965), .Y(u_successor_beyond_q_3_d));

  // DROPPED AGE PUSHES
  INVx1_ASAP7_75t_L u_pickable (.A(old_net8721), .Y(pickable_n));
  NOR2x1_ASAP7_75t_L u_drop_0 (.A(u_successor_beyond_q_0_qn), .B(pickable_n), .Y(drop_0));
  NOR2x1_ASAP7_75t_L u_drop_1 (.A(u_successor_beyond_q_1_qn), .B(pickable_n), .Y(drop_1));
  NOR2x1_ASAP7_75t_L u_drop_2 (.A(u_successor_beyond_q_2_qn), .B(pickable_n), .Y(drop_2));
  NOR2x1_ASAP7_75t_L u_drop_3 (.A(u_successor_beyond_q_3_qn), .B(pickable_n), .Y(drop_3));
  OR2x2_ASAP7_75t_L u_push_0 (.A(old_eco1_n4), .B(drop_0), .Y(new_eco1_n4));
  OR2x2_ASAP7_75t_L u_push_1 (.A(old_eco1_n715), .B(drop_1), .Y(new_eco1_n715));
  OR2x2_ASAP7_75t_L u_push_2 (.A(old_eco1_n727), .B(drop_2), .Y(new_eco1_n727));
  OR2x2_ASAP7_75t_L u_push_3 (.A(old_eco1_n777), .B(drop_3), .Y(new_eco1_n777));
  INVx1_ASAP7_75t_L u_keep_0 (.A(drop_0), .Y(keep_0));
  AND2x2_ASAP7_75t_L u_count_0 (.A(old_eco1_n1091), .B(keep_0), .Y(slice_0_taken));
  OR2x2_ASAP7_75t_L u_count_2 (.A(old_net8878), .B(drop_2), .Y(slice_2_refused));
  INVx1_ASAP7_75t_L u_keep_3 (.A(drop_3), .Y(keep_3));
  AND2x2_ASAP7_75t_L u_count_3 (.A(old_eco1_n1141), .B(keep_3), .Y(slice_3_taken));

endmodule
