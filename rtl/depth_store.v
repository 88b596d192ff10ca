// Depth state in sixteen banks, one price level per bank, with the 1,024-bit
// capture register. A snapshot read takes all banks in one cycle and wins
// over a clear or a write, which conflation holds off in that cycle anyway.
// The bank outputs are registered into the capture slices in the cycle they
// leave the macros, and capture_valid marks the first cycle the data is held.
module depth_store (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_enable,
  input  wire          write_valid,
  input  wire [3:0]    write_bank,
  input  wire [7:0]    write_row,
  input  wire [63:0]   write_data,
  input  wire          clear_valid,
  input  wire [7:0]    clear_row,
  input  wire          read_valid,
  input  wire [7:0]    read_row,
  output wire [1023:0] capture_data,
  output reg           capture_valid
);

  // Bank access, read first, then clear, then write
  wire [7:0]    bank_address;
  wire [63:0]   bank_write_data;
  wire [1023:0] bank_read_data;

  assign bank_address = read_valid ? read_row : (clear_valid ? clear_row : write_row);
  assign bank_write_data = clear_valid ? 64'd0 : write_data;

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      wire selected;

      assign selected = write_valid & (write_bank == bank);

      sram_256x64 u_bank (
        .clk         (clk),
        .enable      (read_valid | clear_valid | selected),
        .write_enable(!read_valid),
        .address     (bank_address),
        .write_data  (bank_write_data),
        .read_data   (bank_read_data[64*bank +: 64])
      );
    end
  endgenerate

  // Read landing
  reg read_landing;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_landing <= read_valid;
      capture_valid <= read_landing;
    end
  end

  // Capture slices, one per bank pair
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_capture
      wire         capture_clk;
      reg  [127:0] slice_data;

      clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (read_landing),
        .test_enable(test_enable),
        .gated_clk  (capture_clk)
      );

      always @(posedge capture_clk) begin
        slice_data <= bank_read_data[128*slice +: 128];
      end

      assign capture_data[128*slice +: 128] = slice_data;
    end
  endgenerate

endmodule
