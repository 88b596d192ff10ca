// Snapshot sweeper. In a cycle with snapshot_ready high and at least one
// wheel offering a due head (S1), one class is picked round robin, starting
// after the class picked last, and its head is popped. The publish registers
// then hold the publication for the depth read and the egress header (S2).
module sweeper (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [15:0] now,
  input  wire        clear_busy,
  input  wire [3:0]  offer_valid,
  input  wire [31:0] offer_inst,
  input  wire [63:0] offer_release,
  output wire [3:0]  pop,
  input  wire        snapshot_ready,
  output reg         publish_valid,
  output reg  [1:0]  publish_class,
  output reg  [7:0]  publish_inst,
  output reg  [15:0] publish_release,
  output wire [15:0] publish_tick,
  output reg  [15:0] publish_sequence,
  output wire [63:0] sequence_count
);

  // Pick (S1)
  // snapshot_ready is computed before egress can see this cycle's pick, so
  // the cycle right after a pick never picks again.
  reg  [1:0] pick_class;
  wire       pick;

  always @(*) begin
    case (publish_class)
      2'd0: begin
        if (offer_valid[1])
          pick_class = 2'd1;
        else if (offer_valid[2])
          pick_class = 2'd2;
        else if (offer_valid[3])
          pick_class = 2'd3;
        else
          pick_class = 2'd0;
      end
      2'd1: begin
        if (offer_valid[2])
          pick_class = 2'd2;
        else if (offer_valid[3])
          pick_class = 2'd3;
        else if (offer_valid[0])
          pick_class = 2'd0;
        else
          pick_class = 2'd1;
      end
      2'd2: begin
        if (offer_valid[3])
          pick_class = 2'd3;
        else if (offer_valid[0])
          pick_class = 2'd0;
        else if (offer_valid[1])
          pick_class = 2'd1;
        else
          pick_class = 2'd2;
      end
      default: begin
        if (offer_valid[0])
          pick_class = 2'd0;
        else if (offer_valid[1])
          pick_class = 2'd1;
        else if (offer_valid[2])
          pick_class = 2'd2;
        else
          pick_class = 2'd3;
      end
    endcase
  end

  assign pick = snapshot_ready & !clear_busy & !publish_valid & (offer_valid != 4'd0);
  assign pop = {4{pick}} & (4'd1 << pick_class);

  // Publish point (S2)
  // publish_class also serves as the round-robin pointer. It resets to 3 so
  // that class 0 goes first.
  always @(posedge clk) begin
    if (!rst_n) begin
      publish_valid <= 1'b0;
      publish_class <= 2'd3;
    end else begin
      publish_valid <= pick;
      if (pick) begin
        publish_class <= pick_class;
      end
    end
  end

  wire publish_clk;

  clock_gate u_publish_gate (
    .clk        (clk),
    .enable     (pick),
    .test_enable(test_enable),
    .gated_clk  (publish_clk)
  );

  always @(posedge publish_clk) begin
    publish_inst <= offer_inst[8*pick_class +: 8];
    publish_release <= offer_release[16*pick_class +: 16];
    publish_sequence <= sequence_count[16*pick_class +: 16];
  end

  // The time-base register is passed through, so the tick is now in the S2
  // cycle, the same value that conflation stores as the last publish tick.
  assign publish_tick = now;

  // Sequence counters
  genvar class_index;
  generate
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_sequence
      reg  [15:0] count;
      wire        advance;
      wire        count_clk;

      assign advance = pop[class_index];

      clock_gate u_count_gate (
        .clk        (clk),
        .enable     (advance | !rst_n),
        .test_enable(test_enable),
        .gated_clk  (count_clk)
      );

      always @(posedge count_clk) begin
        if (!rst_n) begin
          count <= 16'd0;
        end else begin
          count <= count + 16'd1;
        end
      end

      assign sequence_count[16*class_index +: 16] = count;
    end
  endgenerate

endmodule
