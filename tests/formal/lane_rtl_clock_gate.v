// Combinational stand-in for the kit's clock gate cell, the same in both designs.
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
