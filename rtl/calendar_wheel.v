// Calendar wheel of one subscriber class. Each slot keeps a list of pending
// instruments sorted by release tick, with its head, tail, head release and a
// nonempty flag in flops and the next pointers in the link SRAM (row =
// instrument). The cursor follows the time base one tick a cycle and offers
// the head of its slot while that head is due; popping a head that has others
// behind it reads the next head from the link SRAM in the following cycle.
module calendar_wheel #(
  parameter WHEEL_SLOTS = 64,
  parameter SLOT_BITS   = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [15:0] now,
  input  wire        clear_busy,

  input  wire        append_valid,
  input  wire [7:0]  append_inst,
  input  wire [15:0] append_release,
  output wire        append_ready,

  input  wire        staged_valid,
  input  wire [15:0] staged_release,

  output reg         offer_valid,
  output reg  [7:0]  offer_inst,
  output reg  [15:0] offer_release,
  input  wire        pop
);

  localparam FLAG_GROUPS = WHEEL_SLOTS / 32;
  localparam LAP_BITS = 16 - SLOT_BITS;

  reg  [15:0]                     cursor;
  reg                             refilling;
  wire [WHEEL_SLOTS-1:0]          nonempty;
  wire [8*WHEEL_SLOTS-1:0]        slot_head;
  wire [8*WHEEL_SLOTS-1:0]        slot_tail;
  wire [LAP_BITS*WHEEL_SLOTS-1:0] slot_lap;

  // The spare bits of a link row and the slot bits of its release are not read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0]                     link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Cursor slot
  wire [SLOT_BITS-1:0] cursor_slot = cursor[SLOT_BITS-1:0];
  wire [7:0]           cursor_head = slot_head[8*cursor_slot +: 8];
  wire [7:0]           cursor_tail = slot_tail[8*cursor_slot +: 8];
  wire [15:0]          cursor_release = {slot_lap[LAP_BITS*cursor_slot +: LAP_BITS], cursor_slot};
  wire                 cursor_nonempty = nonempty[cursor_slot];
  wire                 cursor_multiple = cursor_tail != cursor_head;

  // A head is due unless its release lies 1 to WHEEL_SLOTS-1 ticks ahead
  wire [15:0] release_ahead = cursor_release - now;
  wire        cursor_due = (release_ahead[15:SLOT_BITS] != 0) | (release_ahead[SLOT_BITS-1:0] == 0);

  // Append slot
  wire [SLOT_BITS-1:0] append_slot = append_release[SLOT_BITS-1:0];
  wire [7:0]           append_tail = slot_tail[8*append_slot +: 8];
  wire                 append_nonempty = nonempty[append_slot];

  // Instruments are unique within a wheel, so a tail equal to the popped head
  // means the append meets a pop of the only entry of its slot. The append
  // then starts a new list (bypass).
  wire link_read = pop & cursor_multiple;
  wire append_joins = append_nonempty & ~(pop & (append_tail == offer_inst));
  wire link_write = append_valid & append_ready & append_joins;
  wire append_starts = append_valid & append_ready & ~append_joins;

  // An append waits while a pop reads the link SRAM, or while a refill holds
  // the head bus and the append would start a list
  assign append_ready = ~(link_read & append_joins) & ~(refilling & ~append_joins);

  // Link SRAM
  sram_256x34 u_links (
    .clk          (clk),
    .enable       (link_read | link_write),
    .write_enable (link_write),
    .address      (link_read ? offer_inst : append_tail),
    .write_data   ({10'b0, append_inst, append_release}),
    .read_data    (link_read_data)
  );

  // Head bus shared by all slots
  wire [7:0]  head_bus_inst = refilling ? link_read_data[23:16] : append_inst;
  wire [LAP_BITS-1:0] head_bus_lap = refilling ? link_read_data[15:SLOT_BITS] : append_release[15:SLOT_BITS];

  // Slot registers. A head release keeps only its lap bits, since its low
  // bits are the slot number.
  wire [WHEEL_SLOTS-1:0] head_load;
  wire [WHEEL_SLOTS-1:0] tail_load;
  wire [WHEEL_SLOTS-1:0] slot_emptied;

  genvar slot;
  generate
    for (slot = 0; slot < WHEEL_SLOTS; slot = slot + 1) begin : g_slot
      wire                at_cursor = cursor_slot == slot;
      wire                at_append = append_slot == slot;
      wire                head_clk;
      wire                tail_clk;
      reg  [7:0]          head_inst;
      reg  [LAP_BITS-1:0] head_lap;
      reg  [7:0]          tail_inst;

      assign head_load[slot] = (refilling & at_cursor) | (append_starts & at_append);
      assign tail_load[slot] = append_valid & append_ready & at_append;
      assign slot_emptied[slot] = pop & ~cursor_multiple & at_cursor;

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load[slot]),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
      );

      clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load[slot]),
        .test_enable (test_enable),
        .gated_clk   (tail_clk)
      );

      always @(posedge head_clk) begin
        head_inst <= head_bus_inst;
        head_lap <= head_bus_lap;
      end

      always @(posedge tail_clk) begin
        tail_inst <= append_inst;
      end

      assign slot_head[8*slot +: 8] = head_inst;
      assign slot_lap[LAP_BITS*slot +: LAP_BITS] = head_lap;
      assign slot_tail[8*slot +: 8] = tail_inst;
    end
  endgenerate

  // Nonempty flags, gated in groups of 32
  genvar group;
  generate
    for (group = 0; group < FLAG_GROUPS; group = group + 1) begin : g_flags
      wire [31:0] appended = tail_load[32*group +: 32];
      wire [31:0] emptied = slot_emptied[32*group +: 32];
      wire        flags_clk;
      reg  [31:0] flags;

      clock_gate u_flag_gate (
        .clk         (clk),
        .enable      ((|appended) | (|emptied) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (flags_clk)
      );

      always @(posedge flags_clk) begin
        if (!rst_n) begin
          flags <= 32'b0;
        end else begin
          flags <= appended | (flags & ~emptied);
        end
      end

      assign nonempty[32*group +: 32] = flags;
    end
  endgenerate

  // Head refill follows a pop that leaves entries behind
  always @(posedge clk) begin
    if (!rst_n) begin
      refilling <= 1'b0;
    end else begin
      refilling <= link_read;
    end
  end

  // Offer
  always @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= cursor_nonempty & cursor_due & ~refilling & ~pop;
    end
  end

  always @(posedge clk) begin
    offer_inst <= cursor_head;
    offer_release <= cursor_release;
  end

  // Cursor holds while an append for its tick is staged or waiting
  wire cursor_held = (staged_valid & (staged_release == cursor)) | (append_valid & (append_release == cursor));
  wire cursor_advance = (cursor != now) & ~(cursor_nonempty & cursor_due) & ~refilling & ~pop & ~cursor_held;

  always @(posedge clk) begin
    if (clear_busy) begin
      cursor <= now;
    end else if (cursor_advance) begin
      cursor <= cursor + 16'd1;
    end
  end

endmodule
