// Core registers behind the ring bridge: class intervals, subscription words
// held in conflation, and the sweeper's sequence numbers. A request is
// decoded in the cycle it arrives, a write takes effect at that edge, and the
// response is registered for the next cycle.
module control_regs #(
  parameter SLOT_BITS = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,
  // The four intervals sit on the free clock, which is smaller than one gate
  // with a hold mux for each register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                   test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                   clear_busy,

  input  wire                   request_valid,
  input  wire                   request_write,
  input  wire [14:0]            request_address,
  input  wire [15:0]            request_data,
  output reg                    response_valid,
  output reg                    response_error,
  output reg  [15:0]            response_data,

  output wire [4*SLOT_BITS-1:0] class_interval,
  output wire                   sub_write,
  output wire [5:0]             sub_index,
  output wire [15:0]            sub_write_data,
  input  wire [15:0]            sub_read_data,
  input  wire [63:0]            sequence_count
);

  // Address decode
  wire       interval_hit  = (request_address[14:2] == 13'h0400);
  wire       subscribe_hit = (request_address[14:6] == 9'h044);
  wire       sequence_hit  = (request_address[14:2] == 13'h0480);
  wire [1:0] class_select  = request_address[1:0];

  // Unmapped, read-only or during the clear pass
  wire request_error = clear_busy
                     | !(interval_hit | subscribe_hit | sequence_hit)
                     | (request_write & sequence_hit);

  wire write_accepted = request_valid & request_write & !request_error;

  // Subscription words
  assign sub_write      = write_accepted & subscribe_hit;
  assign sub_index      = request_address[5:0];
  assign sub_write_data = request_data;

  // Class intervals
  genvar class_index;
  generate
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_interval
      reg [SLOT_BITS-1:0] interval;

      always @(posedge clk) begin
        if (!rst_n) begin
          interval <= {SLOT_BITS{1'b0}};
        end else if (write_accepted & interval_hit & (class_select == class_index)) begin
          interval <= request_data[SLOT_BITS-1:0];
        end
      end

      assign class_interval[class_index*SLOT_BITS +: SLOT_BITS] = interval;
    end
  endgenerate

  // Read data
  reg [15:0] read_value;

  always @(*) begin
    if (interval_hit) begin
      read_value = {{(16-SLOT_BITS){1'b0}}, class_interval[class_select*SLOT_BITS +: SLOT_BITS]};
    end else if (subscribe_hit) begin
      read_value = sub_read_data;
    end else begin
      read_value = sequence_count[class_select*16 +: 16];
    end
  end

  // Response
  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always @(posedge clk) begin
    response_error <= request_error;
    response_data  <= read_value;
  end

endmodule
