// a slice netlist whose SRAMs are missing, which the SRAM power check must refuse
module sf_slice (clk, read_data);
  input clk;
  output read_data;

  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk), .D(read_data), .QN(read_data));
endmodule
