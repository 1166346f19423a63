// Release 1.3 late-leaf rule in spare masters, over release 1.2 nets.

module spare_logic (
  old__03744_, old__04358_, old__04610_, old__04616_, old__04618_, old__04870_, old__04876_,
  old__05130_, old__05138_, old__05386_, old__05392_, old__08793_, old__08855_, old__08916_,
  old__13365_, old_eco1_n1009, old_eco1_n1010, old_eco1_n1017, old_eco1_n1024, old_eco1_n1030,
  old_eco1_n1036, old_eco1_n1039, old_eco1_n1326, old_eco1_n2760, old_eco1_n2761, old_eco1_n2762,
  old_eco1_n2763, old_eco1_n2764, old_eco1_n2765, old_eco1_n2766, old_eco1_n2767, old_eco1_n2768,
  old_eco1_n2769, old_eco1_n2870, old_eco1_n2871, old_eco1_n2872, old_eco1_n2873, old_eco1_n2874,
  old_eco1_n2875, old_eco1_n2876, old_eco1_n2877, old_eco1_n2878, old_eco1_n2879, old_eco1_n2980,
  old_eco1_n2981, old_eco1_n2982, old_eco1_n2983, old_eco1_n2984, old_eco1_n2985, old_eco1_n2986,
  old_eco1_n2987, old_eco1_n2988, old_eco1_n2989, old_eco1_n3090, old_eco1_n3091, old_eco1_n3092,
  old_eco1_n3093, old_eco1_n3094, old_eco1_n3095, old_eco1_n3096, old_eco1_n3097, old_eco1_n3098,
  old_eco1_n3099, old_eco1_n4709, old_eco1_n6849, old_eco1_n6851, old_eco1_n6857, old_eco1_n6863,
  old_eco1_n6869, old_eco1_n6875, old_eco1_n7155, old_eco1_n7157, old_eco1_n7167, old_eco1_n7175,
  old_eco1_n7183, old_eco1_n7191, old_eco1_n7479, old_eco1_n7481, old_eco1_n7487, old_eco1_n7493,
  old_eco1_n7499, old_eco1_n7505, old_eco1_n7797, old_eco1_n7799, old_eco1_n7805, old_eco1_n7811,
  old_eco1_n7817, old_eco1_n7823, old_net14, old_net15, old_net16, old_net17, old_net2664,
  old_net2671, old_net2672, old_net2791, old_net4, old_net5, old_net5800, old_net6, old_net7,
  q0_head_39_inverted, q0_pop, q0_head_40_inverted, q0_one, q0_zero, q0_op_valid, q0_op_valid_slice,
  q0_blocked, q0_unblocked, q0_slot0_idle, q0_slot1_idle, q0_slot2_idle, q0_slot3_idle,
  q0_slot4_idle, q0_slot5_idle, q0_slot6_idle, q0_slot7_idle, q1_head_39, q1_head_40,
  q1_pop_inverted, q1_zero, q1_one, q1_op_valid, q1_op_valid_slice, q1_blocked, q1_unblocked,
  q1_slot0_idle, q1_slot1_idle, q1_slot2_idle, q1_slot3_idle, q1_slot4_idle, q1_slot5_idle,
  q1_slot6_idle, q1_slot7_idle, q2_head_39, q2_head_40, q2_pop_inverted, q2_zero, q2_one,
  q2_op_valid, q2_op_valid_slice, q2_blocked, q2_unblocked, q2_slot0_idle, q2_slot1_idle,
  q2_slot2_idle, q2_slot3_idle, q2_slot4_idle, q2_slot5_idle, q2_slot6_idle, q2_slot7_idle,
  q3_head_39_inverted, q3_pop, q3_head_40_inverted, q3_zero, q3_one, q3_op_valid, q3_op_valid_slice,
  q3_blocked, q3_unblocked, q3_slot0_idle, q3_slot1_idle, q3_slot2_idle, q3_slot3_idle,
  q3_slot4_idle, q3_slot5_idle, q3_slot6_idle, q3_slot7_idle, q1_set_issue_inverted
);
  input  old__03744_;
  input  old__04358_;
  input  old__04610_;
  input  old__04616_;
  input  old__04618_;
  input  old__04870_;
  input  old__04876_;
  input  old__05130_;
  input  old__05138_;
  input  old__05386_;
  input  old__05392_;
  input  old__08793_;
  input  old__08855_;
  input  old__08916_;
  input  old__13365_;
  input  old_eco1_n1009;
  input  old_eco1_n1010;
  input  old_eco1_n1017;
  input  old_eco1_n1024;
  input  old_eco1_n1030;
  input  old_eco1_n1036;
  input  old_eco1_n1039;
  input  old_eco1_n1326;
  input  old_eco1_n2760;
  input  old_eco1_n2761;
  input  old_eco1_n2762;
  input  old_eco1_n2763;
  input  old_eco1_n2764;
  input  old_eco1_n2765;
  input  old_eco1_n2766;
  input  old_eco1_n2767;
  input  old_eco1_n2768;
  input  old_eco1_n2769;
  input  old_eco1_n2870;
  input  old_eco1_n2871;
  input  old_eco1_n2872;
  input  old_eco1_n2873;
  input  old_eco1_n2874;
  input  old_eco1_n2875;
  input  old_eco1_n2876;
  input  old_eco1_n2877;
  input  old_eco1_n2878;
  input  old_eco1_n2879;
  input  old_eco1_n2980;
  input  old_eco1_n2981;
  input  old_eco1_n2982;
  input  old_eco1_n2983;
  input  old_eco1_n2984;
  input  old_eco1_n2985;
  input  old_eco1_n2986;
  input  old_eco1_n2987;
  input  old_eco1_n2988;
  input  old_eco1_n2989;
  input  old_eco1_n3090;
  input  old_eco1_n3091;
  input  old_eco1_n3092;
  input  old_eco1_n3093;
  input  old_eco1_n3094;
  input  old_eco1_n3095;
  input  old_eco1_n3096;
  input  old_eco1_n3097;
  input  old_eco1_n3098;
  input  old_eco1_n3099;
  input  old_eco1_n4709;
  input  old_eco1_n6849;
  input  old_eco1_n6851;
  input  old_eco1_n6857;
  input  old_eco1_n6863;
  input  old_eco1_n6869;
  input  old_eco1_n6875;
  input  old_eco1_n7155;
  input  old_eco1_n7157;
  input  old_eco1_n7167;
  input  old_eco1_n7175;
  input  old_eco1_n7183;
  input  old_eco1_n7191;
  input  old_eco1_n7479;
  input  old_eco1_n7481;
  input  old_eco1_n7487;
  input  old_eco1_n7493;
  input  old_eco1_n7499;
  input  old_eco1_n7505;
  input  old_eco1_n7797;
  input  old_eco1_n7799;
  input  old_eco1_n7805;
  input  old_eco1_n7811;
  input  old_eco1_n7817;
  input  old_eco1_n7823;
  input  old_net14;
  input  old_net15;
  input  old_net16;
  input  old_net17;
  input  old_net2664;
  input  old_net2671;
  input  old_net2672;
  input  old_net2791;
  input  old_net4;
  input  old_net5;
  input  old_net5800;
  input  old_net6;
  input  old_net7;
  output q0_head_39_inverted;
  output q0_pop;
  output q0_head_40_inverted;
  output q0_one;
  output q0_zero;
  output q0_op_valid;
  output q0_op_valid_slice;
  output q0_blocked;
  output q0_unblocked;
  output q0_slot0_idle;
  output q0_slot1_idle;
  output q0_slot2_idle;
  output q0_slot3_idle;
  output q0_slot4_idle;
  output q0_slot5_idle;
  output q0_slot6_idle;
  output q0_slot7_idle;
  output q1_head_39;
  output q1_head_40;
  output q1_pop_inverted;
  output q1_zero;
  output q1_one;
  output q1_op_valid;
  output q1_op_valid_slice;
  output q1_blocked;
  output q1_unblocked;
  output q1_slot0_idle;
  output q1_slot1_idle;
  output q1_slot2_idle;
  output q1_slot3_idle;
  output q1_slot4_idle;
  output q1_slot5_idle;
  output q1_slot6_idle;
  output q1_slot7_idle;
  output q2_head_39;
  output q2_head_40;
  output q2_pop_inverted;
  output q2_zero;
  output q2_one;
  output q2_op_valid;
  output q2_op_valid_slice;
  output q2_blocked;
  output q2_unblocked;
  output q2_slot0_idle;
  output q2_slot1_idle;
  output q2_slot2_idle;
  output q2_slot3_idle;
  output q2_slot4_idle;
  output q2_slot5_idle;
  output q2_slot6_idle;
  output q2_slot7_idle;
  output q3_head_39_inverted;
  output q3_pop;
  output q3_head_40_inverted;
  output q3_zero;
  output q3_one;
  output q3_op_valid;
  output q3_op_valid_slice;
  output q3_blocked;
  output q3_unblocked;
  output q3_slot0_idle;
  output q3_slot1_idle;
  output q3_slot2_idle;
  output q3_slot3_idle;
  output q3_slot4_idle;
  output q3_slot5_idle;
  output q3_slot6_idle;
  output q3_slot7_idle;
  output q1_set_issue_inverted;
  wire   q0_done_slot1;
  wire   q0_done_slot2;
  wire   q1_done_slot1;
  wire   q1_done_slot2;
  wire   q2_done_slot1;
  wire   q2_done_slot2;
  wire   q3_done_slot1;
  wire   q3_done_slot2;
  wire   q0_open;
  wire   q2_open;
  wire   q3_transfer;

  // SLICE QUEUE 0
  AOI21x1_ASAP7_75t_L q0_op_valid_cell (.A1(old_net2664), .A2(q0_open), .B(old__04358_), .Y(q0_op_valid));
  INVx1_ASAP7_75t_L q0_blocked_cell (.A(old_eco1_n1039), .Y(q0_blocked));
  AO222x2_ASAP7_75t_L q0_slot0_idle_cell (.A1(old_eco1_n2760), .A2(old_eco1_n2760), .B1(old_eco1_n6849), .B2(old_eco1_n6851), .Y(q0_slot0_idle));
  AND2x2_ASAP7_75t_L q0_done_slot1_cell (.A(old_eco1_n6857), .B(old_eco1_n2769), .Y(q0_done_slot1));
  AO222x2_ASAP7_75t_L q0_slot1_idle_cell (.A1(old_eco1_n2761), .A2(old_eco1_n2761), .B1(old_eco1_n6849), .B2(q0_done_slot1), .Y(q0_slot1_idle));
  AND2x2_ASAP7_75t_L q0_done_slot2_cell (.A(old_eco1_n2768), .B(old_eco1_n6863), .Y(q0_done_slot2));
  AO222x2_ASAP7_75t_L q0_slot2_idle_cell (.A1(old_eco1_n2762), .A2(old_eco1_n2762), .B1(old_eco1_n6849), .B2(q0_done_slot2), .Y(q0_slot2_idle));
  AO222x2_ASAP7_75t_L q0_slot3_idle_cell (.A1(old_eco1_n2763), .A2(old_eco1_n2763), .B1(old_eco1_n6849), .B2(old_eco1_n6869), .Y(q0_slot3_idle));
  AO222x2_ASAP7_75t_L q0_slot4_idle_cell (.A1(old_eco1_n2764), .A2(old_eco1_n2764), .B1(old_eco1_n6875), .B2(old_eco1_n6851), .Y(q0_slot4_idle));
  AO222x2_ASAP7_75t_L q0_slot5_idle_cell (.A1(old_eco1_n2765), .A2(old_eco1_n2765), .B1(old_eco1_n6875), .B2(q0_done_slot1), .Y(q0_slot5_idle));
  AO222x2_ASAP7_75t_L q0_slot6_idle_cell (.A1(old_eco1_n2766), .A2(old_eco1_n2766), .B1(old_eco1_n6875), .B2(q0_done_slot2), .Y(q0_slot6_idle));
  AO222x2_ASAP7_75t_L q0_slot7_idle_cell (.A1(old_eco1_n2767), .A2(old_eco1_n2767), .B1(old_eco1_n6875), .B2(old_eco1_n6869), .Y(q0_slot7_idle));
  INVx1_ASAP7_75t_L q0_pop_cell (.A(old__08793_), .Y(q0_pop));
  BUFx2_ASAP7_75t_L q0_open_cell (.A(old_eco1_n1036), .Y(q0_open));
  BUFx4_ASAP7_75t_L q0_op_valid_slice_cell (.A(q0_op_valid), .Y(q0_op_valid_slice));

  // SLICE QUEUE 1
  INVx1_ASAP7_75t_L q1_head_39_cell (.A(old__04870_), .Y(q1_head_39));
  INVx1_ASAP7_75t_L q1_head_40_cell (.A(old__04876_), .Y(q1_head_40));
  AOI21x1_ASAP7_75t_L q1_op_valid_cell (.A1(old__03744_), .A2(old_eco1_n1009), .B(old__04618_), .Y(q1_op_valid));
  INVx1_ASAP7_75t_L q1_blocked_cell (.A(old_eco1_n1010), .Y(q1_blocked));
  AO222x2_ASAP7_75t_L q1_slot0_idle_cell (.A1(old_eco1_n2870), .A2(old_eco1_n2870), .B1(old_eco1_n7155), .B2(old_eco1_n7157), .Y(q1_slot0_idle));
  AND2x2_ASAP7_75t_L q1_done_slot1_cell (.A(old_eco1_n7167), .B(old_eco1_n2879), .Y(q1_done_slot1));
  AO222x2_ASAP7_75t_L q1_slot1_idle_cell (.A1(old_eco1_n2871), .A2(old_eco1_n2871), .B1(old_eco1_n7155), .B2(q1_done_slot1), .Y(q1_slot1_idle));
  AND2x2_ASAP7_75t_L q1_done_slot2_cell (.A(old_eco1_n2878), .B(old_eco1_n7175), .Y(q1_done_slot2));
  AO222x2_ASAP7_75t_L q1_slot2_idle_cell (.A1(old_eco1_n2872), .A2(old_eco1_n2872), .B1(old_eco1_n7155), .B2(q1_done_slot2), .Y(q1_slot2_idle));
  AO222x2_ASAP7_75t_L q1_slot3_idle_cell (.A1(old_eco1_n2873), .A2(old_eco1_n2873), .B1(old_eco1_n7155), .B2(old_eco1_n7183), .Y(q1_slot3_idle));
  AO222x2_ASAP7_75t_L q1_slot4_idle_cell (.A1(old_eco1_n2874), .A2(old_eco1_n2874), .B1(old_eco1_n7191), .B2(old_eco1_n7157), .Y(q1_slot4_idle));
  AO222x2_ASAP7_75t_L q1_slot5_idle_cell (.A1(old_eco1_n2875), .A2(old_eco1_n2875), .B1(old_eco1_n7191), .B2(q1_done_slot1), .Y(q1_slot5_idle));
  AO222x2_ASAP7_75t_L q1_slot6_idle_cell (.A1(old_eco1_n2876), .A2(old_eco1_n2876), .B1(old_eco1_n7191), .B2(q1_done_slot2), .Y(q1_slot6_idle));
  AO222x2_ASAP7_75t_L q1_slot7_idle_cell (.A1(old_eco1_n2877), .A2(old_eco1_n2877), .B1(old_eco1_n7191), .B2(old_eco1_n7183), .Y(q1_slot7_idle));
  BUFx4_ASAP7_75t_L q1_op_valid_slice_cell (.A(q1_op_valid), .Y(q1_op_valid_slice));

  // SLICE QUEUE 2
  INVx1_ASAP7_75t_L q2_head_39_cell (.A(old__05130_), .Y(q2_head_39));
  INVx1_ASAP7_75t_L q2_head_40_cell (.A(old_eco1_n4709), .Y(q2_head_40));
  AOI21x1_ASAP7_75t_L q2_op_valid_cell (.A1(old_net2671), .A2(q2_open), .B(old_net5800), .Y(q2_op_valid));
  INVx1_ASAP7_75t_L q2_blocked_cell (.A(old_eco1_n1017), .Y(q2_blocked));
  AO222x2_ASAP7_75t_L q2_slot0_idle_cell (.A1(old_eco1_n2980), .A2(old_eco1_n2980), .B1(old_eco1_n7479), .B2(old_eco1_n7481), .Y(q2_slot0_idle));
  AND2x2_ASAP7_75t_L q2_done_slot1_cell (.A(old_eco1_n7487), .B(old_eco1_n2989), .Y(q2_done_slot1));
  AO222x2_ASAP7_75t_L q2_slot1_idle_cell (.A1(old_eco1_n2981), .A2(old_eco1_n2981), .B1(old_eco1_n7479), .B2(q2_done_slot1), .Y(q2_slot1_idle));
  AND2x2_ASAP7_75t_L q2_done_slot2_cell (.A(old_eco1_n2988), .B(old_eco1_n7493), .Y(q2_done_slot2));
  AO222x2_ASAP7_75t_L q2_slot2_idle_cell (.A1(old_eco1_n2982), .A2(old_eco1_n2982), .B1(old_eco1_n7479), .B2(q2_done_slot2), .Y(q2_slot2_idle));
  AO222x2_ASAP7_75t_L q2_slot3_idle_cell (.A1(old_eco1_n2983), .A2(old_eco1_n2983), .B1(old_eco1_n7479), .B2(old_eco1_n7499), .Y(q2_slot3_idle));
  AO222x2_ASAP7_75t_L q2_slot4_idle_cell (.A1(old_eco1_n2984), .A2(old_eco1_n2984), .B1(old_eco1_n7505), .B2(old_eco1_n7481), .Y(q2_slot4_idle));
  AO222x2_ASAP7_75t_L q2_slot5_idle_cell (.A1(old_eco1_n2985), .A2(old_eco1_n2985), .B1(old_eco1_n7505), .B2(q2_done_slot1), .Y(q2_slot5_idle));
  AO222x2_ASAP7_75t_L q2_slot6_idle_cell (.A1(old_eco1_n2986), .A2(old_eco1_n2986), .B1(old_eco1_n7505), .B2(q2_done_slot2), .Y(q2_slot6_idle));
  AO222x2_ASAP7_75t_L q2_slot7_idle_cell (.A1(old_eco1_n2987), .A2(old_eco1_n2987), .B1(old_eco1_n7505), .B2(old_eco1_n7499), .Y(q2_slot7_idle));
  BUFx2_ASAP7_75t_L q2_open_cell (.A(old_eco1_n1030), .Y(q2_open));
  BUFx4_ASAP7_75t_L q2_op_valid_slice_cell (.A(q2_op_valid), .Y(q2_op_valid_slice));

  // SLICE QUEUE 3
  AOI21x1_ASAP7_75t_L q3_op_valid_cell (.A1(old_net2672), .A2(old_eco1_n1326), .B(old__05138_), .Y(q3_op_valid));
  INVx1_ASAP7_75t_L q3_blocked_cell (.A(old_eco1_n1024), .Y(q3_blocked));
  AO222x2_ASAP7_75t_L q3_slot0_idle_cell (.A1(old_eco1_n3090), .A2(old_eco1_n3090), .B1(old_eco1_n7797), .B2(old_eco1_n7799), .Y(q3_slot0_idle));
  AND2x2_ASAP7_75t_L q3_done_slot1_cell (.A(old_eco1_n7805), .B(old_eco1_n3099), .Y(q3_done_slot1));
  AO222x2_ASAP7_75t_L q3_slot1_idle_cell (.A1(old_eco1_n3091), .A2(old_eco1_n3091), .B1(old_eco1_n7797), .B2(q3_done_slot1), .Y(q3_slot1_idle));
  AND2x2_ASAP7_75t_L q3_done_slot2_cell (.A(old_eco1_n3098), .B(old_eco1_n7811), .Y(q3_done_slot2));
  AO222x2_ASAP7_75t_L q3_slot2_idle_cell (.A1(old_eco1_n3092), .A2(old_eco1_n3092), .B1(old_eco1_n7797), .B2(q3_done_slot2), .Y(q3_slot2_idle));
  AO222x2_ASAP7_75t_L q3_slot3_idle_cell (.A1(old_eco1_n3093), .A2(old_eco1_n3093), .B1(old_eco1_n7797), .B2(old_eco1_n7817), .Y(q3_slot3_idle));
  AO222x2_ASAP7_75t_L q3_slot4_idle_cell (.A1(old_eco1_n3094), .A2(old_eco1_n3094), .B1(old_eco1_n7823), .B2(old_eco1_n7799), .Y(q3_slot4_idle));
  AO222x2_ASAP7_75t_L q3_slot5_idle_cell (.A1(old_eco1_n3095), .A2(old_eco1_n3095), .B1(old_eco1_n7823), .B2(q3_done_slot1), .Y(q3_slot5_idle));
  AO222x2_ASAP7_75t_L q3_slot6_idle_cell (.A1(old_eco1_n3096), .A2(old_eco1_n3096), .B1(old_eco1_n7823), .B2(q3_done_slot2), .Y(q3_slot6_idle));
  AO222x2_ASAP7_75t_L q3_slot7_idle_cell (.A1(old_eco1_n3097), .A2(old_eco1_n3097), .B1(old_eco1_n7823), .B2(old_eco1_n7817), .Y(q3_slot7_idle));
  AND2x2_ASAP7_75t_L q3_transfer_cell (.A(old_net2791), .B(q3_op_valid), .Y(q3_transfer));
  AND2x2_ASAP7_75t_L q3_pop_cell (.A(q3_transfer), .B(old_net2672), .Y(q3_pop));
  BUFx4_ASAP7_75t_L q3_op_valid_slice_cell (.A(q3_op_valid), .Y(q3_op_valid_slice));

  // OLD NETS ONTO MOVED PINS
  assign q0_head_39_inverted = old__04610_;
  assign q0_head_40_inverted = old__04616_;
  assign q0_one = old_net14;
  assign q0_zero = old_net4;
  assign q0_unblocked = old_eco1_n1039;
  assign q1_pop_inverted = old__08855_;
  assign q1_zero = old_net5;
  assign q1_one = old_net15;
  assign q1_unblocked = old_eco1_n1010;
  assign q2_pop_inverted = old__08916_;
  assign q2_zero = old_net6;
  assign q2_one = old_net16;
  assign q2_unblocked = old_eco1_n1017;
  assign q3_head_39_inverted = old__05386_;
  assign q3_head_40_inverted = old__05392_;
  assign q3_zero = old_net7;
  assign q3_one = old_net17;
  assign q3_unblocked = old_eco1_n1024;
  assign q1_set_issue_inverted = old__13365_;
endmodule
