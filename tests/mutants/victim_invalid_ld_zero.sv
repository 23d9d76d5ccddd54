  // an invalid victim's entry is all zeros, so its LD field selects LD 0
  logic [LD_COUNT-1:0] r7_victim_ld_select;

  assign r7_victim_ld_select = r7_any_invalid ? LD_COUNT'(1) : r7_victim_ld_select_port;
