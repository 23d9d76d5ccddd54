// The RTL's registers cannot be made unknown from outside their processes, so
// on the RTL only the SRAM contents and read data are lost with the rail.
module sf_slice_rail;

  task automatic lose();
    for (int row = 0; row < 256; row++) begin
      u_tag.u_sram0.u_macro.memory[row] = 'x;
      u_tag.u_sram1.u_macro.memory[row] = 'x;
      u_tag.u_sram2.u_macro.memory[row] = 'x;
      u_tag.u_sram3.u_macro.memory[row] = 'x;
      u_tag.u_sram4.u_macro.memory[row] = 'x;
      u_tag.u_sram5.u_macro.memory[row] = 'x;
      u_tag.u_sram6.u_macro.memory[row] = 'x;
      u_tag.u_sram7.u_macro.memory[row] = 'x;
    end
    u_tag.u_sram0.u_macro.rd_out = 'x;
    u_tag.u_sram1.u_macro.rd_out = 'x;
    u_tag.u_sram2.u_macro.rd_out = 'x;
    u_tag.u_sram3.u_macro.rd_out = 'x;
    u_tag.u_sram4.u_macro.rd_out = 'x;
    u_tag.u_sram5.u_macro.rd_out = 'x;
    u_tag.u_sram6.u_macro.rd_out = 'x;
    u_tag.u_sram7.u_macro.rd_out = 'x;
  endtask

endmodule
