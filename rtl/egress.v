// Egress beat sequencer. Each publication sends a header beat from the
// publish registers, then data beats 0 to 3 from the capture register, into
// a three-beat queue made of the output register and a two-entry skid
// buffer. egress_ready only reaches valid flops and clock-gate enables.
module egress (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_enable,
  input  wire          header_valid,
  input  wire [1:0]    header_class,
  input  wire [7:0]    header_inst,
  input  wire [15:0]   header_release,
  input  wire [15:0]   header_tick,
  input  wire [15:0]   header_sequence,
  input  wire [1023:0] capture_data,
  input  wire          capture_valid,
  output reg           snapshot_ready,
  output wire          egress_valid,
  output reg           egress_first,
  output reg           egress_last,
  output reg  [255:0]  egress_data,
  input  wire          egress_ready
);

  // Snapshot timing, in cycles after the pop (S1, cycle 0):
  //   1  S2, depth read, header_valid, publish tick registered
  //   2  bank data registered into the capture register, header pushed
  //   3  capture_valid, data beat 0 pushed, header at the port
  //   4  data beat 0 at the port, beats 1 to 3 follow in cycles 5 to 7
  // A pop in cycle t lands its read at the end of cycle t+2, and the
  // snapshot_ready that allows it is computed in cycle t-1, before egress_ready
  // in cycles t to t+2 is known. snapshot_ready is therefore set only when the
  // header has gone and the data beats still to push fit in the free queue
  // entries. At a pop every 5 cycles up to three beats of the previous
  // snapshot are still unsent at that point, hence the second skid entry.

  reg          header_pending;
  reg          data_active;
  reg  [1:0]   beat_index;
  reg          out_valid;
  reg          skid0_valid;
  reg          skid1_valid;
  reg  [15:0]  header_tick_held;
  reg  [255:0] skid0_data;
  reg          skid0_first;
  reg          skid0_last;
  reg  [255:0] skid1_data;
  reg          skid1_first;
  reg          skid1_last;

  // Publish tick
  // The other header fields stay in the sweeper's publish registers until
  // the next pop, which snapshot_ready holds back until the header has left.
  wire tick_clk;

  clock_gate u_tick_gate (
    .clk        (clk),
    .enable     (header_valid),
    .test_enable(test_enable),
    .gated_clk  (tick_clk)
  );

  always @(posedge tick_clk) begin
    header_tick_held <= header_tick;
  end

  // Next beat
  wire         push;
  wire         push_header;
  wire         push_data;
  reg  [255:0] beat_data;
  wire         beat_first;
  wire         beat_last;

  // capture_valid is not needed: the header leaves no earlier than the cycle
  // the capture register loads, and the data beats only follow the header.
  assign push_header = header_pending & !data_active & !skid1_valid;
  assign push_data = data_active & !skid1_valid;
  assign push = push_header | push_data;

  always @(*) begin
    if (!data_active) begin
      beat_data = {192'd0, header_sequence, header_tick_held, header_release, 6'd0, header_class, header_inst};
    end else begin
      case (beat_index)
        2'd0: beat_data = capture_data[255:0];
        2'd1: beat_data = capture_data[511:256];
        2'd2: beat_data = capture_data[767:512];
        default: beat_data = capture_data[1023:768];
      endcase
    end
  end

  assign beat_first = !data_active;
  assign beat_last = data_active & (beat_index == 2'd3);

  // Queue moves
  // Entries fill in order (output register, skid 0, skid 1). Skid 1 full
  // means the queue is full, and a beat is pushed only when it is not.
  wire out_load;
  wire skid0_take;
  wire skid0_load;
  wire skid1_load;
  wire out_valid_next;
  wire skid0_valid_next;
  wire skid1_valid_next;

  assign out_load = (!out_valid | egress_ready) & (skid0_valid | push);
  assign skid0_take = out_load & skid0_valid;
  assign skid0_load = (skid0_take & (skid1_valid | push)) | (!skid0_valid & push & !out_load);
  assign skid1_load = push & skid0_valid & !skid0_take;

  assign out_valid_next = skid0_valid | push | (out_valid & !egress_ready);
  assign skid0_valid_next = skid0_valid ? (!skid0_take | skid1_valid | push) : (push & !out_load);
  assign skid1_valid_next = skid1_valid ? !skid0_take : skid1_load;

  // Pop permission
  wire       header_pending_next;
  wire       data_active_next;
  wire [1:0] beat_index_next;
  wire [1:0] queued_next;

  assign header_pending_next = header_valid | (header_pending & !push_header);
  assign data_active_next = push_header | (data_active & !(push_data & beat_last));
  assign beat_index_next = push_header ? 2'd0 : beat_index + {1'b0, push_data};
  assign queued_next = {1'b0, out_valid_next} + {1'b0, skid0_valid_next} + {1'b0, skid1_valid_next};

  // Control state
  always @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      data_active <= 1'b0;
      beat_index <= 2'd0;
      out_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
      egress_first <= 1'b0;
      egress_last <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      header_pending <= header_pending_next;
      data_active <= data_active_next;
      beat_index <= beat_index_next;
      out_valid <= out_valid_next;
      skid0_valid <= skid0_valid_next;
      skid1_valid <= skid1_valid_next;
      if (out_load) begin
        egress_first <= skid0_valid ? skid0_first : beat_first;
        egress_last <= skid0_valid ? skid0_last : beat_last;
      end
      snapshot_ready <= !header_pending_next & (!data_active_next | (beat_index_next > queued_next));
    end
  end

  assign egress_valid = out_valid & rst_n;

  // Output register
  wire out_clk;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  always @(posedge out_clk) begin
    egress_data <= skid0_valid ? skid0_data : beat_data;
  end

  // Skid buffer, entry 0 is the older
  wire         skid0_clk;
  wire         skid1_clk;

  clock_gate u_skid0_gate (
    .clk        (clk),
    .enable     (skid0_load),
    .test_enable(test_enable),
    .gated_clk  (skid0_clk)
  );

  always @(posedge skid0_clk) begin
    skid0_data <= skid1_valid ? skid1_data : beat_data;
    skid0_first <= skid1_valid ? skid1_first : beat_first;
    skid0_last <= skid1_valid ? skid1_last : beat_last;
  end

  clock_gate u_skid1_gate (
    .clk        (clk),
    .enable     (skid1_load),
    .test_enable(test_enable),
    .gated_clk  (skid1_clk)
  );

  always @(posedge skid1_clk) begin
    skid1_data <= beat_data;
    skid1_first <= beat_first;
    skid1_last <= beat_last;
  end

endmodule
