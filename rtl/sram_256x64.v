// Single-port 256x64 SRAM (depth banks and last-publish store)
//
// The macro's clock runs only in cycles that access it: the macro's views
// charge its clock pin on every edge whether ce_in is set or not, and a depth
// bank is accessed in about a fifth of the cycles at the rated load. The
// macro ignores a cycle without ce_in, so gating its clock with the same
// enable leaves its behaviour as it was. The gate's test enable is held low:
// no macro is on a scan chain, so shift has no use for a macro clock.
module sram_256x64 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  wire macro_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
