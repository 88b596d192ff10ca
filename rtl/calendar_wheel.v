// Calendar wheel of one subscriber class. Each slot keeps a list of pending
// instruments sorted by release tick, with its head, tail, head release and a
// nonempty flag in flops and the next pointers in the link SRAM (row =
// instrument). A flag per slot marks a head whose release still lies ahead of
// now, so the slots with a due head are known in every cycle. A search finds
// the one whose tick is oldest counting from now+1, taking in an append under
// way, and the cursor follows it. The cursor's head is offered once the search
// has found it first, and stays offered until its pop.
module calendar_wheel #(
  parameter WHEEL_SLOTS = 64,
  parameter SLOT_BITS   = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [15:0] now,
  input  wire [WHEEL_SLOTS-1:0] slots_after_now,
  input  wire [WHEEL_SLOTS-1:0] slots_reached,
  input  wire        clear_busy,

  input  wire        append_valid,
  input  wire [7:0]  append_inst,
  input  wire [15:0] append_release,
  output wire        append_ready,

  output reg         offer_valid,
  output reg  [7:0]  offer_inst,
  output reg  [15:0] offer_release,
  input  wire        pop
);

  localparam FLAG_GROUPS = WHEEL_SLOTS / 32;
  localparam LAP_BITS = 16 - SLOT_BITS;

  reg  [SLOT_BITS-1:0]            cursor;
  reg                             refilling;
  wire [WHEEL_SLOTS-1:0]          nonempty;
  wire [WHEEL_SLOTS-1:0]          ahead;
  wire [8*WHEEL_SLOTS-1:0]        slot_head;
  wire [8*WHEEL_SLOTS-1:0]        slot_tail;
  wire [LAP_BITS*WHEEL_SLOTS-1:0] slot_lap;

  // The spare bits of a link row and the slot bits of its release are not read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0]                     link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Cursor slot
  wire [SLOT_BITS-1:0] cursor_slot = cursor;
  wire [7:0]           cursor_head = slot_head[8*cursor_slot +: 8];
  wire [7:0]           cursor_tail = slot_tail[8*cursor_slot +: 8];
  wire [15:0]          cursor_release = {slot_lap[LAP_BITS*cursor_slot +: LAP_BITS], cursor_slot};
  wire                 cursor_nonempty = nonempty[cursor_slot];
  wire                 cursor_multiple = cursor_tail != cursor_head;

  // A release lies 1 to WHEEL_SLOTS-1 ticks ahead of now when it is in now's
  // lap after now's slot, or in the next lap before it
  wire [LAP_BITS-1:0]  now_lap = now[15:SLOT_BITS];
  wire [LAP_BITS-1:0]  next_lap = now_lap + 1'b1;
  wire [SLOT_BITS-1:0] now_slot = now[SLOT_BITS-1:0];

  function lies_ahead;
    input [15:0] tick;
    begin
      lies_ahead = ((tick[15:SLOT_BITS] == now_lap) & (tick[SLOT_BITS-1:0] > now_slot)) |
                   ((tick[15:SLOT_BITS] == next_lap) & (tick[SLOT_BITS-1:0] < now_slot));
    end
  endfunction

  // A head is due unless its release lies ahead
  wire cursor_due = ~lies_ahead(cursor_release);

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
  wire [15:0] head_bus_release = refilling ? link_read_data[15:0] : append_release;
  wire [LAP_BITS-1:0] head_bus_lap = head_bus_release[15:SLOT_BITS];
  wire        head_bus_ahead = lies_ahead(head_bus_release);

  // An append under way whose release is not ahead of now
  wire append_due = append_valid & ~lies_ahead(append_release);

  // Slot registers. A head release keeps only its lap bits, since its low
  // bits are the slot number.
  wire [WHEEL_SLOTS-1:0] head_load;
  wire [WHEEL_SLOTS-1:0] tail_load;
  wire [WHEEL_SLOTS-1:0] slot_emptied;
  wire [WHEEL_SLOTS-1:0] appending;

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
      assign appending[slot] = append_due & at_append;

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

  // Head release still ahead of now, per slot. It is set when a head is
  // loaded ahead of now, and cleared when now reaches the slot's tick. A head
  // that has waited nearly a wrap reads as ahead again, so a cursor that
  // finds its head not due also sets the flag, one cycle later. A pop in that
  // cycle cancels it, since an append could start a new head there.
  reg                 found_ahead;
  reg [SLOT_BITS-1:0] found_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      found_ahead <= 1'b0;
    end else begin
      found_ahead <= cursor_nonempty & ~cursor_due & ~refilling & ~pop;
    end
  end

  always @(posedge clk) begin
    found_slot <= cursor_slot;
  end

  generate
    for (group = 0; group < FLAG_GROUPS; group = group + 1) begin : g_ahead
      wire [31:0] loaded = head_load[32*group +: 32];
      wire [31:0] reached = slots_reached[32*group +: 32];
      wire [31:0] found;
      wire        ahead_clk;
      reg  [31:0] flags;

      for (slot = 0; slot < 32; slot = slot + 1) begin : g_found
        assign found[slot] = found_ahead & (found_slot == 32 * group + slot);
      end

      clock_gate u_ahead_gate (
        .clk         (clk),
        .enable      ((|loaded) | (|(flags & reached)) | (|found) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (ahead_clk)
      );

      always @(posedge ahead_clk) begin
        if (!rst_n) begin
          flags <= 32'b0;
        end else begin
          flags <= (loaded & {32{head_bus_ahead}}) | (~loaded & (flags | found) & ~reached);
        end
      end

      assign ahead[32*group +: 32] = flags;
    end
  endgenerate

  // Slots with a due head. An append under way whose release is not ahead
  // of now counts as due in its slot, since it reaches the wheel a cycle
  // after its release was taken and may be older than every head.
  wire [WHEEL_SLOTS-1:0] candidates = (nonempty & ~(ahead & ~slots_reached)) | appending;

  // First candidate counting from the slot of now+1, the oldest tick a due
  // head can have while the class keeps up. The low half of the search holds
  // the slots after now's and the high half all slots, so the lowest set bit
  // is that candidate.
  localparam SEARCH = 2 * WHEEL_SLOTS;
  localparam INDEX_BITS = SLOT_BITS + 1;

  wire [SEARCH-1:0]                       search_bits = {candidates, candidates & slots_after_now};
  wire [2*SEARCH-1:1]                     node_any;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [INDEX_BITS*2*SEARCH-1:INDEX_BITS] node_index;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar node;
  generate
    for (node = 1; node < 2 * SEARCH; node = node + 1) begin : g_search
      if (node >= SEARCH) begin : g_leaf
        /* verilator lint_off UNUSEDSIGNAL */
        wire [31:0] position = node - SEARCH;
        /* verilator lint_on UNUSEDSIGNAL */

        assign node_any[node] = search_bits[node - SEARCH];
        assign node_index[INDEX_BITS*node +: INDEX_BITS] = position[INDEX_BITS-1:0];
      end else begin : g_pair
        assign node_any[node] = node_any[2*node] | node_any[2*node+1];
        assign node_index[INDEX_BITS*node +: INDEX_BITS] = node_any[2*node] ?
          node_index[INDEX_BITS*(2*node) +: INDEX_BITS] : node_index[INDEX_BITS*(2*node+1) +: INDEX_BITS];
      end
    end
  endgenerate

  wire                 search_found = node_any[1];
  wire [SLOT_BITS-1:0] search_slot = node_index[INDEX_BITS +: SLOT_BITS];
  wire                 search_agrees = search_found & (search_slot == cursor_slot);

  // Cursor placed by the last cycle's search on flags that were current for
  // its slot. Nothing older than its head can appear in one cycle, since new
  // releases are at least the last cycle's now. A search in a refill cycle
  // ranks the cursor's slot by the popped head, so it places nothing there:
  // the refilled head waits for a search that sees it.
  reg placed;

  // Offer. A head is offered once a search that saw it has found it first,
  // in this cycle or the last, so a head that became due in place, or was
  // appended or refilled where the cursor stands, waits for any older head. An offer
  // then stands while its head reads as due, whatever the search finds,
  // because entries overdue by WHEEL_SLOTS ticks or more move the search on
  // as now advances.
  wire cursor_ready = cursor_nonempty & cursor_due & ~refilling;
  wire offer_placed = cursor_ready & placed;

  always @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= cursor_ready & ~pop & (offer_valid | placed | search_agrees);
    end
  end

  always @(posedge clk) begin
    offer_inst <= cursor_head;
    offer_release <= cursor_release;
  end

  // The cursor follows the search, except while its head is offered or
  // about to be
  wire cursor_move = search_found & ~offer_valid & ~offer_placed;

  always @(posedge clk) begin
    if (clear_busy) begin
      cursor <= {SLOT_BITS{1'b0}};
    end else if (cursor_move) begin
      cursor <= search_slot;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      placed <= 1'b0;
    end else begin
      placed <= cursor_move & ~clear_busy & ~(refilling & search_agrees);
    end
  end

endmodule
