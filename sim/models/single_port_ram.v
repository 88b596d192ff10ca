// Behaviour shared by the single-port fakeram models. A write replaces the
// word (the kit's own models OR it into the old word). The output changes
// only on a read and holds otherwise.
module single_port_ram #(
  parameter WIDTH = 64,
  parameter DEPTH = 256,
  parameter ADDRESS_BITS = 8
) (
  input  wire                    clk,
  input  wire                    ce_in,
  input  wire                    we_in,
  input  wire [ADDRESS_BITS-1:0] addr_in,
  input  wire [WIDTH-1:0]        wd_in,
  output reg  [WIDTH-1:0]        rd_out
);

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
