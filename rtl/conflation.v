// Apply point of the update path and the release-tick pipeline. An update in
// U2 writes its depth level and, on the live flags, sets pending for every
// class that subscribes to the instrument and has nothing pending for it.
// Those classes wait as one entry of the append queue for a read of the
// last-publish SRAM, which publications update first, and U3 and U4 then
// compute the release ticks and hand them to the wheels. Append reads take
// every SRAM cycle left free, and two skid entries beside U3 hold the words
// that arrive while U4 waits for a wheel.
module conflation #(
  parameter SLOT_BITS = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_enable,
  input  wire [15:0]            now,

  input  wire                   update_valid,
  input  wire [63:0]            update_data,
  output wire                   update_ready,

  input  wire [4*SLOT_BITS-1:0] class_interval,
  input  wire                   sub_write,
  input  wire [5:0]             sub_index,
  input  wire [15:0]            sub_write_data,
  output wire [15:0]            sub_read_data,

  input  wire                   publish_valid,
  input  wire [1:0]             publish_class,
  input  wire [7:0]             publish_inst,

  output wire                   depth_write_valid,
  output wire [3:0]             depth_write_bank,
  output wire [7:0]             depth_write_row,
  output wire [63:0]            depth_write_data,
  output wire                   depth_clear_valid,
  output wire [7:0]             depth_clear_row,
  output reg                    clear_busy,

  output reg  [3:0]             append_valid,
  output reg  [7:0]             append_inst,
  output reg  [63:0]            append_release,
  input  wire [3:0]             append_ready
);

  // Clear pass
  reg [7:0] clear_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hff) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign depth_clear_valid = clear_busy & rst_n;
  assign depth_clear_row = clear_row;

  // Subscription flags, bit 256c+i for class c and instrument i
  wire [1023:0] subscribed;

  genvar sub_group;
  generate
    for (sub_group = 0; sub_group < 64; sub_group = sub_group + 1) begin : g_sub
      wire        sub_clk;
      reg  [15:0] flags;

      clock_gate u_sub_gate (
        .clk         (clk),
        .enable      ((sub_write & (sub_index == sub_group)) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (sub_clk)
      );

      always @(posedge sub_clk) begin
        if (!rst_n) begin
          flags <= 16'b0;
        end else begin
          flags <= sub_write_data;
        end
      end

      assign subscribed[16*sub_group +: 16] = flags;
    end
  endgenerate

  assign sub_read_data = subscribed[16*sub_index +: 16];

  // U2 apply point
  reg         u2_valid;
  reg  [63:0] u2_update;
  wire        queue_full;
  wire [7:0]  u2_inst = u2_update[63:56];
  wire        apply = u2_valid & ~publish_valid & ~queue_full;
  wire        u2_load = update_valid & update_ready;
  wire        u2_clk;

  assign update_ready = ~u2_valid | apply;

  clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (u2_load),
    .test_enable (test_enable),
    .gated_clk   (u2_clk)
  );

  always @(posedge u2_clk) begin
    u2_update <= update_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
    end else if (update_ready) begin
      u2_valid <= update_valid;
    end
  end

  assign depth_write_valid = apply;
  assign depth_write_bank = u2_update[55:52];
  assign depth_write_row = u2_inst;
  assign depth_write_data = {u2_update[51:0], now[11:0]};

  // Pending test on the live flags
  wire [1023:0] pending;
  wire [3:0]    append_mask;

  genvar class_index;
  generate
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_test
      wire [255:0] class_subscribed = subscribed[256*class_index +: 256];
      wire [255:0] class_pending = pending[256*class_index +: 256];

      assign append_mask[class_index] = class_subscribed[u2_inst] & ~class_pending[u2_inst];
    end
  endgenerate

  // Pending flags, gated per class and 32 instruments
  wire [31:0] set_position = 32'd1 << u2_inst[4:0];
  wire [31:0] clear_position = 32'd1 << publish_inst[4:0];

  genvar block;
  generate
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_pending
      for (block = 0; block < 8; block = block + 1) begin : g_block
        wire        group_set = apply & append_mask[class_index] & (u2_inst[7:5] == block);
        wire        group_clear = publish_valid & (publish_class == class_index) & (publish_inst[7:5] == block);
        wire        pending_clk;
        reg  [31:0] flags;

        clock_gate u_pending_gate (
          .clk         (clk),
          .enable      (group_set | group_clear | ~rst_n),
          .test_enable (test_enable),
          .gated_clk   (pending_clk)
        );

        always @(posedge pending_clk) begin
          if (!rst_n) begin
            flags <= 32'b0;
          end else begin
            flags <= (flags | ({32{group_set}} & set_position)) & ~({32{group_clear}} & clear_position);
          end
        end

        assign pending[256*class_index + 32*block +: 32] = flags;
      end
    end
  endgenerate

  // Append queue of {instrument, class mask}
  localparam APPEND_QUEUE_DEPTH = 88;
  localparam [6:0] QUEUE_LAST = APPEND_QUEUE_DEPTH - 1;
  localparam [6:0] QUEUE_FULL = APPEND_QUEUE_DEPTH;

  reg  [6:0]                       queue_write_pointer;
  reg  [6:0]                       queue_read_pointer;
  reg  [6:0]                       queue_count;
  wire                             queue_push = apply & (|append_mask);
  wire                             queue_pop;
  wire                             queue_empty = queue_count == 7'd0;
  wire [12*APPEND_QUEUE_DEPTH-1:0] queue_entries;

  assign queue_full = queue_count == QUEUE_FULL;

  genvar entry;
  generate
    for (entry = 0; entry < APPEND_QUEUE_DEPTH; entry = entry + 1) begin : g_queue
      wire        entry_clk;
      reg  [11:0] entry_data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push & (queue_write_pointer == entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= {u2_inst, append_mask};
      end

      assign queue_entries[12*entry +: 12] = entry_data;
    end
  endgenerate

  wire [7:0] queue_head_inst = queue_entries[12*queue_read_pointer + 4 +: 8];
  wire [3:0] queue_head_mask = queue_entries[12*queue_read_pointer +: 4];

  // The head leaves when its last-publish read is issued
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 7'd0;
      queue_read_pointer <= 7'd0;
      queue_count <= 7'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == QUEUE_LAST) ? 7'd0 : queue_write_pointer + 7'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == QUEUE_LAST) ? 7'd0 : queue_read_pointer + 7'd1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 7'd1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 7'd1;
      end
    end
  end

  // Publication register for the last-publish write
  reg         publish_write;
  reg  [7:0]  publish_row;
  reg  [1:0]  publish_field;
  reg  [15:0] publish_tick;
  wire        publish_clk;

  clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (publish_valid),
    .test_enable (test_enable),
    .gated_clk   (publish_clk)
  );

  always @(posedge publish_clk) begin
    publish_row <= publish_inst;
    publish_field <= publish_class;
    publish_tick <= now;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      publish_write <= 1'b0;
    end else begin
      publish_write <= publish_valid;
    end
  end

  // Append reads land in U3 or in one of two skid entries. A read is issued
  // only if its word finds a place even when U4 stays held for two more
  // cycles, so the decision comes from flops and not from append_ready.
  reg         u3_valid;
  reg         skid_first_valid;
  reg         skid_second_valid;
  reg         lp_in_flight;
  wire        lp_room = ~skid_second_valid & ~(skid_first_valid & lp_in_flight);

  // Last-publish SRAM. A publication reads its row at the publish point and
  // writes it back in the next cycle, and append reads only take the cycles
  // left free. An entry of a class that has just published is pushed after
  // the publish point, so its read follows the write and needs no forwarding.
  wire [63:0] lp_read_data;
  wire [63:0] lp_merged;
  wire        lp_append_read = ~clear_busy & ~publish_valid & ~publish_write & ~queue_empty & lp_room;
  wire        lp_write = depth_clear_valid | publish_write;
  wire [7:0]  lp_address = clear_busy ? clear_row : publish_write ? publish_row : publish_valid ? publish_inst : queue_head_inst;
  wire [15:0] long_ago = {~now[15], now[14:0]};

  assign queue_pop = lp_append_read;

  generate
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_merge
      assign lp_merged[16*class_index +: 16] = (publish_field == class_index) ? publish_tick : lp_read_data[16*class_index +: 16];
    end
  endgenerate

  sram_256x64 u_last_publish (
    .clk          (clk),
    .enable       (lp_write | publish_valid | lp_append_read),
    .write_enable (lp_write),
    .address      (lp_address),
    .write_data   (clear_busy ? {4{long_ago}} : lp_merged),
    .read_data    (lp_read_data)
  );

  // Entry of the read in flight
  reg  [7:0] flight_inst;
  reg  [3:0] flight_mask;
  wire       flight_clk;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (lp_append_read),
    .test_enable (test_enable),
    .gated_clk   (flight_clk)
  );

  always @(posedge flight_clk) begin
    flight_inst <= queue_head_inst;
    flight_mask <= queue_head_mask;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lp_in_flight <= 1'b0;
    end else begin
      lp_in_flight <= lp_append_read;
    end
  end

  wire        lp_capture = lp_in_flight;
  wire [75:0] landing = {flight_inst, flight_mask, lp_read_data};

  // U3 moves as soon as every class of U4 has been taken
  wire u4_free = ~|(append_valid & ~append_ready);
  wire u3_move = u3_valid & u4_free;

  // Places still taken after this cycle's move
  wire u3_taken = u3_move ? skid_first_valid : u3_valid;
  wire first_taken = u3_move ? skid_second_valid : skid_first_valid;
  wire second_taken = ~u3_move & skid_second_valid;

  wire u3_load = (u3_move & skid_first_valid) | (lp_capture & ~u3_taken);
  wire first_load = (u3_move & skid_second_valid) | (lp_capture & u3_taken & ~first_taken);
  wire second_load = lp_capture & first_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
      skid_first_valid <= 1'b0;
      skid_second_valid <= 1'b0;
    end else begin
      u3_valid <= u3_taken | lp_capture;
      skid_first_valid <= first_taken | (lp_capture & u3_taken);
      skid_second_valid <= second_taken | (lp_capture & first_taken);
    end
  end

  // Skid entries, raw word with its queue entry
  reg  [75:0] skid_first;
  reg  [75:0] skid_second;
  wire        first_clk;
  wire        second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always @(posedge first_clk) begin
    skid_first <= skid_second_valid ? skid_second : landing;
  end

  always @(posedge second_clk) begin
    skid_second <= landing;
  end

  // U3, from the older skid entry or straight from the SRAM
  reg  [7:0]  u3_inst;
  reg  [3:0]  u3_mask;
  reg  [63:0] u3_last;
  wire        u3_clk;

  clock_gate u_u3_gate (
    .clk         (clk),
    .enable      (u3_load),
    .test_enable (test_enable),
    .gated_clk   (u3_clk)
  );

  always @(posedge u3_clk) begin
    {u3_inst, u3_mask, u3_last} <= skid_first_valid ? skid_first : landing;
  end

  // Release tick per class
  wire [63:0] release_tick;

  generate
    for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_release
      wire [SLOT_BITS-1:0] interval = class_interval[SLOT_BITS*class_index +: SLOT_BITS];
      wire [15:0]          earliest = u3_last[16*class_index +: 16] + {{(16-SLOT_BITS){1'b0}}, interval};
      wire [15:0]          wait_ticks = earliest - now;
      wire                 waits = (wait_ticks[15:SLOT_BITS] == 0) & (wait_ticks[SLOT_BITS-1:0] != 0) & (wait_ticks[SLOT_BITS-1:0] <= interval);

      assign release_tick[16*class_index +: 16] = waits ? earliest : now;
    end
  endgenerate

  // U4 holds each class until its wheel takes the append
  wire u4_clk;

  clock_gate u_u4_gate (
    .clk         (clk),
    .enable      (u3_move),
    .test_enable (test_enable),
    .gated_clk   (u4_clk)
  );

  always @(posedge u4_clk) begin
    append_inst <= u3_inst;
    append_release <= release_tick;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 4'b0;
    end else if (u3_move) begin
      append_valid <= u3_mask;
    end else begin
      append_valid <= append_valid & ~append_ready;
    end
  end

endmodule
