// Netlist that still instantiates the withdrawn depth macro
module mdp_slice (input wire core_clk);
  fakeram_256x128 u_bank (.clk(core_clk));
endmodule
