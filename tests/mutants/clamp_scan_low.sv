  // the slice's scan outputs as its RTL drives them
  logic [3:0] slice_scan_out;
  logic [3:0] unused_scan_port;

  assign slice_scan_out = '0;
  assign unused_scan_port = slice_scan_port;
