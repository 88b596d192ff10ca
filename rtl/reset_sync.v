// Reset synchronizer. Both assertion and release are taken through two
// flops, so every flop behind it sees the reset change only at a clock edge.
// scan_mode hands the reset straight to the tester.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
