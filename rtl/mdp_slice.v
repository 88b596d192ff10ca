// Conflating market-data publisher slice. Updates from the order-book
// neighbour are buffered, written into the depth banks and queued once per
// subscribing class on that class's calendar wheel; the sweeper publishes
// due entries as one header beat and four data beats. The control ring node
// runs on ring_clk, everything else on core_clk.
module mdp_slice #(
  parameter WHEEL_SLOTS = 64
) (
  input  wire         core_clk,
  input  wire         ring_clk,
  input  wire         core_rst_n,
  input  wire         ring_rst_n,

  input  wire         ingest_valid,
  input  wire [63:0]  ingest_data,
  output wire         ingest_ready,

  output wire         egress_valid,
  output wire         egress_first,
  output wire         egress_last,
  output wire [255:0] egress_data,
  input  wire         egress_ready,

  input  wire [15:0]  time_base,

  input  wire         ring_in_valid,
  input  wire [39:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [39:0]  ring_out_data,

  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam SLOT_BITS = (WHEEL_SLOTS >= 128) ? 7 : (WHEEL_SLOTS >= 64) ? 6 : 5;

  // Resets
  wire core_rst_sync_n;
  wire ring_rst_sync_n;
  wire ring_rst_core_n;
  wire core_rst_ring_n;

  reset_sync u_core_reset_sync (
    .clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk), .rst_n_in(ring_rst_n), .scan_mode(scan_mode), .rst_n_out(ring_rst_sync_n)
  );

  reset_sync u_ring_reset_to_core (
    .clk(core_clk), .rst_n_in(ring_rst_n), .scan_mode(scan_mode), .rst_n_out(ring_rst_core_n)
  );

  reset_sync u_core_reset_to_ring (
    .clk(ring_clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_rst_ring_n)
  );

  // Time-base register
  reg [15:0] now;

  always @(posedge core_clk) begin
    now <= time_base;
  end

  // Update path
  wire         update_valid;
  wire [63:0]  update_data;
  wire         update_ready;
  wire         clear_busy;

  ingest_buffer u_ingest_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (scan_en),
    .clear_busy   (clear_busy),
    .ingest_valid (ingest_valid),
    .ingest_data  (ingest_data),
    .ingest_ready (ingest_ready),
    .update_valid (update_valid),
    .update_data  (update_data),
    .update_ready (update_ready)
  );

  wire [4*SLOT_BITS-1:0] class_interval;
  wire                   sub_write;
  wire [5:0]             sub_index;
  wire [15:0]            sub_write_data;
  wire [15:0]            sub_read_data;

  wire                   publish_valid;
  wire [1:0]             publish_class;
  wire [7:0]             publish_inst;
  wire [15:0]            publish_release;
  wire [15:0]            publish_tick;
  wire [15:0]            publish_sequence;

  wire                   depth_write_valid;
  wire [3:0]             depth_write_bank;
  wire [7:0]             depth_write_row;
  wire [63:0]            depth_write_data;
  wire                   depth_clear_valid;
  wire [7:0]             depth_clear_row;

  wire [3:0]             append_valid;
  wire [7:0]             append_inst;
  wire [63:0]            append_release;
  wire [3:0]             append_ready;

  conflation #(
    .SLOT_BITS(SLOT_BITS)
  ) u_conflation (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_enable       (scan_en),
    .now               (now),
    .update_valid      (update_valid),
    .update_data       (update_data),
    .update_ready      (update_ready),
    .class_interval    (class_interval),
    .sub_write         (sub_write),
    .sub_index         (sub_index),
    .sub_write_data    (sub_write_data),
    .sub_read_data     (sub_read_data),
    .publish_valid     (publish_valid),
    .publish_class     (publish_class),
    .publish_inst      (publish_inst),
    .depth_write_valid (depth_write_valid),
    .depth_write_bank  (depth_write_bank),
    .depth_write_row   (depth_write_row),
    .depth_write_data  (depth_write_data),
    .depth_clear_valid (depth_clear_valid),
    .depth_clear_row   (depth_clear_row),
    .clear_busy        (clear_busy),
    .append_valid      (append_valid),
    .append_inst       (append_inst),
    .append_release    (append_release),
    .append_ready      (append_ready)
  );

  // Slots after now's, and slots whose tick now reached in this cycle (all
  // of them after a step of WHEEL_SLOTS ticks or more)
  reg  [15:0]            now_previous;
  wire [WHEEL_SLOTS-1:0] slots_after_now;
  wire [WHEEL_SLOTS-1:0] slots_after_previous;
  wire [WHEEL_SLOTS-1:0] slots_reached;

  always @(posedge core_clk) begin
    now_previous <= now;
  end

  wire [SLOT_BITS-1:0] now_slot = now[SLOT_BITS-1:0];
  wire [SLOT_BITS-1:0] previous_slot = now_previous[SLOT_BITS-1:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0]          now_step = now - now_previous;
  /* verilator lint_on UNUSEDSIGNAL */
  wire                 long_step = now_step[15:SLOT_BITS] != 0;

  genvar slot;
  generate
    for (slot = 0; slot < WHEEL_SLOTS; slot = slot + 1) begin : g_slot_order
      if (slot == 0) begin : g_first
        assign slots_after_now[slot] = 1'b0;
        assign slots_after_previous[slot] = 1'b0;
      end else begin : g_later
        assign slots_after_now[slot] = slot > now_slot;
        assign slots_after_previous[slot] = slot > previous_slot;
      end
    end
  endgenerate

  assign slots_reached = long_step ? {WHEEL_SLOTS{1'b1}} :
                         (previous_slot == now_slot) ? {WHEEL_SLOTS{1'b0}} :
                         (previous_slot < now_slot) ? (slots_after_previous & ~slots_after_now) :
                         (slots_after_previous | ~slots_after_now);

  // Calendar wheels, one per class
  wire [3:0]  offer_valid;
  wire [31:0] offer_inst;
  wire [63:0] offer_release;
  wire [3:0]  pop;

  genvar class_index;
  generate
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_wheel
      calendar_wheel #(
        .WHEEL_SLOTS(WHEEL_SLOTS),
        .SLOT_BITS  (SLOT_BITS)
      ) u_wheel (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .test_enable    (scan_en),
        .now            (now),
        .slots_after_now(slots_after_now),
        .slots_reached  (slots_reached),
        .clear_busy     (clear_busy),
        .append_valid   (append_valid[class_index]),
        .append_inst    (append_inst),
        .append_release (append_release[16*class_index +: 16]),
        .append_ready   (append_ready[class_index]),
        .offer_valid    (offer_valid[class_index]),
        .offer_inst     (offer_inst[8*class_index +: 8]),
        .offer_release  (offer_release[16*class_index +: 16]),
        .pop            (pop[class_index])
      );
    end
  endgenerate

  // Snapshot path
  wire         snapshot_ready;
  wire [63:0]  sequence_count;

  sweeper u_sweeper (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .now              (now),
    .clear_busy       (clear_busy),
    .offer_valid      (offer_valid),
    .offer_inst       (offer_inst),
    .offer_release    (offer_release),
    .pop              (pop),
    .snapshot_ready   (snapshot_ready),
    .publish_valid    (publish_valid),
    .publish_class    (publish_class),
    .publish_inst     (publish_inst),
    .publish_release  (publish_release),
    .publish_tick     (publish_tick),
    .publish_sequence (publish_sequence),
    .sequence_count   (sequence_count)
  );

  wire [1023:0] capture_data;
  wire          capture_valid;

  depth_store u_depth_store (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .write_valid   (depth_write_valid),
    .write_bank    (depth_write_bank),
    .write_row     (depth_write_row),
    .write_data    (depth_write_data),
    .clear_valid   (depth_clear_valid),
    .clear_row     (depth_clear_row),
    .read_valid    (publish_valid),
    .read_row      (publish_inst),
    .capture_data  (capture_data),
    .capture_valid (capture_valid)
  );

  egress u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .header_valid    (publish_valid),
    .header_class    (publish_class),
    .header_inst     (publish_inst),
    .header_release  (publish_release),
    .header_tick     (publish_tick),
    .header_sequence (publish_sequence),
    .capture_data    (capture_data),
    .capture_valid   (capture_valid),
    .snapshot_ready  (snapshot_ready),
    .egress_valid    (egress_valid),
    .egress_first    (egress_first),
    .egress_last     (egress_last),
    .egress_data     (egress_data),
    .egress_ready    (egress_ready)
  );

  // Configuration and control ring
  wire         request_valid;
  wire         request_write;
  wire [14:0]  request_address;
  wire [15:0]  request_data;
  wire         response_valid;
  wire         response_error;
  wire [15:0]  response_data;

  control_regs #(
    .SLOT_BITS(SLOT_BITS)
  ) u_control_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .clear_busy      (clear_busy),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .class_interval  (class_interval),
    .sub_write       (sub_write),
    .sub_index       (sub_index),
    .sub_write_data  (sub_write_data),
    .sub_read_data   (sub_read_data),
    .sequence_count  (sequence_count)
  );

  wire         access_start;
  wire         access_write;
  wire [14:0]  access_address;
  wire [15:0]  access_data;
  wire         access_busy;
  wire         access_done;
  wire         access_error;
  wire [15:0]  access_read_data;
  wire         core_available;
  wire         core_clearing;

  ring_bridge u_ring_bridge (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .core_rst_ring_n  (core_rst_ring_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .ring_rst_core_n  (ring_rst_core_n),
    .test_enable      (scan_en),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_busy      (access_busy),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .core_available   (core_available),
    .core_clearing    (core_clearing),
    .clear_busy       (clear_busy),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  ring_node #(
    .WHEEL_SLOTS(WHEEL_SLOTS)
  ) u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_rst_sync_n),
    .test_enable      (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_busy      (access_busy),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .core_available   (core_available),
    .core_clearing    (core_clearing)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
