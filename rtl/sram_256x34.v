// Single-port 256x34 SRAM (wheel link rows)
//
// The macro's clock runs only in cycles that access it, gated by its own
// enable, as in the 256x64 wrapper: the macro ignores a cycle without ce_in,
// and its views charge the clock pin on every edge. The gate's test enable is
// held low, since no macro is on a scan chain.
module sram_256x34 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [33:0] write_data,
  output wire [33:0] read_data
);

  wire macro_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  fakeram7_256x34 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
