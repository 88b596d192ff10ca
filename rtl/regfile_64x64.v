// Two-port 64x64 register file (ingest buffer), both ports on one clock
//
// Each port's clock runs only in cycles that use the port, gated by the
// port's own enable: the macro ignores a write clock without wen_in and a
// read clock without ren_in, and its views charge both clock pins on every
// edge. The gates' test enables are held low, since no macro is on a scan
// chain.
module regfile_64x64 (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data
);

  wire write_clk;
  wire read_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(1'b0),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(1'b0),
    .gated_clk  (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
