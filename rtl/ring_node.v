// Control ring node. Every frame is registered and passed on one cycle later,
// with its hop count lowered until it reaches zero. A frame that arrives with
// hop zero and no status is served here: the ring-local registers answer at
// once, and a core register access is started through the bridge and answered
// busy until the requester repeats the same frame after the result is back.
// The result waits for that frame, or for 256 ring cycles, and every other
// core register frame is answered busy meanwhile.
module ring_node #(
  parameter WHEEL_SLOTS = 64
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,

  input  wire        ring_in_valid,
  input  wire [39:0] ring_in_data,
  output wire        ring_out_valid,
  output reg  [39:0] ring_out_data,

  output wire        access_start,
  output reg         access_write,
  output reg  [14:0] access_address,
  output reg  [15:0] access_data,
  input  wire        access_busy,
  input  wire        access_done,
  input  wire        access_error,
  input  wire [15:0] access_read_data,
  input  wire        core_available,
  input  wire        core_clearing
);

  localparam [1:0] OP_IDLE      = 2'd0;
  localparam [1:0] OP_READ      = 2'd1;
  localparam [1:0] OP_WRITE     = 2'd2;
  localparam [1:0] OP_RESERVED  = 2'd3;

  localparam [1:0] STATUS_NONE  = 2'd0;
  localparam [1:0] STATUS_DONE  = 2'd1;
  localparam [1:0] STATUS_BUSY  = 2'd2;
  localparam [1:0] STATUS_ERROR = 2'd3;

  localparam [15:0] NODE_ID    = 16'h4D44;
  localparam [15:0] SLOT_COUNT = WHEEL_SLOTS[15:0];

  reg        access_in_flight;
  reg        result_held;
  reg        result_error;
  reg [15:0] result_data;
  reg [7:0]  hold_count;

  // Incoming frame
  wire [4:0]  in_hop     = ring_in_data[39:35];
  wire [1:0]  in_op      = ring_in_data[34:33];
  wire [1:0]  in_status  = ring_in_data[32:31];
  wire [14:0] in_address = ring_in_data[30:16];
  wire [15:0] in_data    = ring_in_data[15:0];

  wire serve     = ring_in_valid & (in_hop == 5'd0) & (in_op != OP_IDLE) & (in_status == STATUS_NONE);
  wire in_write  = (in_op == OP_WRITE);
  wire in_access = (in_op != OP_RESERVED);

  // Address decode
  wire local_mapped = (in_address[14:2] == 13'd0) & (in_address[1:0] != 2'd3);
  wire core_space   = (in_address[14:12] == 3'b001);

  // Core register access
  wire same_access = result_held
                   & (in_write == access_write)
                   & (in_address == access_address)
                   & (!in_write | (in_data == access_data));
  wire core_access  = serve & in_access & core_space & core_available;
  wire result_taken = core_access & same_access;

  // A held result blocks every other access until its own frame comes back.
  // Two requesters would otherwise drop each other's results on every pass.
  assign access_start = core_access & !access_in_flight & !result_held & !access_busy;

  // A core reset cuts the access in flight, and it is answered as an error.
  wire access_finish = access_in_flight & (access_done | !core_available);

  // A result that nobody collects within 256 cycles is dropped, so a
  // requester that went away cannot block the node for good.
  wire hold_expired = (hold_count == 8'd255);

  always @(posedge clk) begin
    if (!rst_n) begin
      access_in_flight <= 1'b0;
      result_held      <= 1'b0;
      hold_count       <= 8'd0;
    end else begin
      access_in_flight <= access_start | (access_in_flight & !access_finish);
      result_held      <= access_finish | (result_held & !result_taken & !hold_expired);
      hold_count       <= result_held ? hold_count + 8'd1 : 8'd0;
    end
  end

  // Access held for the bridge and for matching the repeated frame
  wire access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_write   <= in_write;
    access_address <= in_address;
    access_data    <= in_data;
  end

  // Result of the last access
  wire result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_finish),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_error <= access_error | !core_available;
    result_data  <= access_read_data;
  end

  // Ring-local registers
  reg [15:0] local_value;

  always @(*) begin
    case (in_address[1:0])
      2'd0:    local_value = NODE_ID;
      2'd1:    local_value = {8'd0, SLOT_COUNT[7:0]};
      default: local_value = {12'd0, result_held, access_in_flight, core_clearing, core_available};
    endcase
  end

  // Answer
  reg [1:0] answer_status;

  always @(*) begin
    if (!in_access) begin
      answer_status = STATUS_ERROR;
    end else if (local_mapped) begin
      answer_status = in_write ? STATUS_ERROR : STATUS_DONE;
    end else if (!core_access) begin
      answer_status = STATUS_ERROR;
    end else if (result_taken) begin
      answer_status = result_error ? STATUS_ERROR : STATUS_DONE;
    end else begin
      answer_status = STATUS_BUSY;
    end
  end

  wire answer_read  = serve & (in_op == OP_READ) & (local_mapped | (result_taken & !result_error));
  wire [15:0] answer_data = local_mapped ? local_value : result_data;

  // Outgoing frame
  wire [4:0]  out_hop    = in_hop - {4'd0, (in_hop != 5'd0)};
  wire [1:0]  out_status = serve ? answer_status : in_status;
  wire [15:0] out_data   = answer_read ? answer_data : in_data;

  // The valid flop clears only at the first edge of the reset, so it is also
  // gated by the reset to keep ring_out_valid low in every cycle of it.
  reg frame_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= ring_in_valid;
    end
  end

  assign ring_out_valid = frame_valid & rst_n;

  always @(posedge clk) begin
    ring_out_data <= {out_hop, in_op, out_status, in_address, out_data};
  end

endmodule
