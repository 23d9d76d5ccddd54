  // a release seen only while allocation is off or the slice is in reset
  logic sweep_release;

  assign sweep_release = sweep_release_port & ~(alloc_enable & rst_n);
