`timescale 1ns/1ps
// Self-checking testbench of the slice, one scenario per +test=NAME
module mdp_slice_tb;

  localparam [31:0] TICK_BASE = 32'h0010_0000;

  localparam [1:0] OP_IDLE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;
  localparam [1:0] OP_RESERVED = 2'd3;
  localparam [1:0] STATUS_NONE = 2'd0;
  localparam [1:0] STATUS_DONE = 2'd1;
  localparam [1:0] STATUS_BUSY = 2'd2;
  localparam [1:0] STATUS_ERROR = 2'd3;

  localparam [14:0] ADDRESS_ID = 15'h0000;
  localparam [14:0] ADDRESS_PARAMS = 15'h0001;
  localparam [14:0] ADDRESS_STATUS = 15'h0002;
  localparam [14:0] ADDRESS_INTERVAL = 15'h1000;
  localparam [14:0] ADDRESS_SUBSCRIBE = 15'h1100;
  localparam [14:0] ADDRESS_SEQUENCE = 15'h1200;

  localparam [255:0] ALL_INSTRUMENTS = {256{1'b1}};

  // Ports
  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  // Set at the first core_clk edge that samples core_rst_n high. Before it,
  // since power-up, the ports have no defined value (the reset reaches them
  // through its synchronizer), so no transfer is judged.
  reg          core_reset_done = 1'b0;
  // The same for ring_clk and ring_rst_n.
  reg          ring_reset_done = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ingest_valid = 1'b0;
  reg  [63:0]  ingest_data = 64'd0;
  wire         ingest_ready;
  wire         egress_valid;
  wire         egress_first;
  wire         egress_last;
  wire [255:0] egress_data;
  reg          egress_ready = 1'b0;
  wire [15:0]  time_base;
  reg          ring_in_valid = 1'b0;
  reg  [39:0]  ring_in_data = 40'd0;
  wire         ring_out_valid;
  wire [39:0]  ring_out_data;
  wire [15:0]  scan_out;

  mdp_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ingest_valid   (ingest_valid),
    .ingest_data    (ingest_data),
    .ingest_ready   (ingest_ready),
    .egress_valid   (egress_valid),
    .egress_first   (egress_first),
    .egress_last    (egress_last),
    .egress_data    (egress_data),
    .egress_ready   (egress_ready),
    .time_base      (time_base),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  mdp_model model ();

  string  test_name = "workload";
  integer seed = 1;
  real    core_period = 1.176;
  real    core_skew = 0.294;
  integer errors = 0;
  integer wheel_slots = 64;
  integer interval_mask = 63;
  reg [31:0] cycle = 32'd0;

  always @(posedge core_clk)
    cycle <= cycle + 32'd1;

  task automatic check_failed(input string message);
    errors = errors + 1;
    if (errors <= 25)
      $display("check failed at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    core_skew = core_period / 4.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #2.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Every input of the slice changes a quarter period after the clock
  // edge. Flops behind clock gates see their clock a delta later than the
  // bench, and an input driven at the edge itself would race them.

  // Time base, one tick every tick_period core cycles (0 holds it). Steps
  // and loads are requested through counters so that one process drives it.
  reg [31:0] tick = TICK_BASE;
  reg [31:0] tick_load = TICK_BASE;
  integer    tick_period = 0;
  integer    tick_count = 0;
  integer    steps_requested = 0;
  integer    steps_done = 0;
  integer    loads_requested = 0;
  integer    loads_done = 0;

  // Random steps: one tick in 45% of cycles, 1,000 or 2,000 ticks in 1%.
  // A large step is left out where it would advance the time base by 2^15
  // ticks or more within 4,096 cycles.
  localparam integer TICK_WINDOW = 4096;
  reg        tick_random = 1'b0;
  reg [31:0] tick_history [0:TICK_WINDOW-1];
  reg [31:0] random_start_cycle = 32'd0;
  reg [31:0] random_start_tick = 32'd0;

  assign time_base = tick[15:0];

  always @(posedge core_clk) begin
    model.note_time(tick, cycle);
    tick_history[cycle % TICK_WINDOW] <= tick;
  end

  task automatic start_random_ticks;
    random_start_cycle = cycle;
    random_start_tick = tick;
    tick_period = 0;
    tick_random = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (loads_requested != loads_done) begin
      tick <= #(core_skew) tick_load;
      loads_done <= loads_requested;
      tick_count <= 0;
    end
    else if (steps_requested != steps_done) begin
      tick <= #(core_skew) tick + 32'd1;
      steps_done <= steps_done + 1;
    end
    else if (tick_random) begin : random_step
      integer    roll;
      reg [31:0] step;
      reg [31:0] window_start;
      roll = $urandom % 100;
      step = 32'd0;
      if (roll < 45)
        step = 32'd1;
      else if (roll == 45)
        step = ($urandom % 2 == 0) ? 32'd1000 : 32'd2000;
      if (cycle + 1 - random_start_cycle >= TICK_WINDOW)
        window_start = tick_history[(cycle + 1) % TICK_WINDOW];
      else
        window_start = random_start_tick;
      if (tick + step - window_start >= 32'h8000)
        step = 32'd0;
      tick <= #(core_skew) tick + step;
    end
    else if (tick_period > 0) begin
      if (tick_count + 1 >= tick_period) begin
        tick <= #(core_skew) tick + 32'd1;
        tick_count <= 0;
      end
      else
        tick_count <= tick_count + 1;
    end
  end

  // Ingest source
  integer      source_mode = 0;          // 0 hold, 1 four in five cycles, 2 every cycle, 3 one in source_gap, 4 half at random
  integer      source_gap = 20;
  integer      source_credit = 0;
  integer      source_phase = 0;
  integer      generator = 0;            // 0 queue only, 1 random, 2 bursty
  integer      traffic_low = 0;
  integer      traffic_high = 255;
  logic [63:0] update_queue [$];
  reg   [31:0] price_serial = 32'd1;
  integer      accepted_updates = 0;
  reg   [31:0] last_accept_cycle = 32'd0;
  reg   [31:0] last_accept_tick = 32'd0;

  function automatic [63:0] make_update(input integer instrument, input integer bank,
                                        input [31:0] price, input [19:0] quantity);
    make_update = {instrument[7:0], bank[3:0], price, quantity};
  endfunction

  task automatic random_update(output reg [63:0] data);
    integer instrument;
    instrument = traffic_low + ($urandom % (traffic_high - traffic_low + 1));
    data = make_update(instrument, $urandom % 16, price_serial, $urandom);
    price_serial = price_serial + 32'd1;
  endtask

  // Bursty load. Each 640-cycle round first sends 128 updates to idle
  // instruments and then only to instruments of that burst still owed.
  integer bursty_origin = 0;
  integer bursty_round = -1;
  integer burst_taken = 0;
  integer burst_list [0:127];
  integer burst_not_idle = 0;
  integer pending_misses = 0;

  task automatic bursty_update(output reg [63:0] data);
    integer elapsed;
    integer round;
    integer frame;
    integer found;
    integer start;
    integer j;
    integer low;
    integer instrument;
    reg     listed [0:255];
    elapsed = cycle - bursty_origin;
    round = elapsed / 640;
    frame = (elapsed % 640) / 5;
    if (round != bursty_round) begin
      bursty_round = round;
      burst_taken = 0;
      found = 0;
      start = (round % 2) * 128;
      for (j = 0; j < 256; j = j + 1)
        listed[j] = 1'b0;
      for (j = 0; j < 256 && found < 128; j = j + 1) begin
        instrument = (start + j) % 256;
        if (!model.owed(instrument, 1)) begin
          burst_list[found] = instrument;
          listed[instrument] = 1'b1;
          found = found + 1;
        end
      end
      for (j = 0; found < 128; j = j + 1) begin
        instrument = (start + j) % 256;
        if (!listed[instrument]) begin
          burst_list[found] = instrument;
          listed[instrument] = 1'b1;
          found = found + 1;
          if (round > 0)
            burst_not_idle = burst_not_idle + 1;
        end
      end
    end
    if (burst_taken < 128) begin
      instrument = burst_list[burst_taken];
      burst_taken = burst_taken + 1;
    end
    else begin
      found = -1;
      low = (frame < 120) ? frame : 120;
      for (j = 0; j < 6 && found < 0; j = j + 1) begin
        instrument = burst_list[low + ($urandom % (128 - low))];
        if (model.owed(instrument, 1))
          found = instrument;
      end
      start = $urandom % 256;
      for (j = 0; j < 256 && found < 0; j = j + 1)
        if (model.owed((start + j) % 256, 1))
          found = (start + j) % 256;
      if (found < 0) begin
        found = burst_list[127];
        pending_misses = pending_misses + 1;
      end
      instrument = found;
    end
    data = make_update(instrument, $urandom % 16, price_serial, $urandom);
    price_serial = price_serial + 32'd1;
  endtask

  task automatic next_update(output reg have, output reg [63:0] data);
    have = 1'b0;
    data = 64'd0;
    if (update_queue.size() != 0) begin
      data = update_queue.pop_front();
      have = 1'b1;
    end
    else if (generator == 1) begin
      random_update(data);
      have = 1'b1;
    end
    else if (generator == 2) begin
      bursty_update(data);
      have = 1'b1;
    end
  endtask

  always @(posedge core_clk) begin : ingest_source
    reg        have;
    reg [63:0] data;
    if (ingest_valid && ingest_ready && (core_reset_done || core_rst_n)) begin
      model.apply_update(ingest_data, tick, cycle);
      accepted_updates = accepted_updates + 1;
      last_accept_cycle = cycle;
      last_accept_tick = tick;
    end

    case (source_mode)
      1: begin
        if (source_phase != 4 && source_credit < 8)
          source_credit = source_credit + 1;
        source_phase = (source_phase + 1) % 5;
      end
      2: source_credit = 1;
      4: source_credit = $urandom % 2;
      3: begin
        if (source_phase == 0)
          source_credit = 1;
        source_phase = (source_phase + 1) % source_gap;
      end
      default: source_credit = 0;
    endcase

    // A presented update stays until it is taken
    if (!ingest_valid || ingest_ready) begin
      have = 1'b0;
      data = 64'd0;
      if (source_credit > 0)
        next_update(have, data);
      if (have) begin
        ingest_valid <= #(core_skew) 1'b1;
        ingest_data <= #(core_skew) data;
        source_credit = source_credit - 1;
      end
      else
        ingest_valid <= #(core_skew) 1'b0;
    end
  end

  // Egress monitor and egress_ready
  integer       ready_mode = 0;          // 0 high, 1 random, 2 low, 3 hold plan
  integer       ready_percent = 100;
  integer       hold_beat [0:63];
  integer       hold_length [0:63];
  integer       hold_size = 0;
  integer       hold_next = 0;
  integer       hold_left = 0;
  integer       beat_index = 0;
  integer       beats_seen = 0;
  integer       snapshots_seen = 0;
  integer       headers_seen = 0;
  reg [31:0]    header_log [0:63];
  integer       cut_snapshots = 0;
  integer       egress_reset_edges = 0;
  reg [255:0]   snapshot_header = 256'd0;
  reg [1023:0]  snapshot_data = 1024'd0;
  reg [31:0]    header_cycle = 32'd0;
  reg           previous_valid = 1'b0;
  reg           previous_ready = 1'b0;
  reg           previous_first = 1'b0;
  reg           previous_last = 1'b0;
  reg [255:0]   previous_data = 256'd0;
  reg           previous_reset = 1'b1;
  integer       pair_snapshots [0:1023];
  reg [15:0]    pair_release [0:1023];
  reg [15:0]    pair_publish [0:1023];
  reg [31:0]    pair_cycle [0:1023];
  reg           order_record = 1'b0;
  integer       order_count = 0;
  reg [1:0]     order_class [0:255];
  reg [7:0]     order_instrument [0:255];
  reg [31:0]    order_cycle [0:255];

  initial begin : clear_pairs
    integer pair;
    for (pair = 0; pair < 1024; pair = pair + 1)
      pair_snapshots[pair] = 0;
  end

  always @(posedge core_clk) begin : egress_side
    integer pair;
    reg     transfer;
    transfer = egress_valid && egress_ready;

    if (!core_rst_n)
      egress_reset_edges = egress_reset_edges + 1;
    else
      egress_reset_edges = 0;

    // A beat that was not taken stays, unchanged
    if (previous_valid && !previous_ready && !previous_reset && core_rst_n) begin
      if (!egress_valid)
        check_failed("egress_valid fell before its beat was taken");
      else if (egress_data != previous_data || egress_first != previous_first ||
               egress_last != previous_last)
        check_failed("egress beat changed while egress_ready was low");
    end
    previous_valid = egress_valid;
    previous_ready = egress_ready;
    previous_first = egress_first;
    previous_last = egress_last;
    previous_data = egress_data;
    previous_reset = !core_rst_n;

    if (transfer && (core_reset_done || core_rst_n)) begin
      beats_seen = beats_seen + 1;
      if (beat_index != 0 && egress_first) begin
        check_failed($sformatf("egress_first on data beat %0d", beat_index - 1));
        beat_index = 0;
      end
      if (beat_index == 0) begin
        if (!egress_first)
          check_failed("first beat of a snapshot without egress_first");
        if (egress_last)
          check_failed("egress_last on a header beat");
        snapshot_header = egress_data;
        header_cycle = cycle;
        header_log[headers_seen % 64] = cycle;
        headers_seen = headers_seen + 1;
        model.note_header(egress_data, tick, cycle);
        if (order_record && order_count < 256) begin
          order_class[order_count] = egress_data[9:8];
          order_instrument[order_count] = egress_data[7:0];
          order_cycle[order_count] = cycle;
          order_count = order_count + 1;
        end
        beat_index = 1;
      end
      else begin
        if (egress_last != (beat_index == 4))
          check_failed($sformatf("egress_last is %0d on data beat %0d", egress_last, beat_index - 1));
        snapshot_data[256 * (beat_index - 1) +: 256] = egress_data;
        if (beat_index == 4) begin
          model.note_snapshot(snapshot_header, snapshot_data, tick, cycle);
          snapshots_seen = snapshots_seen + 1;
          pair = snapshot_header[7:0] * 4 + snapshot_header[9:8];
          pair_snapshots[pair] = pair_snapshots[pair] + 1;
          pair_release[pair] = snapshot_header[31:16];
          pair_publish[pair] = snapshot_header[47:32];
          pair_cycle[pair] = header_cycle;
          beat_index = 0;
        end
        else
          beat_index = beat_index + 1;
      end
    end

    // A snapshot cut by core reset is never finished
    if (egress_reset_edges >= 3 && beat_index != 0) begin
      cut_snapshots = cut_snapshots + 1;
      beat_index = 0;
    end

    case (ready_mode)
      1: egress_ready <= #(core_skew) ($urandom % 100) < ready_percent;
      2: egress_ready <= #(core_skew) 1'b0;
      3: begin
        if (hold_left > 0) begin
          hold_left = hold_left - 1;
          egress_ready <= #(core_skew) 1'b0;
        end
        else if (hold_next < hold_size && beat_index == hold_beat[hold_next]) begin
          hold_left = hold_length[hold_next] - 1;
          hold_next = hold_next + 1;
          egress_ready <= #(core_skew) 1'b0;
        end
        else
          egress_ready <= #(core_skew) 1'b1;
      end
      default: egress_ready <= #(core_skew) 1'b1;
    endcase
  end

  // No transfer while the core is in reset or clear pass. With edge A the
  // first edge that samples core_rst_n low, the ports may still transfer at
  // A and A+1, and with B the first that samples it high, none before B+256.
  integer core_low_edges = 0;
  integer core_high_edges = 1000000;

  always @(posedge core_clk) begin : core_reset_watch
    if (core_rst_n)
      core_reset_done = 1'b1;
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end
    else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges = core_high_edges + 1;
    end
    if ((!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 256)) begin
      if (ingest_ready)
        check_failed("ingest_ready high during core reset or clear pass");
      if (egress_valid)
        check_failed("egress_valid high during core reset or clear pass");
    end
    if (core_rst_n && core_high_edges == 263 && !ingest_ready)
      check_failed("ingest_ready still low 262 edges after core reset");
  end

  // Ring monitor. A frame sampled by the node at one edge leaves at the
  // next. Edge R is the first edge with ring_rst_n low and Q the first with
  // it high again. Frames sampled up to R and from Q+2 on are forwarded,
  // and ring_out_valid is low from R+1 until the node leaves reset.
  integer     ring_low_edges = 0;
  integer     ring_high_edges = 1000000;
  reg         sampled_valid = 1'b0;
  reg         sampled_required = 1'b0;
  reg [39:0]  sampled_frame = 40'd0;
  integer     frames_forwarded = 0;

  function automatic string frame_text(input [39:0] frame);
    frame_text = $sformatf("hop %0d op %0d status %0d address %h data %h",
                           frame[39:35], frame[34:33], frame[32:31], frame[30:16], frame[15:0]);
  endfunction

  task automatic check_forward(input [39:0] frame, input [39:0] response);
    if (frame[39:35] != 5'd0) begin
      if (response != {frame[39:35] - 5'd1, frame[34:0]})
        check_failed({"frame for a later node: ", frame_text(frame), " came back as ", frame_text(response)});
    end
    else if (frame[34:33] == OP_IDLE || frame[32:31] != STATUS_NONE) begin
      if (response != frame)
        check_failed({"frame not for this node: ", frame_text(frame), " came back as ", frame_text(response)});
    end
    else begin
      if (response[39:35] != 5'd0 || response[34:33] != frame[34:33] ||
          response[30:16] != frame[30:16] || response[32:31] == STATUS_NONE)
        check_failed({"served frame ", frame_text(frame), " came back as ", frame_text(response)});
      if (frame[34:33] == OP_WRITE && response[15:0] != frame[15:0])
        check_failed({"write changed its data field: ", frame_text(response)});
      if (frame[34:33] == OP_RESERVED && response[32:31] != STATUS_ERROR)
        check_failed({"reserved operation not answered with error: ", frame_text(response)});
    end
  endtask

  always @(posedge ring_clk) begin : ring_watch
    if (ring_rst_n)
      ring_reset_done = 1'b1;
    if (!ring_rst_n) begin
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
    end
    else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges = ring_high_edges + 1;
    end

    if (ring_out_valid) begin
      // Before the first reset has ended, since power-up, the output register
      // holds no frame: only the reset rule below applies.
      if (ring_reset_done) begin
        frames_forwarded = frames_forwarded + 1;
        if (!sampled_valid)
          check_failed({"ring_out_valid with no frame to forward: ", frame_text(ring_out_data)});
        else
          check_forward(sampled_frame, ring_out_data);
      end
      if ((!ring_rst_n && ring_low_edges >= 3) || (ring_rst_n && ring_high_edges <= 2))
        check_failed("ring_out_valid high during ring reset");
    end
    else if (sampled_valid && sampled_required)
      check_failed({"frame not forwarded: ", frame_text(sampled_frame)});

    sampled_valid = ring_in_valid;
    sampled_frame = ring_in_data;
    sampled_required = ring_rst_n ? ring_high_edges >= 3 : ring_low_edges <= 1;
  end

  // Ring master, one frame at a time and the same frame again while busy.
  // Another access's held result can keep a frame busy for 256 ring
  // cycles before the access even starts, so the budget is set above that.
  localparam integer RING_BUDGET = 256 + 64;

  reg     ring_master_abort = 1'b0;
  integer ring_drops = 0;
  integer ring_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic ring_access(input [1:0] op, input [14:0] address, input [15:0] data,
                             output reg [1:0] status, output reg [15:0] value);
    integer tries;
    integer first_cycle;
    reg     finished;
    tries = 0;
    finished = 1'b0;
    status = STATUS_NONE;
    value = 16'd0;
    @(posedge ring_clk);
    first_cycle = ring_cycle;
    while (!finished) begin
      ring_in_valid <= #1.0 1'b1;
      ring_in_data <= #1.0 {5'd0, op, STATUS_NONE, address, data};
      @(posedge ring_clk);
      ring_in_valid <= #1.0 1'b0;
      @(posedge ring_clk);
      tries = tries + 1;
      if (ring_out_valid) begin
        status = ring_out_data[32:31];
        value = ring_out_data[15:0];
        if (status != STATUS_BUSY)
          finished = 1'b1;
      end
      else
        ring_drops = ring_drops + 1;
      if (ring_master_abort && !finished) begin
        status = STATUS_NONE;
        finished = 1'b1;
      end
      else if (!finished && ring_cycle - first_cycle >= RING_BUDGET) begin
        check_failed($sformatf("ring access to %h still busy after %0d frames in %0d ring cycles", address, tries, ring_cycle - first_cycle));
        status = STATUS_NONE;
        finished = 1'b1;
      end
    end
  endtask

  task automatic ring_send(input [39:0] frame, output reg answered, output reg [39:0] response);
    @(posedge ring_clk);
    ring_in_valid <= #1.0 1'b1;
    ring_in_data <= #1.0 frame;
    @(posedge ring_clk);
    ring_in_valid <= #1.0 1'b0;
    @(posedge ring_clk);
    answered = ring_out_valid;
    response = ring_out_data;
  endtask

  // Frames for a later node in consecutive ring cycles
  task automatic ring_stream(input integer count);
    integer k;
    for (k = 0; k < count; k = k + 1) begin
      @(posedge ring_clk);
      ring_in_valid <= #1.0 1'b1;
      ring_in_data <= #1.0 {5'd2, OP_READ, STATUS_NONE, ADDRESS_ID, k[15:0]};
    end
    @(posedge ring_clk);
    ring_in_valid <= #1.0 1'b0;
  endtask

  task automatic expect_status(input [1:0] op, input [14:0] address, input [15:0] data,
                               input [1:0] expected, input string what);
    reg [1:0]  status;
    reg [15:0] value;
    ring_access(op, address, data, status, value);
    if (status != expected)
      check_failed($sformatf("%s: access to %h answered status %0d, expected %0d", what, address, status, expected));
  endtask

  task automatic read_register(input [14:0] address, output reg [15:0] value);
    reg [1:0] status;
    ring_access(OP_READ, address, 16'd0, status, value);
    if (status != STATUS_DONE)
      check_failed($sformatf("read of %h answered status %0d", address, status));
  endtask

  // Configuration registers as written. Entry c holds INTERVAL[c] and entry
  // 4 + 16c + w holds SUBSCRIBE[c][w].
  reg [15:0] config_value [0:67];

  function automatic [14:0] config_address(input integer entry);
    if (entry < 4)
      config_address = ADDRESS_INTERVAL + entry[14:0];
    else
      config_address = ADDRESS_SUBSCRIBE + entry[14:0] - 15'd4;
  endfunction

  function automatic integer config_entry(input [14:0] address);
    if (address >= ADDRESS_INTERVAL && address < ADDRESS_INTERVAL + 15'd4)
      config_entry = address - ADDRESS_INTERVAL;
    else if (address >= ADDRESS_SUBSCRIBE && address < ADDRESS_SUBSCRIBE + 15'd64)
      config_entry = address - ADDRESS_SUBSCRIBE + 4;
    else
      config_entry = -1;
  endfunction

  function automatic [15:0] config_mask(input integer entry);
    config_mask = (entry < 4) ? interval_mask[15:0] : 16'hFFFF;
  endfunction

  task automatic clear_config;
    integer entry;
    for (entry = 0; entry < 68; entry = entry + 1)
      config_value[entry] = 16'd0;
  endtask

  task automatic config_begin(input [14:0] address, input [15:0] value);
    integer entry;
    entry = config_entry(address);
    if (entry >= 0 && entry < 4)
      model.interval_begin(entry, value & config_mask(entry), tick);
    else if (entry >= 4)
      model.subscribe_begin((entry - 4) / 16, (entry - 4) % 16, value, cycle);
  endtask

  task automatic config_end(input [14:0] address, input [15:0] value);
    integer entry;
    entry = config_entry(address);
    if (entry >= 0 && entry < 4)
      model.interval_end(entry, value & config_mask(entry), tick);
    else if (entry >= 4)
      model.subscribe_end((entry - 4) / 16, (entry - 4) % 16, value, cycle);
    if (entry >= 0)
      config_value[entry] = value & config_mask(entry);
  endtask

  task automatic write_config(input [14:0] address, input [15:0] value);
    reg [1:0]  status;
    reg [15:0] echo;
    config_begin(address, value);
    ring_access(OP_WRITE, address, value, status, echo);
    if (status != STATUS_DONE)
      check_failed($sformatf("write of %h to %h answered status %0d", value, address, status));
    config_end(address, value);
  endtask

  task automatic set_interval(input integer class_number, input integer value);
    write_config(ADDRESS_INTERVAL + class_number[14:0], value[15:0] & interval_mask[15:0]);
  endtask

  task automatic subscribe(input integer class_number, input [255:0] mask);
    integer group;
    integer entry;
    for (group = 0; group < 16; group = group + 1) begin
      entry = 4 + 16 * class_number + group;
      if (mask[16 * group +: 16] != config_value[entry])
        write_config(config_address(entry), mask[16 * group +: 16]);
    end
  endtask

  task automatic check_config(input string label);
    integer    entry;
    reg [15:0] value;
    for (entry = 0; entry < 68; entry = entry + 1) begin
      read_register(config_address(entry), value);
      if (value != config_value[entry])
        check_failed($sformatf("%s: register %h reads %h, expected %h", label, config_address(entry), value, config_value[entry]));
    end
  endtask

  function automatic [255:0] instrument_range(input integer first, input integer last);
    integer i;
    instrument_range = 256'd0;
    for (i = first; i <= last; i = i + 1)
      instrument_range[i] = 1'b1;
  endfunction

  // Resets
  task automatic core_reset_release(input real phase);
    @(posedge core_clk);
    #(phase * core_period);
    core_rst_n = 1'b1;
    model.reset_core(tick);
    clear_config;
  endtask

  task automatic wait_clear;
    integer waited;
    waited = 0;
    @(negedge core_clk);
    while (!(core_rst_n && ingest_ready) && waited < 1000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!ingest_ready)
      check_failed("ingest_ready still low 1,000 cycles after core reset");
    model.clear_done(tick);
  endtask

  task automatic start_up(input [15:0] first_tick, input integer period);
    reg [15:0] value;
    tick_load = TICK_BASE + {16'd0, first_tick};
    loads_requested = loads_requested + 1;
    tick_period = period;
    clear_config;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    #(0.3 * core_period);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    model.reset_core(tick);
    wait_clear;

    read_register(ADDRESS_ID, value);
    if (value != 16'h4D44)
      check_failed($sformatf("ID reads %h", value));
    read_register(ADDRESS_PARAMS, value);
    wheel_slots = value[7:0];
    if (wheel_slots != 32 && wheel_slots != 64 && wheel_slots != 128) begin
      check_failed($sformatf("PARAMS gives %0d wheel slots", wheel_slots));
      wheel_slots = 64;
    end
    interval_mask = wheel_slots - 1;
    model.set_wheel_slots(wheel_slots);
    $display("%s: %0d wheel slots, core_clk period %0.3f ns, seed %0d", test_name, wheel_slots, core_period, seed);
  endtask

  // Waiting for the traffic to drain
  task automatic wait_idle(input integer limit, input string what);
    integer waited;
    waited = 0;
    @(negedge core_clk);
    while ((model.owed_total != 0 || ingest_valid || update_queue.size() != 0 || beat_index != 0) &&
           waited < limit) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      check_failed($sformatf("%s: %0d instrument-class pairs still owed a snapshot after %0d cycles", what, model.owed_total, limit));
  endtask

  task automatic drain(input integer limit);
    integer    compared;
    integer    c;
    reg [15:0] value;
    generator = 0;
    source_mode = 2;
    ready_mode = 0;
    if (tick_period == 0)
      tick_period = 4;
    wait_idle(limit, "drain");
    repeat (wheel_slots * tick_period + 300) @(negedge core_clk);
    model.check_drained(compared);
    for (c = 0; c < 4; c = c + 1) begin
      read_register(ADDRESS_SEQUENCE + c[14:0], value);
      if (value != model.sequence_next[c])
        check_failed($sformatf("SEQUENCE[%0d] reads %0d, %0d snapshots seen", c, value, model.sequence_next[c]));
    end
    $display("%s: drained, %0d instrument-class pairs equal the depth state", test_name, compared);
  endtask

  task automatic finish_run;
    model.report;
    $display("%s: %0d updates accepted, %0d snapshots, %0d cut by reset, %0d ring frames, %0d dropped",
             test_name, accepted_updates, snapshots_seen, cut_snapshots, frames_forwarded, ring_drops);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d bench and %0d model checks failed", test_name, errors, model.errors);
    $finish;
  endtask

  // Sustained load of four updates and one snapshot every five cycles
  task automatic run_workload;
    integer c;
    integer first_updates;
    integer first_beats;
    integer window;
    real    updates_rate;
    real    snapshots_rate;
    start_up(16'h0100, 4);
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, ALL_INSTRUMENTS);
    set_interval(1, 2);
    set_interval(2, 5);
    set_interval(3, 11);

    generator = 1;
    traffic_low = 0;
    traffic_high = 255;
    ready_mode = 0;
    source_mode = 1;
    repeat (3000) @(negedge core_clk);

    while (cycle % 5 != 0)
      @(negedge core_clk);
    window = 10000;
    first_updates = accepted_updates;
    first_beats = beats_seen;
    repeat (window) @(negedge core_clk);
    updates_rate = (accepted_updates - first_updates) * 1000.0 / window;
    snapshots_rate = (beats_seen - first_beats) * 1000.0 / (5.0 * window);
    $display("FIGURE updates_per_kcycle %0.1f", updates_rate);
    $display("FIGURE snapshots_per_kcycle %0.1f", snapshots_rate);
    if (updates_rate < 800.0)
      check_failed($sformatf("%0.1f updates per 1,000 cycles, at least 800 required", updates_rate));
    if (snapshots_rate < 200.0)
      check_failed($sformatf("%0.1f snapshots per 1,000 cycles, at least 200 required", snapshots_rate));
    drain(40000);
  endtask

  // The bursty load on top of a backlog of 128 entries, which keeps due
  // entries waiting, so every round must carry 128 snapshots. With one tick
  // every 32 cycles a round's new entries sit in the slots of its first five
  // or six ticks, and the later ticks queue nothing. With one tick a cycle
  // every append lands a tick or more behind now.
  task automatic sparse_slots_trial(input integer rounds, input integer period);
    integer i;
    integer k;
    integer round;
    integer first_headers;
    integer round_headers;
    integer waiting;
    integer fewest;
    integer serial;
    integer short_rounds;
    integer judged;
    string  first_short;
    generator = 0;
    source_mode = 2;
    ready_mode = 0;
    tick_period = period;
    for (i = 0; i < 128; i = i + 1)
      update_queue.push_back(make_update(128 + i, i % 16, price_serial + i, 20'hC0));
    price_serial = price_serial + 128;
    wait_accepted(accepted_updates + 128);

    @(negedge core_clk);
    bursty_origin = cycle;
    bursty_round = -1;
    source_phase = 0;
    source_credit = 0;
    generator = 2;
    source_mode = 1;
    short_rounds = 0;
    judged = 0;
    first_short = "";
    for (round = 0; round < rounds; round = round + 1) begin
      first_headers = headers_seen;
      fewest = 256;
      for (k = 0; k < 16; k = k + 1) begin
        repeat (40) @(negedge core_clk);
        waiting = 0;
        for (i = 0; i < 256; i = i + 1) begin
          serial = model.owed_first(i, 1);
          if (serial != 0 && cycle - model.update_cycle[serial] >= 400)
            waiting = waiting + 1;
        end
        if (waiting < fewest)
          fewest = waiting;
      end
      round_headers = headers_seen - first_headers;
      $display("%s: one tick in %0d cycles, round %0d: %0d snapshots, never fewer than %0d entries waiting 400 cycles or more",
               test_name, period, round, round_headers, fewest);
      // The first round fills the pipeline
      if (round > 0 && fewest > 0) begin
        judged = judged + 1;
        if (round_headers < 128) begin
          short_rounds = short_rounds + 1;
          if (short_rounds == 1)
            first_short = $sformatf("round %0d had %0d", round, round_headers);
        end
      end
    end
    generator = 0;
    source_mode = 2;
    tick_period = 4;
    if (judged < rounds - 1)
      check_failed($sformatf("bench: one tick in %0d cycles, only %0d of %0d rounds kept due entries waiting", period, judged, rounds - 1));
    if (short_rounds != 0)
      check_failed($sformatf("one tick in %0d cycles, %0d slots: %0d of %0d rounds carried fewer than 128 snapshots while due entries waited, %s",
                             period, wheel_slots, short_rounds, judged, first_short));
  endtask

  // Bursts of new entries that load the last-publish SRAM
  task automatic run_bursty;
    integer first_updates;
    integer round_updates;
    integer round;
    real    rate;
    start_up(16'h0200, 4);
    subscribe(1, ALL_INSTRUMENTS);

    // The first round starts with egress held, which leaves a backlog so
    // that later rounds always have owed instruments to conflate into
    @(negedge core_clk);
    bursty_origin = cycle;
    generator = 2;
    ready_mode = 2;
    source_mode = 1;
    repeat (320) @(negedge core_clk);
    ready_mode = 0;
    repeat (320) @(negedge core_clk);

    first_updates = accepted_updates;
    for (round = 2; round <= 6; round = round + 1) begin
      round_updates = accepted_updates;
      repeat (640) @(negedge core_clk);
      $display("%s: round %0d, %0d updates", test_name, round, accepted_updates - round_updates);
    end
    rate = (accepted_updates - first_updates) * 1000.0 / (5 * 640);
    $display("%s: %0.1f updates per 1,000 cycles over rounds 2 to 6, %0d burst targets not idle, %0d updates with no owed target",
             test_name, rate, burst_not_idle, pending_misses);
    if (rate < 800.0)
      check_failed($sformatf("bursty load: %0.1f updates per 1,000 cycles, at least 800 required", rate));
    drain(40000);
    sparse_slots_trial(6, 32);
    drain(40000);
    sparse_slots_trial(6, 1);
    drain(40000);
  endtask

  // Core reset alone, in mid-traffic and in the middle of a snapshot
  task automatic run_core_reset;
    integer    c;
    integer    i;
    integer    waited;
    integer    owed_before [0:3];
    integer    snapshots_before;
    integer    cut_before;
    reg [15:0] value;
    reg [1:0]  status;
    reg        seen_clearing;
    start_up(16'h0300, 3);
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, ALL_INSTRUMENTS);
    set_interval(1, 4);
    set_interval(2, 9);
    set_interval(3, 2);

    generator = 1;
    source_mode = 1;
    ready_mode = 1;
    ready_percent = 70;
    repeat (2500) @(negedge core_clk);

    for (c = 0; c < 4; c = c + 1) begin
      owed_before[c] = 0;
      for (i = 0; i < 256; i = i + 1)
        if (model.owed(i, c))
          owed_before[c] = owed_before[c] + 1;
    end
    $display("%s: owed before the reset per class: %0d %0d %0d %0d", test_name,
             owed_before[0], owed_before[1], owed_before[2], owed_before[3]);

    // Fall in the middle of a snapshot, with an update presented
    waited = 0;
    while (!(beat_index == 2 && egress_valid && ingest_valid) && waited < 3000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (waited >= 3000)
      check_failed("no snapshot in progress to cut");
    cut_before = cut_snapshots;
    #(0.13 * core_period);
    core_rst_n = 1'b0;
    if (!ingest_valid)
      check_failed("bench: ingest_valid low when core reset fell");

    // Core registers answer error during reset, ring-local ones still work
    repeat (30) @(posedge core_clk);
    expect_status(OP_READ, ADDRESS_INTERVAL, 16'd0, STATUS_ERROR, "core register during core reset");
    expect_status(OP_WRITE, ADDRESS_INTERVAL + 15'd1, 16'd3, STATUS_ERROR, "core register write during core reset");
    read_register(ADDRESS_STATUS, value);
    if (value[0])
      check_failed("STATUS shows the core available during core reset");
    read_register(ADDRESS_ID, value);
    if (cut_snapshots != cut_before + 1)
      check_failed("bench: core reset did not cut the snapshot in progress");

    // Access in the first ring cycle after the reset ends
    @(posedge ring_clk);
    #3.1;
    core_rst_n = 1'b1;
    model.reset_core(tick);
    clear_config;
    expect_status(OP_READ, ADDRESS_INTERVAL + 15'd1, 16'd0, STATUS_ERROR, "first access after core reset");

    seen_clearing = 1'b0;
    waited = 0;
    while (!ingest_ready && waited < 40) begin
      ring_access(OP_READ, ADDRESS_STATUS, 16'd0, status, value);
      if (value[1]) begin
        seen_clearing = 1'b1;
        if (!value[0])
          check_failed("STATUS shows clearing without the core available");
      end
      waited = waited + 1;
    end
    if (!seen_clearing)
      check_failed("STATUS never showed the clear pass");
    wait_clear;
    check_config("after core reset");
    for (c = 0; c < 4; c = c + 1) begin
      read_register(ADDRESS_SEQUENCE + c[14:0], value);
      if (value != 16'd0)
        check_failed($sformatf("SEQUENCE[%0d] reads %0d after core reset", c, value));
    end

    // One update per instrument publishes it again in every class
    generator = 0;
    source_mode = 0;
    ready_mode = 0;
    wait_idle(2000, "update held over the reset");
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, ALL_INSTRUMENTS);
    snapshots_before = snapshots_seen;
    for (i = 0; i < 256; i = i + 1)
      update_queue.push_back(make_update(i, $urandom % 16, 32'h4000_0000 + i, $urandom));
    source_mode = 2;
    drain(20000);
    if (snapshots_seen - snapshots_before != 1024)
      check_failed($sformatf("%0d snapshots after one update per instrument, expected 1,024", snapshots_seen - snapshots_before));
  endtask

  // Ring cycle at which the node first shows a result held
  task automatic wait_held(output integer arrival);
    integer    polls;
    reg [15:0] value;
    polls = 0;
    value = 16'd0;
    while (!value[3] && polls < 64) begin
      read_register(ADDRESS_STATUS, value);
      polls = polls + 1;
    end
    if (!value[3])
      check_failed("no core-register result held 64 STATUS reads after an access started");
    arrival = ring_cycle;
  endtask

  // An access held off by another's result is done only after the 256
  // cycles of the drop and a handshake of its own
  task automatic check_drop_wait(input integer arrival, input string what);
    integer waited;
    waited = ring_cycle - arrival;
    $display("%s: %s done %0d ring cycles after the held result was seen", test_name, what, waited);
    if (waited < 256 - 2 || waited > 256 + 32)
      check_failed($sformatf("%s: done %0d ring cycles after the held result was seen, expected 254 to 288", what, waited));
  endtask

  // One of several requesters: the same frame every period ring cycles,
  // from offset cycles on, until the answer is not busy
  task automatic ring_requester(input [1:0] op, input [14:0] address, input [15:0] data,
                                input integer offset, input integer period,
                                output reg [1:0] status, output reg [15:0] value,
                                output integer finish);
    integer first_cycle;
    reg     finished;
    finished = 1'b0;
    status = STATUS_NONE;
    value = 16'd0;
    finish = 0;
    @(posedge ring_clk);
    first_cycle = ring_cycle;
    repeat (offset) @(posedge ring_clk);
    while (!finished) begin
      ring_in_valid <= #1.0 1'b1;
      ring_in_data <= #1.0 {5'd0, op, STATUS_NONE, address, data};
      @(posedge ring_clk);
      ring_in_valid <= #1.0 1'b0;
      @(posedge ring_clk);
      if (ring_out_valid && ring_out_data[32:31] != STATUS_BUSY) begin
        status = ring_out_data[32:31];
        value = ring_out_data[15:0];
        finish = ring_cycle;
        finished = 1'b1;
      end
      else if (ring_cycle - first_cycle >= RING_BUDGET) begin
        check_failed($sformatf("requester %0d cycles behind: access to %h still busy after %0d ring cycles",
                               offset, address, ring_cycle - first_cycle));
        finished = 1'b1;
      end
      else
        repeat (period - 2) @(posedge ring_clk);
    end
  endtask

  // Requesters X and Y alternate on INTERVAL[1]. X comes first, so its
  // access is performed and answered first, and Y's frames stay busy with
  // no effect until X has collected its result.
  task automatic requester_pair(input [1:0] first_op, input [15:0] first_data,
                                input [1:0] second_op, input [15:0] second_data);
    reg [1:0]  first_status;
    reg [1:0]  second_status;
    reg [15:0] first_value;
    reg [15:0] second_value;
    reg [15:0] previous;
    reg [15:0] after;
    integer    first_finish;
    integer    second_finish;
    previous = config_value[1];
    if (first_op == OP_WRITE)
      config_begin(ADDRESS_INTERVAL + 15'd1, first_data);
    if (second_op == OP_WRITE)
      config_begin(ADDRESS_INTERVAL + 15'd1, second_data);
    fork
      ring_requester(first_op, ADDRESS_INTERVAL + 15'd1, first_data, 0, 16, first_status, first_value, first_finish);
      ring_requester(second_op, ADDRESS_INTERVAL + 15'd1, second_data, 8, 16, second_status, second_value, second_finish);
    join
    read_register(ADDRESS_INTERVAL + 15'd1, after);
    $display("%s: requesters X op %0d and Y op %0d on INTERVAL[1], done at ring cycles %0d and %0d, register %h",
             test_name, first_op, second_op, first_finish, second_finish, after);
    if (first_status != STATUS_DONE || second_status != STATUS_DONE)
      check_failed($sformatf("requesters X op %0d and Y op %0d on INTERVAL[1] answered %0d and %0d",
                             first_op, second_op, first_status, second_status));
    else if (first_finish >= second_finish)
      check_failed($sformatf("requester Y, which started second, was answered first (ring cycles %0d and %0d)",
                             first_finish, second_finish));
    if (first_op == OP_READ && first_value != previous)
      check_failed($sformatf("requester X read INTERVAL[1] as %h before Y's write, expected %h", first_value, previous));
    if (second_op == OP_READ && second_value != (first_data & interval_mask[15:0]))
      check_failed($sformatf("requester Y read INTERVAL[1] as %h after X's write of %h", second_value, first_data));
    if (second_op == OP_WRITE && after != (second_data & interval_mask[15:0]))
      check_failed($sformatf("INTERVAL[1] reads %h, Y's later write was %h", after, second_data));
    else if (second_op == OP_READ && after != (first_data & interval_mask[15:0]))
      check_failed($sformatf("INTERVAL[1] reads %h, X's write was %h", after, first_data));
    config_end(ADDRESS_INTERVAL + 15'd1, after);
  endtask

  // Ring node behaviour and ring reset alone in mid-traffic
  task automatic ring_protocol;
    integer    arrival;
    reg        answered;
    reg [39:0] response;
    reg [15:0] value;
    reg [1:0]  status;
    read_register(ADDRESS_STATUS, value);
    if (value != 16'h0001)
      check_failed($sformatf("idle STATUS reads %h", value));
    read_register(ADDRESS_PARAMS, value);
    if (value[15:8] != 8'd0)
      check_failed($sformatf("PARAMS reads %h", value));
    expect_status(OP_READ, 15'h0003, 16'h0000, STATUS_ERROR, "unmapped ring-local address");
    expect_status(OP_READ, 15'h0FFF, 16'h0000, STATUS_ERROR, "unmapped ring-local address");
    expect_status(OP_READ, 15'h2000, 16'h0000, STATUS_ERROR, "address above the core registers");
    expect_status(OP_WRITE, 15'h7FFF, 16'h0001, STATUS_ERROR, "address above the core registers");
    expect_status(OP_WRITE, ADDRESS_ID, 16'h1234, STATUS_ERROR, "write to ID");
    expect_status(OP_WRITE, ADDRESS_PARAMS, 16'h0001, STATUS_ERROR, "write to PARAMS");
    expect_status(OP_WRITE, ADDRESS_STATUS, 16'h0001, STATUS_ERROR, "write to STATUS");
    expect_status(OP_RESERVED, ADDRESS_ID, 16'h0000, STATUS_ERROR, "reserved operation on ID");
    expect_status(OP_RESERVED, ADDRESS_INTERVAL, 16'h0000, STATUS_ERROR, "reserved operation on INTERVAL");
    expect_status(OP_READ, ADDRESS_INTERVAL + 15'd4, 16'h0000, STATUS_ERROR, "unmapped interval");
    expect_status(OP_READ, ADDRESS_SUBSCRIBE + 15'd64, 16'h0000, STATUS_ERROR, "unmapped subscription");
    expect_status(OP_READ, ADDRESS_SEQUENCE + 15'd4, 16'h0000, STATUS_ERROR, "unmapped sequence");
    expect_status(OP_READ, 15'h1FFF, 16'h0000, STATUS_ERROR, "unmapped core address");
    expect_status(OP_WRITE, ADDRESS_SEQUENCE + 15'd1, 16'h0005, STATUS_ERROR, "write to SEQUENCE");

    // Frames for other nodes and frames already answered pass through
    ring_send({5'd5, OP_READ, STATUS_NONE, ADDRESS_ID, 16'h0000}, answered, response);
    if (!answered)
      check_failed("frame with hop 5 not forwarded");
    ring_send({5'd31, OP_WRITE, STATUS_NONE, ADDRESS_INTERVAL, 16'h0007}, answered, response);
    ring_send({5'd0, OP_IDLE, STATUS_NONE, ADDRESS_INTERVAL, 16'h0007}, answered, response);
    ring_send({5'd0, OP_WRITE, STATUS_DONE, ADDRESS_INTERVAL, 16'h0007}, answered, response);
    ring_send({5'd0, OP_READ, STATUS_ERROR, ADDRESS_ID, 16'h0000}, answered, response);
    read_register(ADDRESS_INTERVAL, value);
    if (value != config_value[0])
      check_failed($sformatf("INTERVAL[0] reads %h after frames not for this node", value));

    // Interval bits above SLOT_BITS are dropped
    write_config(ADDRESS_INTERVAL + 15'd3, 16'hFFC5);
    read_register(ADDRESS_INTERVAL + 15'd3, value);
    if (value != (16'hFFC5 & interval_mask[15:0]))
      check_failed($sformatf("INTERVAL[3] reads %h after a write of FFC5", value));

    // A held result goes to the same access only, and every other
    // core-register frame is busy until the result is dropped
    write_config(ADDRESS_INTERVAL + 15'd1, 16'd7);
    ring_send({5'd0, OP_READ, STATUS_NONE, ADDRESS_INTERVAL + 15'd1, 16'h0000}, answered, response);
    if (!answered || response[32:31] != STATUS_BUSY)
      check_failed("first frame of a core access not answered busy");
    wait_held(arrival);
    read_register(ADDRESS_STATUS, value);
    if (value[3:2] != 2'b10)
      check_failed($sformatf("STATUS reads %h with a result held", value));
    ring_send({5'd0, OP_READ, STATUS_NONE, ADDRESS_INTERVAL, 16'h0000}, answered, response);
    if (!answered || response[32:31] != STATUS_BUSY)
      check_failed("different access while a result is held not answered busy");
    ring_access(OP_READ, ADDRESS_INTERVAL, 16'd0, status, value);
    if (status != STATUS_DONE || value != config_value[0])
      check_failed($sformatf("INTERVAL[0] read after a held result: status %0d value %h", status, value));
    check_drop_wait(arrival, "read of INTERVAL[0] behind a held read of INTERVAL[1]");
    ring_access(OP_READ, ADDRESS_INTERVAL + 15'd1, 16'd0, status, value);
    if (status != STATUS_DONE || value != 16'd7)
      check_failed($sformatf("INTERVAL[1] read after its result was dropped: status %0d value %h", status, value));

    // A write whose result nobody collects has taken effect, and the next
    // write waits for the drop
    config_begin(ADDRESS_INTERVAL + 15'd1, 16'd5);
    ring_send({5'd0, OP_WRITE, STATUS_NONE, ADDRESS_INTERVAL + 15'd1, 16'd5}, answered, response);
    wait_held(arrival);
    config_end(ADDRESS_INTERVAL + 15'd1, 16'd5);
    write_config(ADDRESS_INTERVAL + 15'd1, 16'd6);
    check_drop_wait(arrival, "write of INTERVAL[1] behind an uncollected write");

    // Two requesters whose frames reach the node 8 ring cycles apart
    requester_pair(OP_WRITE, 16'h0011, OP_WRITE, 16'h0022);
    requester_pair(OP_READ, 16'h0000, OP_WRITE, 16'h000C);
    requester_pair(OP_WRITE, 16'h0015, OP_READ, 16'h0000);
    requester_pair(OP_WRITE, 16'h0009, OP_WRITE, 16'h0003);

    read_register(ADDRESS_STATUS, value);
    if (value[3:2] != 2'b00)
      check_failed($sformatf("STATUS reads %h after the last access", value));
    check_config("after the ring protocol checks");
  endtask

  task automatic run_ring_reset;
    integer    snapshots_before;
    integer    updates_before;
    reg        answered;
    reg [39:0] response;
    reg [15:0] value;
    reg [1:0]  status;
    start_up(16'h0400, 4);
    ring_protocol;
    subscribe(0, ALL_INSTRUMENTS);
    subscribe(2, ALL_INSTRUMENTS);
    set_interval(0, 3);
    set_interval(2, 6);

    generator = 1;
    source_mode = 1;
    ready_mode = 0;
    repeat (1500) @(negedge core_clk);

    // Frames in every ring cycle while ring_rst_n falls, so that the node
    // samples frames at edges R-3 to R+4
    fork
      ring_stream(8);
      begin
        repeat (4) @(posedge ring_clk);
        #4.4;
        ring_rst_n = 1'b0;
      end
    join
    snapshots_before = snapshots_seen;
    updates_before = accepted_updates;

    // Frames sent during ring reset are dropped and have no effect
    repeat (4) @(posedge ring_clk);
    ring_send({5'd0, OP_WRITE, STATUS_NONE, ADDRESS_INTERVAL + 15'd2, 16'd9}, answered, response);
    if (answered)
      check_failed("frame answered during ring reset");
    ring_send({5'd0, OP_READ, STATUS_NONE, ADDRESS_ID, 16'd0}, answered, response);
    if (answered)
      check_failed("frame answered during ring reset");
    repeat (20) @(posedge ring_clk);
    if (snapshots_seen == snapshots_before || accepted_updates == updates_before)
      check_failed("core stopped publishing or taking updates during ring reset");

    // Access in the first ring cycle after the reset ends
    @(posedge ring_clk);
    #6.2;
    ring_rst_n = 1'b1;
    ring_access(OP_READ, ADDRESS_INTERVAL + 15'd2, 16'd0, status, value);
    if (status != STATUS_DONE || value != 16'd6)
      check_failed($sformatf("first access after ring reset: status %0d, INTERVAL[2] %h", status, value));
    read_register(ADDRESS_STATUS, value);
    if (!value[0])
      check_failed("STATUS shows the core unavailable after ring reset");
    check_config("after ring reset");

    // A short ring reset inside a stream of frames, which must be forwarded
    // again from edge Q+2
    fork
      ring_stream(16);
      begin
        repeat (3) @(posedge ring_clk);
        #7.9;
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        #2.1;
        ring_rst_n = 1'b1;
      end
    join
    read_register(ADDRESS_STATUS, value);
    if (value != 16'h0001)
      check_failed($sformatf("STATUS reads %h after a ring reset with no access", value));

    repeat (1500) @(negedge core_clk);
    drain(20000);
  endtask

  // Core and ring reset against each phase of a ring write and a ring read.
  // The reset falls at a swept delay after the first frame of the access.
  task automatic bridge_trial(input integer core_side, input [1:0] op, input integer entry,
                              input [15:0] value, input real delay);
    reg [1:0]  status;
    reg [1:0]  status_after;
    reg [15:0] read_value;
    reg [15:0] value_after;
    reg [15:0] old;
    reg [14:0] address;
    address = config_address(entry);
    old = config_value[entry];
    if (op == OP_WRITE)
      config_begin(address, value);
    ring_master_abort = 1'b0;
    fork
      ring_access(op, address, value, status, read_value);
      begin
        @(posedge ring_clk);
        #(delay);
        if (core_side != 0)
          core_rst_n = 1'b0;
        else begin
          ring_master_abort = 1'b1;
          ring_rst_n = 1'b0;
        end
      end
    join

    if (core_side == 0) begin
      repeat (5) @(posedge ring_clk);
      #2.7;
      ring_rst_n = 1'b1;
      ring_master_abort = 1'b0;
      ring_access(OP_READ, address, 16'd0, status_after, value_after);
      if (status_after != STATUS_DONE)
        check_failed($sformatf("first access after ring reset answered %0d", status_after));
      if (op == OP_WRITE) begin
        if (value_after != old && value_after != (value & config_mask(entry)))
          check_failed($sformatf("ring reset %0.1f ns into a write of %h to %h left %h (was %h)", delay, value, address, value_after, old));
        if (status == STATUS_DONE && value_after != (value & config_mask(entry)))
          check_failed($sformatf("write to %h answered done but reads %h", address, value_after));
        config_end(address, value_after);
      end
      else if (value_after != old)
        check_failed($sformatf("ring reset %0.1f ns into a read of %h changed it to %h", delay, address, value_after));
    end
    else begin
      if (status != STATUS_DONE && status != STATUS_ERROR)
        check_failed($sformatf("access cut by core reset answered %0d", status));
      repeat (50) @(posedge core_clk);
      core_reset_release(0.41);
      expect_status(OP_READ, address, 16'd0, STATUS_ERROR, "first access after core reset");
      wait_clear;

      // The cut access keeps its error result until a frame of the same
      // access collects it, which the frames answered while the core was
      // unavailable did not do
      ring_access(OP_READ, address, 16'd0, status_after, value_after);
      if (status_after == STATUS_ERROR && op == OP_READ)
        ring_access(OP_READ, address, 16'd0, status_after, value_after);
      if (status_after != STATUS_DONE)
        check_failed($sformatf("read of %h after the clear pass answered %0d", address, status_after));
      if (value_after != 16'd0)
        check_failed($sformatf("core reset %0.1f ns into an access to %h: reads %h after the clear pass", delay, address, value_after));
    end
  endtask

  task automatic run_bridge_reset;
    integer    entry;
    integer    core_side;
    integer    k;
    integer    operation;
    reg [15:0] value;
    reg [1:0]  op;
    start_up(16'h0500, 4);
    for (entry = 0; entry < 68; entry = entry + 1)
      write_config(config_address(entry), (entry < 4) ? entry + 1 : 16'h1111 * entry[3:0] ^ {entry[7:0], 8'h5A});

    for (core_side = 0; core_side < 2; core_side = core_side + 1) begin
      for (operation = 0; operation < 2; operation = operation + 1) begin
        op = (operation == 0) ? OP_WRITE : OP_READ;
        for (k = 0; k < 48; k = k + 1) begin
          entry = (k * 7 + operation * 3) % 68;
          value = $urandom;
          if ((value & config_mask(entry)) == config_value[entry])
            value = value ^ 16'h0001;
          bridge_trial(core_side, op, entry, value, 0.7 + 1.9 * k);
        end
      end
      check_config(core_side == 0 ? "after the ring reset trials" : "after the core reset trials");
    end
  endtask

  // core_rst_n falling at any point inside a core_clk cycle
  task automatic run_port_gating;
    integer k;
    integer waited;
    real    phase;
    reg     ready_before;
    reg     valid_before;
    start_up(16'h0600, 2);
    for (k = 0; k < 10; k = k + 1) begin
      subscribe(0, instrument_range(0, 63));
      subscribe(3, instrument_range(0, 63));
      generator = 1;
      traffic_low = 0;
      traffic_high = 63;
      source_mode = 1;
      ready_mode = 1;
      ready_percent = 50;
      repeat (200) @(negedge core_clk);
      if (k % 2 == 0)
        ready_mode = 2;
      repeat (40) @(negedge core_clk);
      waited = 0;
      while (!(ingest_valid && ingest_ready && (k % 2 == 1 || egress_valid)) && waited < 500) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 500)
        check_failed("bench: ports not active before the reset");

      phase = 0.05 + 0.09 * k;
      @(posedge core_clk);
      #(phase * core_period);
      ready_before = ingest_ready;
      valid_before = egress_valid;
      core_rst_n = 1'b0;
      #0.001;
      if (ingest_ready != ready_before || egress_valid != valid_before)
        check_failed($sformatf("ports changed as core_rst_n fell %0.2f into the cycle", phase));
      #((1.0 - phase) * core_period - 0.021);
      if (ingest_ready != ready_before || egress_valid != valid_before)
        check_failed($sformatf("ports changed before the core_clk edge after core_rst_n fell %0.2f into the cycle", phase));

      repeat (50) @(posedge core_clk);
      core_reset_release(0.5);
      expect_status(OP_READ, ADDRESS_INTERVAL, 16'd0, STATUS_ERROR, "first access after core reset");
      wait_clear;
    end
    subscribe(0, instrument_range(0, 63));
    subscribe(3, instrument_range(0, 63));
    ready_mode = 0;
    repeat (500) @(negedge core_clk);
    drain(20000);
  endtask

  // Egress back-pressure, random and held at each beat
  task automatic run_backpressure;
    integer   c;
    integer   i;
    integer   k;
    integer   length;
    integer   waited;
    reg [255:0] mask;
    start_up(16'h0700, 2);
    for (c = 0; c < 4; c = c + 1) begin
      mask = 256'd0;
      for (i = 0; i < 128; i = i + 1)
        mask[i] = ($urandom % 10) < 7;
      subscribe(c, mask);
    end
    set_interval(1, 3);
    set_interval(2, 7);
    set_interval(3, wheel_slots - 1);

    generator = 1;
    traffic_low = 0;
    traffic_high = 127;
    source_mode = 1;
    ready_mode = 1;
    ready_percent = 50;
    repeat (1500) @(negedge core_clk);
    set_interval(1, 12);
    set_interval(3, 1);
    repeat (1500) @(negedge core_clk);

    hold_size = 0;
    for (k = 0; k < 5; k = k + 1)
      for (length = 0; length < 5; length = length + 1) begin
        hold_beat[hold_size] = k;
        hold_length[hold_size] = (length == 0) ? 1 : (length == 1) ? 2 : (length == 2) ? 5 : (length == 3) ? 17 : 60;
        hold_size = hold_size + 1;
      end
    hold_next = 0;
    hold_left = 0;
    ready_mode = 3;
    waited = 0;
    while ((hold_next < hold_size || hold_left > 0) && waited < 20000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (waited >= 20000)
      check_failed($sformatf("bench: hold plan stuck at step %0d", hold_next));

    ready_mode = 1;
    ready_percent = 15;
    repeat (2000) @(negedge core_clk);
    drain(40000);
  endtask

  // Entries held back for 2^16 - 64 ticks are due for one more tick, and
  // one tick later their release lies 63 ticks after now again. A step of
  // the time base stands in for a hold that long, after a core reset that
  // brings the cursor to a tick just above zero. Eight slots hold four
  // entries in every class, and with the time base counting every third
  // cycle the cursor pops each slot in the last tick in which it is due.
  task automatic due_boundary;
    integer    c;
    integer    s;
    integer    k;
    reg [31:0] origin;
    generator = 0;
    source_mode = 2;
    ready_mode = 0;
    tick_period = 0;
    tick_load = {tick[31:16], 16'hFFF0};
    if (tick[15:0] >= 16'hFFF0)
      tick_load = tick_load + 32'h0001_0000;
    loads_requested = loads_requested + 1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (50) @(posedge core_clk);
    core_reset_release(0.5);
    wait_clear;
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, instrument_range(0, 31));

    tick_period = 1;
    while (tick[15:0] != 16'h0008)
      @(negedge core_clk);
    tick_period = 0;
    repeat (8) @(negedge core_clk);
    origin = tick;
    ready_mode = 2;
    for (s = 0; s < 8; s = s + 1) begin
      for (k = 0; k < 4; k = k + 1)
        update_queue.push_back(make_update(4 * s + k, k, price_serial + k, 20'h70));
      price_serial = price_serial + 4;
      wait_accepted(accepted_updates + 4);
      repeat (30) @(negedge core_clk);
      steps_requested = steps_requested + 1;
      repeat (4) @(negedge core_clk);
    end
    repeat (60) @(negedge core_clk);

    tick_load = origin + 32'h0001_0000 - wheel_slots - 1;
    loads_requested = loads_requested + 1;
    repeat (4) @(negedge core_clk);
    ready_mode = 0;
    tick_period = 3;
    repeat (300) @(negedge core_clk);
    $display("%s: %0d instrument-class pairs wait for the time base to wrap", test_name, model.owed_total);
    drain(20000);
    $display("%s: %0d headers show a release WHEEL_SLOTS-2 or WHEEL_SLOTS-1 ticks after the publish tick, a wrap behind",
             test_name, model.wrapped_headers);
  endtask

  // Entry H of class C waits 2^16 - WHEEL_SLOTS ticks and is popped in the
  // last tick in which it is due, and the time base steps before its publish
  // point. Entry J, one lap later in the same slot, is due throughout, and a
  // partner class holds due entries. Round robin must take J right after the
  // partner's next header, so H's refill must not move the cursor off the
  // slot. The step is requested when the partner's first header shows, which
  // lands it between H's due test and its publish point.
  task automatic refill_boundary_trial(input integer class_number);
    integer    partner;
    integer    held;
    integer    behind;
    integer    blocker;
    integer    k;
    integer    waited;
    integer    position;
    reg [31:0] origin;
    reg [15:0] ahead;
    partner = (class_number + 1) % 4;
    held = 64 + 4 * class_number;
    behind = held + 1;
    blocker = held + 2;

    // Core reset with the time base just above zero, where the cursor starts
    generator = 0;
    source_mode = 2;
    ready_mode = 2;
    tick_period = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    tick_load = {tick[31:16] + 16'd1, 16'h0004};
    loads_requested = loads_requested + 1;
    repeat (50) @(posedge core_clk);
    core_reset_release(0.5);
    wait_clear;
    write_config(ADDRESS_SUBSCRIBE + 16 * class_number + held / 16, 16'h0007 << (held % 16));
    write_config(ADDRESS_SUBSCRIBE + 16 * partner + 8, 16'hFFFF);

    // A blocker fills egress, then H at tick T0 and J at T0 + WHEEL_SLOTS
    update_queue.push_back(make_update(blocker, 1, price_serial, 20'h90));
    waited = 0;
    while (!egress_valid && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!egress_valid)
      check_failed($sformatf("bench: refill boundary, class %0d: blocker never presented", class_number));
    origin = tick;
    update_queue.push_back(make_update(held, 2, price_serial + 1, 20'h91));
    wait_accepted(accepted_updates + 1);
    repeat (30) @(negedge core_clk);
    tick_load = origin + wheel_slots;
    loads_requested = loads_requested + 1;
    repeat (8) @(negedge core_clk);
    update_queue.push_back(make_update(behind, 3, price_serial + 2, 20'h92));
    wait_accepted(accepted_updates + 1);
    repeat (30) @(negedge core_clk);

    // H's last due tick, and sixteen partner entries released there
    tick_load = origin + 32'h0001_0000 - wheel_slots;
    loads_requested = loads_requested + 1;
    repeat (8) @(negedge core_clk);
    for (k = 0; k < 16; k = k + 1)
      update_queue.push_back(make_update(128 + k, k, price_serial + 3 + k, 20'h93));
    price_serial = price_serial + 19;
    wait_accepted(accepted_updates + 16);
    repeat (100) @(negedge core_clk);

    order_count = 0;
    order_record = 1'b1;
    ready_mode = 0;
    waited = 0;
    while (!(egress_valid && egress_first && egress_data[9:8] == partner) && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    steps_requested = steps_requested + 1;
    wait_idle(3000, "refill boundary");
    order_record = 1'b0;

    ahead = pair_release[held * 4 + class_number] - pair_publish[held * 4 + class_number];
    if (ahead != wheel_slots - 1 && ahead != wheel_slots - 2)
      check_failed($sformatf("bench: refill boundary, class %0d: entry released at %h published at %h, the time base did not step between its due test and its publish point",
                             class_number, pair_release[held * 4 + class_number], pair_publish[held * 4 + class_number]));
    position = -1;
    for (k = 0; k < order_count; k = k + 1)
      if (order_class[k] == class_number && order_instrument[k] == held)
        position = k;
    if (position < 0 || position + 2 >= order_count)
      check_failed($sformatf("bench: refill boundary, class %0d: %0d headers, the held entry at %0d", class_number, order_count, position));
    else if (order_class[position + 1] != partner || order_class[position + 2] != class_number ||
             order_instrument[position + 2] != behind)
      check_failed($sformatf("refill boundary, class %0d: headers after the held entry are class %0d instrument %0d, then class %0d instrument %0d; expected class %0d, then instrument %0d of class %0d, which is due",
                             class_number, order_class[position + 1], order_instrument[position + 1],
                             order_class[position + 2], order_instrument[position + 2], partner, behind, class_number));
    $display("%s: refill boundary, class %0d: held entry released at %h published at %h, %0d headers", test_name, class_number,
             pair_release[held * 4 + class_number], pair_publish[held * 4 + class_number], order_count);
  endtask

  // Class 0 waits on a due head while egress is full and the time base runs
  // on by more than a wrap. Head X fills egress, A is queued at T0 behind
  // it, and B at T0 + WHEEL_SLOTS + 28. The time base then steps far
  // ahead and holds 8 ticks past T0 + 2^16, where B's release lies more
  // than WHEEL_SLOTS-1 ticks after now. So all three are due, and they must
  // follow soon after egress_ready rises.
  task automatic lap_lost_trial;
    integer    k;
    integer    waited;
    integer    instrument;
    integer    earlier [0:2];
    reg [31:0] origin;
    reg [31:0] held;
    reg [15:0] ahead;
    reg        missing;
    generator = 0;
    source_mode = 2;
    ready_mode = 2;
    tick_period = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    tick_load = {tick[31:16] + 16'd1, 16'h3A12};
    loads_requested = loads_requested + 1;
    repeat (50) @(posedge core_clk);
    core_reset_release(0.5);
    wait_clear;
    write_config(ADDRESS_SUBSCRIBE + 15'd14, 16'h0007);
    origin = tick;
    for (k = 0; k < 3; k = k + 1)
      earlier[k] = pair_snapshots[(224 + k) * 4];

    // X is popped and its beats fill egress
    update_queue.push_back(make_update(224, 1, price_serial, 20'hA0));
    wait_accepted(accepted_updates + 1);
    waited = 0;
    while (!egress_valid && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!egress_valid)
      check_failed("bench: lap lost, head X never presented");

    // A at T0, then B at T0 + WHEEL_SLOTS + 28
    repeat (100) @(negedge core_clk);
    update_queue.push_back(make_update(225, 2, price_serial + 1, 20'hA1));
    wait_accepted(accepted_updates + 1);
    repeat (100) @(negedge core_clk);
    tick_load = origin + wheel_slots + 28;
    loads_requested = loads_requested + 1;
    repeat (20) @(negedge core_clk);
    update_queue.push_back(make_update(226, 3, price_serial + 2, 20'hA2));
    price_serial = price_serial + 3;
    wait_accepted(accepted_updates + 1);

    // Fifteen steps of 0x1000, then 2^16 + 8 past T0, held there
    for (k = 0; k < 16; k = k + 1) begin
      repeat (600) @(negedge core_clk);
      tick_load = (k < 15) ? tick + 32'h1000 : origin + 32'h0001_0008;
      loads_requested = loads_requested + 1;
    end
    repeat (20) @(negedge core_clk);
    held = tick;
    if (pair_snapshots[224 * 4] != earlier[0] || pair_snapshots[225 * 4] != earlier[1] || pair_snapshots[226 * 4] != earlier[2])
      check_failed("bench: lap lost, a snapshot went out while egress_ready was low");

    ready_mode = 0;
    waited = 0;
    missing = 1'b1;
    while (missing && waited < 3000) begin
      @(negedge core_clk);
      waited = waited + 1;
      missing = 1'b0;
      for (k = 0; k < 3; k = k + 1)
        if (pair_snapshots[(224 + k) * 4] == earlier[k])
          missing = 1'b1;
    end
    if (tick != held)
      check_failed("bench: lap lost, the time base moved");
    for (k = 0; k < 3; k = k + 1) begin
      instrument = 224 + k;
      if (pair_snapshots[instrument * 4] == earlier[k]) begin
        ahead = (k == 2 ? origin[15:0] + wheel_slots + 28 : origin[15:0]) - held[15:0];
        check_failed($sformatf("lap lost, %0d slots: instrument %0d of class 0 not published 3,000 cycles after egress_ready rose, time base held at %h, release %0d ticks after now (due)",
                               wheel_slots, instrument, held[15:0], ahead));
      end
    end
    $display("%s: lap lost, %0d slots: %0d cycles after egress_ready rose, X, A and B published %0d, %0d and %0d times",
             test_name, wheel_slots, waited, pair_snapshots[224 * 4] - earlier[0], pair_snapshots[225 * 4] - earlier[1],
             pair_snapshots[226 * 4] - earlier[2]);
  endtask


  // A core reset with the time base held, so that a trial starts from
  // empty wheels
  task automatic fresh_core;
    generator = 0;
    source_mode = 2;
    tick_period = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (50) @(posedge core_clk);
    core_reset_release(0.5);
    wait_clear;
  endtask

  // Entries of all four classes are offered while a blocker holds egress,
  // then one step leaves each release exactly ahead ticks after now. None
  // may leave while the time base holds, and all leave once it reaches the
  // release.
  task automatic due_reading_trial(input integer ahead);
    integer    c;
    integer    waited;
    integer    earlier [0:4];
    reg [31:0] origin;
    reg        missing;
    ready_mode = 2;
    for (c = 0; c < 5; c = c + 1)
      earlier[c] = pair_snapshots[(c < 4 ? (236 + c) * 4 + c : 232 * 4)];

    // Blocker, then the four entries at the held tick
    update_queue.push_back(make_update(232, 0, price_serial, 20'hC0));
    wait_accepted(accepted_updates + 1);
    waited = 0;
    while (!egress_valid && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    repeat (20) @(negedge core_clk);
    for (c = 0; c < 4; c = c + 1)
      update_queue.push_back(make_update(236 + c, c, price_serial + 1 + c, 20'hC1));
    price_serial = price_serial + 5;
    wait_accepted(accepted_updates + 4);
    repeat (20) @(negedge core_clk);
    origin = tick;

    // Half a wrap, then to ahead ticks before the release's next lap
    tick_load = origin + 32'h8000;
    loads_requested = loads_requested + 1;
    repeat (10) @(negedge core_clk);
    tick_load = origin + 32'h0001_0000 - ahead;
    loads_requested = loads_requested + 1;
    repeat (20) @(negedge core_clk);

    ready_mode = 0;
    repeat (80) @(negedge core_clk);
    if (pair_snapshots[232 * 4] == earlier[4])
      check_failed($sformatf("due reading, %0d ahead: the blocker was not published", ahead));
    for (c = 0; c < 4; c = c + 1)
      if (pair_snapshots[(236 + c) * 4 + c] != earlier[c])
        check_failed($sformatf("due reading: class %0d published an entry whose release lies %0d ticks after now",
                               c, ahead));

    tick_load = origin + 32'h0001_0000;
    loads_requested = loads_requested + 1;
    waited = 0;
    missing = 1'b1;
    while (missing && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
      missing = 1'b0;
      for (c = 0; c < 4; c = c + 1)
        if (pair_snapshots[(236 + c) * 4 + c] == earlier[c])
          missing = 1'b1;
    end
    if (missing)
      check_failed($sformatf("due reading, %0d ahead: an entry was not published 200 cycles after its release", ahead));
  endtask

  task automatic due_reading_sweep;
    integer ahead;
    fresh_core;
    write_config(ADDRESS_SUBSCRIBE + 15'd14, 16'h1100);
    write_config(ADDRESS_SUBSCRIBE + 15'd30, 16'h2000);
    write_config(ADDRESS_SUBSCRIBE + 15'd46, 16'h4000);
    write_config(ADDRESS_SUBSCRIBE + 15'd62, 16'h8000);
    for (ahead = 1; ahead < wheel_slots; ahead = ahead + 1)
      due_reading_trial(ahead);
    $display("%s: due reading, %0d slots: entries of four classes held at 1 to %0d ticks ahead after half a wrap and more",
             test_name, wheel_slots, wheel_slots - 1);
  endtask

  // A backlog of one entry a slot in every class, queued while egress is
  // held, then drained with the time base held (at a tick of slot
  // held_slot) or stepping by 1,000 and 2,000 ticks in alternate cycles
  task automatic backlog_drain(input integer mode, input integer held_slot);
    integer k;
    integer waited;
    integer first;
    ready_mode = 2;
    tick_period = 2;
    first = accepted_updates;
    for (k = 0; k < 64; k = k + 1) begin
      update_queue.push_back(make_update(k, k % 16, price_serial + k, 20'hC8));
      repeat (2) @(negedge core_clk);
    end
    price_serial = price_serial + 64;
    wait_accepted(first + 64);
    repeat (20) @(negedge core_clk);
    tick_period = 0;
    if (mode == 0) begin
      tick_load = tick + 32'd256;
      while (tick_load % wheel_slots != held_slot)
        tick_load = tick_load + 32'd1;
      loads_requested = loads_requested + 1;
      repeat (4) @(negedge core_clk);
    end

    ready_mode = 0;
    waited = 0;
    while (model.owed_total != 0 && waited < 4000) begin
      if (mode == 1) begin
        tick_load = tick + ((waited % 2 == 0) ? 32'd1000 : 32'd2000);
        loads_requested = loads_requested + 1;
      end
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (model.owed_total != 0 && mode == 0)
      check_failed($sformatf("backlog drained with the time base held at %h: %0d instrument-class pairs owed after 4,000 cycles",
                             tick[15:0], model.owed_total));
    if (model.owed_total != 0 && mode == 1)
      check_failed($sformatf("backlog drained with the time base stepping: %0d instrument-class pairs owed after 4,000 cycles",
                             model.owed_total));
    if (mode == 0)
      $display("%s: backlog of 256 entries drained in %0d cycles, time base held at %h", test_name, waited, tick[15:0]);
    else
      $display("%s: backlog of 256 entries drained in %0d cycles, time base stepping", test_name, waited);
  endtask

  task automatic backlog_trials;
    integer c;
    fresh_core;
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, instrument_range(0, 63));
    backlog_drain(1, 0);
    backlog_drain(0, 0);
    backlog_drain(0, wheel_slots - 1);
  endtask

  // Sixteen entries of one class become due together at a step of the
  // time base, while the sweeper is idle, and the time base goes on
  // stepping by 1,000 ticks a cycle. The head that the cursor reached must
  // be the one offered and popped, whatever the next step does to the
  // order.
  task automatic landing_step_trial(input integer class_number);
    integer k;
    integer waited;
    integer first;
    fresh_core;
    set_interval(class_number, wheel_slots - 1);
    write_config(ADDRESS_SUBSCRIBE + 16 * class_number, 16'hFFFF);
    ready_mode = 0;

    // Published once each, one tick apart, then queued again with the
    // time base held, so that every release lies ahead
    tick_period = 1;
    first = accepted_updates;
    for (k = 0; k < 16; k = k + 1) begin
      update_queue.push_back(make_update(k, k, price_serial + k, 20'hE0));
      @(negedge core_clk);
    end
    wait_accepted(first + 16);
    wait_idle(2000, "landing step, first round");
    tick_period = 0;
    repeat (4) @(negedge core_clk);
    first = accepted_updates;
    for (k = 0; k < 16; k = k + 1)
      update_queue.push_back(make_update(k, (k + 1) % 16, price_serial + 16 + k, 20'hE1));
    price_serial = price_serial + 32;
    wait_accepted(first + 16);
    repeat (20) @(negedge core_clk);

    waited = 0;
    while (model.owed_total != 0 && waited < 1000) begin
      tick_load = tick + 32'd1000;
      loads_requested = loads_requested + 1;
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (model.owed_total != 0)
      check_failed($sformatf("landing step, class %0d: %0d entries not published after 1,000 steps", class_number, model.owed_total));
  endtask

  // The first entries after a core reset, with every cursor at slot 0 and
  // the time base counting one tick a cycle. The classes of the mask
  // subscribe to every instrument with interval 0, and count updates to idle
  // instruments follow back to back, so every entry reaches its wheel a tick
  // behind now. The time base is loaded so that the first release falls in
  // slot first_slot, with the delay from the load to the first release
  // measured in the first start of the run.
  integer start_delay = -1;

  task automatic reset_start_trial(input [3:0] mask, input integer count, input integer first_slot);
    integer    c;
    integer    k;
    integer    latency;
    integer    first_class;
    integer    position;
    reg [31:0] base;
    reg [15:0] first_release;
    reg [31:0] first_header;
    fresh_core;
    first_class = -1;
    for (c = 3; c >= 0; c = c - 1)
      if (mask[c]) begin
        subscribe(c, ALL_INSTRUMENTS);
        first_class = c;
      end

    base = (tick + 32'h0200) & ~(wheel_slots - 1);
    base = base + ((first_slot - ((start_delay < 0) ? 6 : start_delay)) & (wheel_slots - 1));
    order_count = 0;
    order_record = 1'b1;
    @(negedge core_clk);
    tick_load = base;
    loads_requested = loads_requested + 1;
    tick_period = 1;
    for (k = 0; k < count; k = k + 1)
      update_queue.push_back(make_update(k, k % 16, price_serial + k, 20'hE8));
    price_serial = price_serial + count;
    wait_idle(count * 30 + 1000, "first entries after a core reset");
    tick_period = 0;
    order_record = 1'b0;

    // Every class must start with instrument 0, the first entry
    first_release = pair_release[first_class];
    if (start_delay < 0)
      start_delay = (first_release - base[15:0]) & 16'hFFFF;
    else if ((first_release & (wheel_slots - 1)) != first_slot)
      check_failed($sformatf("bench: start after core reset, classes %b: first release %h in slot %0d, not %0d",
                             mask, first_release, first_release & (wheel_slots - 1), first_slot));
    for (c = 0; c < 4; c = c + 1)
      if (mask[c]) begin
        position = -1;
        for (k = order_count - 1; k >= 0; k = k - 1)
          if (order_class[k] == c)
            position = k;
        if (position < 0)
          check_failed($sformatf("start after core reset, classes %b: no header of class %0d", mask, c));
        else if (order_instrument[position] != 0)
          check_failed($sformatf("start after core reset, classes %b, %0d slots: class %0d first published instrument %0d (release %h) ahead of instrument 0 (release %h)",
                                 mask, wheel_slots, c, order_instrument[position], pair_release[order_instrument[position] * 4 + c],
                                 pair_release[c]));
      end

    // The first header within the latency of an entry already queued
    first_header = (order_count > 0) ? order_cycle[0] : cycle;
    latency = first_header - model.first_presented(first_release);
    $display("%s: start after core reset, classes %b, %0d slots: first release %h (slot %0d), first header %0d cycles after time_base presented it",
             test_name, mask, wheel_slots, first_release, first_release & (wheel_slots - 1), latency);
    if (latency > 11)
      check_failed($sformatf("start after core reset, classes %b, %0d slots: first header %0d cycles after time_base first presented the first release %h, at most 11",
                             mask, wheel_slots, latency, first_release));
  endtask

  // egress_ready low across more than 2^15 ticks of a fast time base
  task automatic run_long_stall;
    integer c;
    start_up(16'h7F00, 0);
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, ALL_INSTRUMENTS);
    set_interval(1, 5);
    set_interval(2, 20);
    set_interval(3, wheel_slots - 1);

    tick_period = 2;
    generator = 1;
    source_mode = 1;
    ready_mode = 0;
    repeat (2000) @(negedge core_clk);

    ready_mode = 2;
    tick_period = 1;
    source_mode = 3;
    source_gap = 40;
    repeat (40000) @(negedge core_clk);
    $display("%s: egress held for 40,000 ticks, %0d instrument-class pairs owed", test_name, model.owed_total);

    ready_mode = 0;
    tick_period = 4;
    source_mode = 1;
    repeat (1000) @(negedge core_clk);
    drain(60000);
    due_boundary;
    for (c = 0; c < 4; c = c + 1)
      refill_boundary_trial(c);
    lap_lost_trial;
    due_reading_sweep;
    backlog_trials;
    for (c = 0; c < 4; c = c + 1)
      landing_step_trial(c);
    reset_start_trial(4'b1111, 64, wheel_slots / 3);
    for (c = 0; c < 4; c = c + 1)
      reset_start_trial(4'b0001 << c, 8, wheel_slots - 1);
    drain(20000);
  endtask

  // Release rule after the clear pass, interval and subscription changes
  task automatic wait_pair_snapshots(input integer instrument, input integer count, input integer limit);
    integer waited;
    integer c;
    reg     complete;
    waited = 0;
    complete = 1'b0;
    while (!complete && waited < limit) begin
      @(negedge core_clk);
      waited = waited + 1;
      complete = 1'b1;
      for (c = 0; c < 4; c = c + 1)
        if (pair_snapshots[instrument * 4 + c] < count)
          complete = 1'b0;
    end
    if (!complete)
      check_failed($sformatf("instrument %0d not published %0d times in every class within %0d cycles", instrument, count, limit));
  endtask

  task automatic run_intervals;
    integer    c;
    integer    k;
    integer    longest;
    reg [15:0] accepted_tick;
    integer    waited;
    reg [15:0] due_tick;
    reg [31:0] due_cycle;
    reg [31:0] first_header;
    reg [15:0] earlier_publish [0:3];
    reg [15:0] expected;
    reg [15:0] value;

    // First update after the clear pass, with the longest interval and the
    // time base held just above zero, is released at once
    start_up(16'h0003, 0);
    longest = wheel_slots - 1;
    for (c = 0; c < 4; c = c + 1) begin
      set_interval(c, longest);
      write_config(ADDRESS_SUBSCRIBE + 16 * c, 16'h0060);
    end
    source_mode = 2;
    update_queue.push_back(make_update(5, 2, 32'h0100_0001, 20'h00011));
    wait_idle(400, "first update after the clear pass");
    accepted_tick = last_accept_tick[15:0];
    tick_period = 8;
    wait_pair_snapshots(5, 1, 600);
    for (c = 0; c < 4; c = c + 1) begin
      if (pair_release[5 * 4 + c] - accepted_tick > 16'd1)
        check_failed($sformatf("first update after the clear pass, class %0d: release %h for an update accepted at tick %h", c, pair_release[5 * 4 + c], accepted_tick));
      $display("%s: class %0d released at %h, published at %h, header %0d cycles after acceptance", test_name, c,
               pair_release[5 * 4 + c], pair_publish[5 * 4 + c], pair_cycle[5 * 4 + c] - last_accept_cycle);
      earlier_publish[c] = pair_publish[5 * 4 + c];
    end

    // The next update waits for last publish plus the interval, and its
    // header follows within 11 cycles of time_base reaching the release
    update_queue.push_back(make_update(5, 4, 32'h0100_0002, 20'h00022));
    due_tick = earlier_publish[0] + longest[15:0];
    for (c = 1; c < 4; c = c + 1)
      if (earlier_publish[c] + longest[15:0] - due_tick > 16'h8000)
        due_tick = earlier_publish[c] + longest[15:0];
    waited = 0;
    while (tick[15:0] != due_tick && waited < longest * 8 + 100) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    due_cycle = cycle;
    wait_pair_snapshots(5, 2, longest * 8 + 600);
    first_header = pair_cycle[5 * 4];
    for (c = 1; c < 4; c = c + 1)
      if (pair_cycle[5 * 4 + c] < first_header)
        first_header = pair_cycle[5 * 4 + c];
    $display("%s: header %0d cycles after time_base reached the release tick", test_name, first_header - due_cycle);
    if (first_header - due_cycle > 11)
      check_failed($sformatf("header %0d cycles after time_base reached the release tick, at most 11", first_header - due_cycle));
    for (c = 0; c < 4; c = c + 1) begin
      expected = model.release_rule(earlier_publish[c], longest, last_accept_tick[15:0]);
      if (pair_release[5 * 4 + c] != expected && pair_release[5 * 4 + c] != earlier_publish[c] + longest)
        check_failed($sformatf("second update, class %0d: release %h, expected %h", c, pair_release[5 * 4 + c], expected));
    end
    update_queue.push_back(make_update(6, 9, 32'h0100_0003, 20'h00033));
    wait_pair_snapshots(6, 1, 600);
    for (c = 0; c < 4; c = c + 1)
      if (pair_release[6 * 4 + c] - last_accept_tick[15:0] > 16'd1)
        check_failed($sformatf("first update of instrument 6, class %0d: release %h, accepted at tick %h", c, pair_release[6 * 4 + c], last_accept_tick[15:0]));

    // Hot instruments of one class, where publications meet appends
    tick_period = 2;
    set_interval(2, 20);
    subscribe(2, instrument_range(16, 23) | instrument_range(5, 6));
    generator = 1;
    traffic_low = 16;
    traffic_high = 23;
    source_mode = 1;
    ready_mode = 0;
    repeat (3000) @(negedge core_clk);

    // Interval changes under traffic and back-pressure
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, instrument_range(0, 127));
    traffic_low = 0;
    traffic_high = 127;
    ready_mode = 1;
    ready_percent = 60;
    for (k = 0; k < 8; k = k + 1) begin
      repeat (700) @(negedge core_clk);
      set_interval($urandom % 4, $urandom % wheel_slots);
    end

    // Subscription changes under traffic
    ready_mode = 0;
    for (k = 0; k < 10; k = k + 1) begin
      repeat (400) @(negedge core_clk);
      c = $urandom % 4;
      value = $urandom;
      write_config(ADDRESS_SUBSCRIBE + 16 * c + ($urandom % 8), value);
    end
    repeat (1000) @(negedge core_clk);
    drain(40000);
  endtask

  // Pipeline hazards around one instrument, tick steps during appends and
  // pops, and one level written twice
  task automatic step_ticks(input integer count, input integer spacing);
    integer j;
    for (j = 0; j < count; j = j + 1) begin
      steps_requested = steps_requested + 1;
      repeat (spacing) @(negedge core_clk);
    end
  endtask

  task automatic run_hazards;
    integer    c;
    integer    x;
    integer    g;
    integer    d;
    integer    j;
    integer    accepted_before;
    reg [63:0] word;
    start_up(16'h0800, 4);
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, ALL_INSTRUMENTS);
    source_mode = 2;
    generator = 0;

    // Back to back to one instrument
    for (x = 0; x < 8; x = x + 1) begin
      update_queue.push_back(make_update(40 + x, 0, price_serial, 20'h1));
      update_queue.push_back(make_update(40 + x, 0, price_serial + 1, 20'h2));
      update_queue.push_back(make_update(40 + x, 5, price_serial + 2, 20'h3));
      update_queue.push_back(make_update(40 + x, 9, price_serial + 3, 20'h4));
      update_queue.push_back(make_update(40 + x, 9, price_serial + 4, 20'h5));
      update_queue.push_back(make_update(40 + x, 15, price_serial + 5, 20'h6));
      price_serial = price_serial + 6;
      repeat (x) @(negedge core_clk);
      update_queue.push_back(make_update(40 + x, 5, price_serial, 20'h7));
      price_serial = price_serial + 1;
      wait_idle(3000, "back-to-back updates");
    end

    // A second and third update swept across the publications of the first
    for (g = 0; g < 40; g = g + 1) begin
      accepted_before = accepted_updates;
      update_queue.push_back(make_update(64 + g, g % 16, price_serial, 20'h10));
      while (accepted_updates == accepted_before)
        @(negedge core_clk);
      repeat (g) @(negedge core_clk);
      update_queue.push_back(make_update(64 + g, (g + 3) % 16, price_serial + 1, 20'h11));
      @(negedge core_clk);
      update_queue.push_back(make_update(64 + g, g % 16, price_serial + 2, 20'h12));
      price_serial = price_serial + 3;
      wait_idle(3000, "update meeting a publication");
    end

    // Time base steps in each cycle of an append to an idle slot
    tick_period = 0;
    for (d = 0; d < 16; d = d + 1) begin
      accepted_before = accepted_updates;
      update_queue.push_back(make_update(128 + d, d % 16, price_serial, 20'h20));
      price_serial = price_serial + 1;
      while (accepted_updates == accepted_before)
        @(negedge core_clk);
      repeat (d) @(negedge core_clk);
      step_ticks(1, 60);
      step_ticks(3, 12);
      if (model.owed_total != 0)
        check_failed($sformatf("append to an idle slot with a tick step %0d cycles after acceptance: %0d pairs left behind the cursor", d, model.owed_total));
      wait_idle(200000, "tick step during an append");
    end

    // Pops from slots of several entries across a tick edge
    for (d = 0; d < 96; d = d + 3) begin
      accepted_before = accepted_updates;
      for (j = 0; j < 4; j = j + 1)
        update_queue.push_back(make_update(160 + 4 * ((d / 3) % 8) + j, j * 4, price_serial + j, 20'h30));
      price_serial = price_serial + 4;
      while (accepted_updates < accepted_before + 4)
        @(negedge core_clk);
      repeat (d) @(negedge core_clk);
      step_ticks(1, 100);
      step_ticks(3, 12);
      if (model.owed_total != 0)
        check_failed($sformatf("slots of four entries with a tick step %0d cycles after the appends: %0d pairs left behind the cursor", d, model.owed_total));
      wait_idle(200000, "tick step during pops");
    end

    // One level written twice, where the OR of the two differs from the second
    tick_period = 4;
    update_queue.push_back(make_update(200, 3, 32'h0F0F_0F0F, 20'h0F0F0));
    wait_idle(3000, "first write of a level");
    update_queue.push_back(make_update(200, 3, 32'hF0F0_F0F0, 20'hF0F0F));
    wait_idle(3000, "second write of a level");
    update_queue.push_back(make_update(201, 0, 32'd100, 20'd5));
    wait_idle(3000, "price 100");
    update_queue.push_back(make_update(201, 0, 32'd99, 20'd5));
    wait_idle(3000, "price 99");
    for (c = 0; c < 4; c = c + 1) begin
      word = model.last_snapshot[200 * 4 + c][64 * 3 +: 64];
      if (word[63:12] != {32'hF0F0_F0F0, 20'hF0F0F})
        check_failed($sformatf("instrument 200 class %0d bid level 3 reads %h after its second write", c, word));
      word = model.last_snapshot[201 * 4 + c][63:0];
      if (word[63:32] != 32'd99)
        check_failed($sformatf("instrument 201 class %0d bid level 0 price %0d after 100 then 99", c, word[63:32]));
    end
    drain(20000);
  endtask

  // Round robin over the classes that hold due entries
  function automatic integer next_class(input integer last, input [3:0] mask);
    integer step;
    next_class = -1;
    for (step = 1; step <= 4; step = step + 1)
      if (next_class < 0 && mask[(last + step) % 4])
        next_class = (last + step) % 4;
  endfunction

  task automatic subscribe_group(input integer group, input [3:0] mask);
    integer c;
    for (c = 0; c < 4; c = c + 1)
      if (config_value[4 + 16 * c + group] != (mask[c] ? 16'hFFFF : 16'h0000))
        write_config(ADDRESS_SUBSCRIBE + 16 * c + group, mask[c] ? 16'hFFFF : 16'h0000);
  endtask

  task automatic wait_accepted(input integer count);
    integer waited;
    waited = 0;
    while (accepted_updates < count && waited < 2000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (accepted_updates < count)
      check_failed("bench: updates not accepted within 2,000 cycles");
  endtask

  // Sixteen instruments queue one entry in each class of the mask while
  // egress is held, so that every class of the mask then has a due entry
  // until its last snapshot. The headers must follow the class order.
  task automatic round_robin_burst(input integer group, input [3:0] mask);
    integer i;
    integer k;
    integer expected;
    integer classes;
    integer bad;
    subscribe_group(group, mask);
    ready_mode = 2;
    repeat (20) @(negedge core_clk);
    order_count = 0;
    order_record = 1'b1;
    for (i = 0; i < 16; i = i + 1)
      update_queue.push_back(make_update(16 * group + i, i, price_serial + i, 20'h40));
    price_serial = price_serial + 16;
    wait_accepted(accepted_updates + 16);
    repeat (100) @(negedge core_clk);
    ready_mode = 0;
    wait_idle(3000, "round robin burst");
    order_record = 1'b0;

    classes = mask[0] + mask[1] + mask[2] + mask[3];
    if (order_count != 16 * classes)
      check_failed($sformatf("round robin, classes %b: %0d headers, expected %0d", mask, order_count, 16 * classes));
    bad = -1;
    for (k = 1; k < order_count; k = k + 1) begin
      expected = next_class(order_class[k - 1], mask);
      if (bad < 0 && order_class[k] != expected)
        bad = k;
    end
    if (bad > 0)
      check_failed($sformatf("round robin, classes %b: header %0d is of class %0d after class %0d, expected class %0d",
                             mask, bad, order_class[bad], order_class[bad - 1], next_class(order_class[bad - 1], mask)));
  endtask

  // With interval 0 and the time base held, every entry goes to the
  // cursor's slot. Three updates to idle instruments at a fixed spacing
  // make appends meet the pop of that slot's only entry at every offset.
  // Publications take the last-publish SRAM ahead of append reads, which
  // keeps appends away from most pops of a burst over all classes, so each
  // class is also swept alone.
  task automatic bypass_sweep(input integer group, input [3:0] mask, input integer widest);
    integer spacing;
    integer k;
    subscribe_group(group, mask);
    ready_mode = 0;
    for (spacing = 1; spacing <= widest; spacing = spacing + 1) begin
      for (k = 0; k < 3; k = k + 1) begin
        if (k > 0)
          repeat (spacing) @(negedge core_clk);
        update_queue.push_back(make_update(16 * group + k, (spacing + k) % 16, price_serial, 20'h50));
        price_serial = price_serial + 1;
      end
      wait_idle(2000, "append meeting the pop of a slot's only entry");
    end
  endtask

  // An emptied slot keeps its old tail. Instrument I is popped alone from
  // slot A at tick T, published J at T + WHEEL_SLOTS - interval, and both are
  // updated at T + 3/4 WHEEL_SLOTS. I then goes alone to slot B and is
  // popped at once, while J's release T + WHEEL_SLOTS puts it in the empty
  // slot A, whose tail still names I. The offset between the two updates
  // sweeps J's append across I's pop.
  task automatic stale_tail_trial(input integer class_number, input integer lead, input integer offset);
    integer first;
    integer second;
    integer instrument;
    integer other;
    integer count_before;
    integer other_before;
    integer gap;
    instrument = 16 * (10 + class_number);
    other = instrument + 1;
    gap = wheel_slots * 5 / 8;

    // Age both instruments past the interval
    step_ticks(wheel_slots, 1);
    repeat (20) @(negedge core_clk);
    count_before = pair_snapshots[instrument * 4 + class_number];
    other_before = pair_snapshots[other * 4 + class_number];

    // I alone in slot A, then J published
    update_queue.push_back(make_update(instrument, 1, price_serial, 20'h70));
    price_serial = price_serial + 1;
    wait_idle(500, "stale tail, first entry");
    step_ticks(wheel_slots - gap, 1);
    repeat (20) @(negedge core_clk);
    update_queue.push_back(make_update(other, 2, price_serial, 20'h71));
    price_serial = price_serial + 1;
    wait_idle(500, "stale tail, other instrument");
    step_ticks(gap - wheel_slots / 4, 1);
    repeat (20) @(negedge core_clk);

    // I to slot B and J to slot A, offset cycles apart in either order
    first = lead ? other : instrument;
    second = lead ? instrument : other;
    update_queue.push_back(make_update(first, 3, price_serial, 20'h72));
    repeat (offset) @(negedge core_clk);
    update_queue.push_back(make_update(second, 4, price_serial + 1, 20'h73));
    price_serial = price_serial + 2;
    repeat (60) @(negedge core_clk);
    if (pair_snapshots[instrument * 4 + class_number] != count_before + 2)
      check_failed($sformatf("stale tail, class %0d offset %0d%s: instrument %0d published %0d times from slot B, expected 2",
                             class_number, offset, lead ? " J first" : "", instrument,
                             pair_snapshots[instrument * 4 + class_number] - count_before));
    if (pair_snapshots[other * 4 + class_number] != other_before + 1)
      check_failed($sformatf("stale tail, class %0d offset %0d%s: instrument %0d published before its release",
                             class_number, offset, lead ? " J first" : "", other));

    // J leaves slot A once the time base reaches its release
    step_ticks(wheel_slots / 4 + 2, 1);
    wait_idle(2000, "stale tail, entry in slot A");
    if (pair_snapshots[other * 4 + class_number] != other_before + 2)
      check_failed($sformatf("stale tail, class %0d offset %0d%s: instrument %0d published %0d times, expected 2",
                             class_number, offset, lead ? " J first" : "", other,
                             pair_snapshots[other * 4 + class_number] - other_before));
  endtask

  // The cursor is held at tick P on a due head while egress is held, and
  // the time base moves to P + 63, so the cursor lags nearly a lap. With
  // interval 63, an entry published at P + ahead and updated again is
  // released at P + ahead + 63, in a slot that the cursor passes while it
  // catches up, when that release lies exactly ahead ticks after now.
  task automatic lagging_cursor_trial(input integer group, input [15:0] start, input integer ahead);
    integer    c;
    integer    k;
    integer    waited;
    integer    instrument;
    integer    earlier_count [0:3];
    reg        seen;
    reg [15:0] release_tick;
    reg [31:0] due_cycle;
    reg [31:0] first_header;
    instrument = 16 * group + 2;

    // Count up to P at one tick per cycle, which the cursor follows
    tick_period = 1;
    waited = 0;
    while (tick[15:0] != start && waited < 70000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    tick_period = 0;
    repeat (8) @(negedge core_clk);
    if (tick[15:0] != start)
      check_failed($sformatf("bench: time base at %h, not %h", tick[15:0], start));
    ready_mode = 2;

    // Two heads, the entry, then six heads that hold the cursor
    for (k = 0; k < 9; k = k + 1)
      update_queue.push_back(make_update(16 * group + k, k, price_serial + k, 20'h60));
    price_serial = price_serial + 9;
    wait_accepted(accepted_updates + 9);
    repeat (80) @(negedge core_clk);

    tick_load = tick + ahead;
    loads_requested = loads_requested + 1;
    repeat (4) @(negedge core_clk);
    for (c = 0; c < 4; c = c + 1)
      earlier_count[c] = pair_snapshots[instrument * 4 + c];
    ready_mode = 0;
    waited = 0;
    seen = 1'b0;
    while (!seen && waited < 1000) begin
      @(negedge core_clk);
      waited = waited + 1;
      seen = 1'b1;
      for (c = 0; c < 4; c = c + 1)
        if (pair_snapshots[instrument * 4 + c] == earlier_count[c])
          seen = 1'b0;
    end
    ready_mode = 2;
    for (c = 0; c < 4; c = c + 1)
      if (pair_publish[instrument * 4 + c] != start + ahead)
        check_failed($sformatf("bench: lagging cursor, class %0d published the entry at %h, not %h", c,
                               pair_publish[instrument * 4 + c], start + ahead));

    // Queue it again, then move the time base to P + 63 and let the
    // cursor catch up with no entry due
    update_queue.push_back(make_update(instrument, 10, price_serial, 20'h61));
    price_serial = price_serial + 1;
    wait_accepted(accepted_updates + 1);
    repeat (60) @(negedge core_clk);
    tick_load = tick + wheel_slots - 1 - ahead;
    loads_requested = loads_requested + 1;
    repeat (4) @(negedge core_clk);
    for (c = 0; c < 4; c = c + 1)
      earlier_count[c] = pair_snapshots[instrument * 4 + c];
    ready_mode = 0;
    repeat (wheel_slots + 190) @(negedge core_clk);
    for (c = 0; c < 4; c = c + 1)
      if (pair_snapshots[instrument * 4 + c] != earlier_count[c])
        check_failed($sformatf("lagging cursor, class %0d: entry released at %h published at %h, %0d ticks early",
                               c, pair_release[instrument * 4 + c], pair_publish[instrument * 4 + c], ahead));

    // Count up to the release, where the first header must follow within
    // 11 cycles
    release_tick = start + ahead + wheel_slots - 1;
    tick_period = 4;
    waited = 0;
    while (tick[15:0] != release_tick && waited < 4 * wheel_slots + 40) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    due_cycle = cycle;
    wait_idle(2000, "lagging cursor");
    first_header = 32'hFFFF_FFFF;
    for (c = 0; c < 4; c = c + 1)
      if (pair_snapshots[instrument * 4 + c] != earlier_count[c] && pair_cycle[instrument * 4 + c] < first_header)
        first_header = pair_cycle[instrument * 4 + c];
    if (first_header - due_cycle > 11)
      check_failed($sformatf("lagging cursor, %0d ahead: first header %0d cycles after time_base reached the release %h",
                             ahead, first_header - due_cycle, release_tick));
  endtask

  // Headers presented from cycle first to cycle last - 1
  function automatic integer headers_between(input [31:0] first, input [31:0] last);
    integer k;
    headers_between = 0;
    for (k = 1; k <= 64 && k <= headers_seen; k = k + 1)
      if (header_log[(headers_seen - k) % 64] >= first && header_log[(headers_seen - k) % 64] < last)
        headers_between = headers_between + 1;
  endfunction

  // The time base steps every cycle and each instrument's next update is
  // sent as its snapshot completes, so every entry after an instrument's
  // first is queued WHEEL_SLOTS-1 ticks ahead. Its header must follow
  // within 11 cycles of time_base first presenting the release, plus five
  // for each other header in between. The classes of the mask get count
  // instruments each, first sent 8 cycles apart.
  task automatic stepping_latency_trial(input [3:0] mask, input integer count, input integer rounds);
    integer    c;
    integer    k;
    integer    total;
    integer    finished;
    integer    elapsed;
    integer    limit;
    integer    latency;
    integer    bound;
    integer    checked;
    integer    misses;
    integer    longest;
    integer    pair;
    integer    instrument [0:15];
    integer    class_of [0:15];
    integer    earlier [0:15];
    integer    done [0:15];
    reg [15:0] bits;
    reg [31:0] presented;
    reg [31:0] header;
    string     first_miss;

    // Core reset, so that every wheel starts from now
    generator = 0;
    source_mode = 2;
    ready_mode = 0;
    tick_period = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (50) @(posedge core_clk);
    core_reset_release(0.5);
    wait_clear;
    total = 0;
    for (c = 0; c < 4; c = c + 1)
      if (mask[c]) begin
        bits = 16'd0;
        for (k = 0; k < count; k = k + 1) begin
          instrument[total] = 192 + 4 * c + k;
          class_of[total] = c;
          bits[4 * c + k] = 1'b1;
          total = total + 1;
        end
        set_interval(c, wheel_slots - 1);
        write_config(ADDRESS_SUBSCRIBE + 16 * c + 12, bits);
      end
    for (k = 0; k < total; k = k + 1) begin
      earlier[k] = pair_snapshots[instrument[k] * 4 + class_of[k]];
      done[k] = 0;
    end

    tick_period = 1;
    elapsed = 0;
    limit = rounds * (wheel_slots + 100) + 8 * total + 500;
    finished = 0;
    checked = 0;
    misses = 0;
    longest = 0;
    first_miss = "";
    while (finished < total && elapsed < limit) begin
      for (k = 0; k < total; k = k + 1)
        if (elapsed == 8 * k) begin
          update_queue.push_back(make_update(instrument[k], 0, price_serial, 20'hB0));
          price_serial = price_serial + 1;
        end
      @(negedge core_clk);
      elapsed = elapsed + 1;
      for (k = 0; k < total; k = k + 1) begin
        pair = instrument[k] * 4 + class_of[k];
        if (pair_snapshots[pair] - earlier[k] > done[k]) begin
          done[k] = done[k] + 1;

          // The first entry of each instrument is released as it is queued
          if (done[k] > 1) begin
            header = pair_cycle[pair];
            presented = model.first_presented(pair_release[pair]);
            latency = header - presented;
            bound = 11 + 5 * headers_between(presented, header);
            checked = checked + 1;
            if (latency > longest)
              longest = latency;
            if (presented > header || latency > bound) begin
              misses = misses + 1;
              if (misses == 1)
                first_miss = $sformatf("class %0d instrument %0d, entry %0d: header %0d cycles after time_base first presented the release %h, at most %0d",
                                       class_of[k], instrument[k], done[k], latency, pair_release[pair], bound);
            end
          end
          if (done[k] < rounds) begin
            update_queue.push_back(make_update(instrument[k], done[k] % 16, price_serial, 20'hB1));
            price_serial = price_serial + 1;
          end
          else
            finished = finished + 1;
        end
      end
    end
    tick_period = 0;
    $display("%s: time base stepping every cycle, classes %b, %0d slots: %0d headers checked, at most %0d cycles after the release was presented, %0d late",
             test_name, mask, wheel_slots, checked, longest, misses);
    if (finished < total)
      check_failed($sformatf("time base stepping every cycle, classes %b: %0d of %0d instruments did not reach %0d snapshots in %0d cycles",
                             mask, total - finished, total, rounds, limit));
    if (misses != 0)
      check_failed($sformatf("time base stepping every cycle, classes %b, %0d slots: %0d of %0d headers late, first %s",
                             mask, wheel_slots, misses, checked, first_miss));
  endtask

  // Entries that are not due are loaded as heads in the cycles before an
  // entry's release, while the time base steps every cycle. They must not
  // delay it: the header still follows within 11 cycles.
  task automatic fresh_heads_trial(input integer class_number);
    integer    offset;
    integer    k;
    integer    waited;
    integer    latency;
    integer    longest;
    integer    other;
    integer    earlier;
    reg [15:0] published;
    reg [15:0] release_tick;
    fresh_core;
    set_interval(class_number, wheel_slots - 1);
    write_config(ADDRESS_SUBSCRIBE + 16 * class_number + 12, 16'h0100);
    for (k = 13; k < 16; k = k + 1)
      write_config(ADDRESS_SUBSCRIBE + 16 * class_number + k, 16'hFFFF);
    tick_period = 1;
    longest = 0;
    for (offset = 0; offset < 12 && offset <= wheel_slots - 30; offset = offset + 1) begin
      earlier = pair_snapshots[200 * 4 + class_number];
      other = 208 + 3 * offset;

      // X is published and queued again for WHEEL_SLOTS-1 ticks later.
      // Three idle instruments are published right after it.
      update_queue.push_back(make_update(200, offset % 16, price_serial, 20'hD0));
      price_serial = price_serial + 1;
      waited = 0;
      while (pair_snapshots[200 * 4 + class_number] == earlier && waited < 400) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      published = pair_publish[200 * 4 + class_number];
      release_tick = published + wheel_slots - 1;
      update_queue.push_back(make_update(200, (offset + 1) % 16, price_serial, 20'hD1));
      for (k = 0; k < 3; k = k + 1)
        update_queue.push_back(make_update(other + k, k, price_serial + 1 + k, 20'hD2));
      price_serial = price_serial + 4;

      // Queued again shortly before X's release, their entries are heads
      // that are not due
      while (tick[15:0] != release_tick - 16'd4 - offset)
        @(negedge core_clk);
      for (k = 0; k < 3; k = k + 1)
        update_queue.push_back(make_update(other + k, k + 4, price_serial + k, 20'hD3));
      price_serial = price_serial + 3;
      waited = 0;
      while (pair_snapshots[200 * 4 + class_number] != earlier + 2 && waited < 400) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (pair_snapshots[200 * 4 + class_number] != earlier + 2 || pair_release[200 * 4 + class_number] != release_tick) begin
        check_failed($sformatf("bench: fresh heads, class %0d, offset %0d: X's second entry, released at %h, not seen",
                               class_number, offset, release_tick));
      end
      else begin
        latency = pair_cycle[200 * 4 + class_number] - model.first_presented(release_tick);
        if (latency > longest)
          longest = latency;
        if (latency > 11)
          check_failed($sformatf("fresh heads, class %0d, offset %0d: header %0d cycles after time_base first presented the release %h, at most 11",
                                 class_number, offset, latency, release_tick));
      end
    end
    tick_period = 0;
    $display("%s: heads that are not due loaded before a release, class %0d, %0d slots: headers at most %0d cycles after the release",
             test_name, class_number, wheel_slots, longest);
  endtask

  // Class c's cursor waits on the slot of A's second entry, released at
  // T0 + WHEEL_SLOTS, when K is queued with release T0 + WHEEL_SLOTS-1 in the
  // slot before it. The time base then steps to A's release offset cycles
  // after K's acceptance. K's release is the earlier one unless the step came
  // before it was computed, in which case the two tie and A was queued first.
  task automatic cursor_slot_trial(input integer class_number, input integer first, input integer offset,
                                   output reg earlier_release);
    integer    waited;
    integer    held;
    integer    again;
    integer    late;
    integer    held_before;
    integer    again_before;
    integer    late_before;
    reg [31:0] origin;
    reg [15:0] again_release;
    reg [15:0] late_release;
    reg        late_first;
    held = first;
    again = first + 1;
    late = first + 2;
    earlier_release = 1'b0;
    ready_mode = 2;
    origin = tick + 4 * wheel_slots;
    tick_load = origin;
    loads_requested = loads_requested + 1;
    repeat (4) @(negedge core_clk);

    // X is published at T0 and its header held, A waits behind it
    update_queue.push_back(make_update(held, 1, price_serial, 20'hF0));
    wait_accepted(accepted_updates + 1);
    waited = 0;
    while (!egress_valid && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!egress_valid)
      check_failed($sformatf("bench: cursor slot, offset %0d: X never presented", offset));
    repeat (60) @(negedge core_clk);
    update_queue.push_back(make_update(again, 2, price_serial + 1, 20'hF1));
    wait_accepted(accepted_updates + 1);
    repeat (60) @(negedge core_clk);

    // A is published at T0 + 1
    steps_requested = steps_requested + 1;
    repeat (20) @(negedge core_clk);
    again_before = pair_snapshots[again * 4 + class_number];
    ready_mode = 0;
    waited = 0;
    while (pair_snapshots[again * 4 + class_number] == again_before && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (pair_snapshots[again * 4 + class_number] == again_before || pair_publish[again * 4 + class_number] != origin[15:0] + 16'd1)
      check_failed($sformatf("bench: cursor slot, offset %0d: A not published at %h", offset, origin[15:0] + 16'd1));

    // A again, released in the slot where the cursor waits, then K at now
    repeat (20) @(negedge core_clk);
    again_before = pair_snapshots[again * 4 + class_number];
    held_before = pair_snapshots[held * 4 + class_number];
    late_before = pair_snapshots[late * 4 + class_number];
    update_queue.push_back(make_update(again, 3, price_serial + 2, 20'hF2));
    wait_accepted(accepted_updates + 1);
    repeat (40) @(negedge core_clk);
    tick_load = origin + wheel_slots - 1;
    loads_requested = loads_requested + 1;
    repeat (20) @(negedge core_clk);
    update_queue.push_back(make_update(late, 4, price_serial + 3, 20'hF3));
    price_serial = price_serial + 4;
    wait_accepted(accepted_updates + 1);
    repeat (offset) @(negedge core_clk);
    steps_requested = steps_requested + 1;

    waited = 0;
    while ((pair_snapshots[again * 4 + class_number] == again_before || pair_snapshots[late * 4 + class_number] == late_before) &&
           waited < 400) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    again_release = pair_release[again * 4 + class_number];
    late_release = pair_release[late * 4 + class_number];
    if (pair_snapshots[again * 4 + class_number] == again_before || pair_snapshots[late * 4 + class_number] == late_before ||
        pair_snapshots[held * 4 + class_number] != held_before)
      check_failed($sformatf("bench: cursor slot, offset %0d: A and K not published once each within 400 cycles", offset));
    else if (again_release != origin[15:0] + wheel_slots ||
             (late_release != origin[15:0] + wheel_slots - 1 && late_release != origin[15:0] + wheel_slots))
      check_failed($sformatf("bench: cursor slot, offset %0d: A released at %h and K at %h, T0 %h", offset,
                             again_release, late_release, origin[15:0]));
    else begin
      earlier_release = late_release != again_release;
      late_first = pair_cycle[late * 4 + class_number] < pair_cycle[again * 4 + class_number];
      if (earlier_release && !late_first)
        check_failed($sformatf("cursor slot, class %0d, %0d slots, step %0d cycles after K's acceptance: A (release %h) published at %h ahead of K (release %h, published at %h)",
                               class_number, wheel_slots, offset + 1, again_release, pair_publish[again * 4 + class_number],
                               late_release, pair_publish[late * 4 + class_number]));
      if (!earlier_release && late_first)
        check_failed($sformatf("cursor slot, class %0d, %0d slots, step %0d cycles after K's acceptance: K published ahead of A, both released at %h, A queued first",
                               class_number, wheel_slots, offset + 1, again_release));
    end
  endtask

  task automatic cursor_slot_sweep(input integer class_number);
    integer offset;
    integer earlier;
    reg     earlier_release;
    fresh_core;
    set_interval(class_number, wheel_slots - 1);
    subscribe(class_number, instrument_range(64, 111));
    ready_mode = 0;
    earlier = 0;
    for (offset = 0; offset < 16; offset = offset + 1) begin
      cursor_slot_trial(class_number, 64 + 3 * offset, offset, earlier_release);
      if (earlier_release)
        earlier = earlier + 1;
    end
    $display("%s: cursor slot, class %0d, %0d slots: K released a tick before A in %0d of 16 tries",
             test_name, class_number, wheel_slots, earlier);
    if (earlier == 0)
      check_failed($sformatf("bench: cursor slot, class %0d: K's release never came before A's", class_number));
  endtask

  // An append that reaches its wheel a tick behind now, as a head with a
  // later release becomes due in the next slot. With the time base stepping
  // every cycle, A's release is taken in U3 as now and A reaches the wheels
  // from U4 a tick later, the cycle in which B, queued earlier with its
  // release a tick after A's, becomes due. A and B are subscribed in every
  // class, so one round covers one slot of all four wheels.
  localparam integer BEHIND_INTERVAL = 16;
  localparam integer BEHIND_FIRST = 40;
  localparam integer BEHIND_SECOND = 41;

  task automatic behind_append_round(input integer slot, input integer delay, output integer hits);
    integer    c;
    integer    waited;
    integer    left;
    integer    first_before [0:3];
    integer    second_before [0:3];
    integer    first_pair;
    integer    second_pair;
    reg [31:0] base;
    reg [31:0] push_tick;
    reg [15:0] first_release;
    reg [15:0] second_release;
    reg [15:0] due_tick;
    hits = 0;

    // Time base held at P, with A's release P + interval - 1 in the slot
    tick_period = 0;
    base = (tick + 2 * wheel_slots) & ~(wheel_slots - 1);
    base = base + ((slot - BEHIND_INTERVAL + 1) & (wheel_slots - 1));
    due_tick = base[15:0] + BEHIND_INTERVAL;
    tick_load = base;
    loads_requested = loads_requested + 1;
    repeat (4) @(negedge core_clk);

    // B is published at P and queued again for P + interval
    for (c = 0; c < 4; c = c + 1)
      second_before[c] = pair_snapshots[BEHIND_SECOND * 4 + c];
    update_queue.push_back(make_update(BEHIND_SECOND, slot % 16, price_serial, 20'hC0));
    price_serial = price_serial + 1;
    waited = 0;
    left = 4;
    while (left != 0 && waited < 300) begin
      @(negedge core_clk);
      waited = waited + 1;
      left = 0;
      for (c = 0; c < 4; c = c + 1)
        if (pair_snapshots[BEHIND_SECOND * 4 + c] == second_before[c])
          left = left + 1;
    end
    for (c = 0; c < 4; c = c + 1)
      if (pair_snapshots[BEHIND_SECOND * 4 + c] == second_before[c] || pair_publish[BEHIND_SECOND * 4 + c] != base[15:0])
        check_failed($sformatf("bench: append behind now, slot %0d: B not published at %h in class %0d", slot, base[15:0], c));
    update_queue.push_back(make_update(BEHIND_SECOND, (slot + 1) % 16, price_serial, 20'hC1));
    price_serial = price_serial + 1;
    wait_accepted(accepted_updates + 1);
    repeat (20) @(negedge core_clk);

    // A is pushed so that its release is taken at P + interval - 1
    for (c = 0; c < 4; c = c + 1) begin
      first_before[c] = pair_snapshots[BEHIND_FIRST * 4 + c];
      second_before[c] = pair_snapshots[BEHIND_SECOND * 4 + c];
    end
    tick_period = 1;
    push_tick = base + BEHIND_INTERVAL - 1 - delay;
    waited = 0;
    while (tick != push_tick && waited < BEHIND_INTERVAL) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (tick != push_tick)
      check_failed($sformatf("bench: append behind now, slot %0d: time base passed %h before A could be pushed", slot, push_tick[15:0]));
    update_queue.push_back(make_update(BEHIND_FIRST, slot % 16, price_serial, 20'hC2));
    price_serial = price_serial + 1;

    waited = 0;
    left = 8;
    while (left != 0 && waited < 400) begin
      @(negedge core_clk);
      waited = waited + 1;
      left = 0;
      for (c = 0; c < 4; c = c + 1)
        left = left + (pair_snapshots[BEHIND_FIRST * 4 + c] == first_before[c]) +
                      (pair_snapshots[BEHIND_SECOND * 4 + c] == second_before[c]);
    end
    tick_period = 0;

    // A first in every class
    for (c = 0; c < 4; c = c + 1) begin
      first_pair = BEHIND_FIRST * 4 + c;
      second_pair = BEHIND_SECOND * 4 + c;
      first_release = pair_release[first_pair];
      second_release = pair_release[second_pair];
      if (pair_snapshots[first_pair] == first_before[c] || pair_snapshots[second_pair] == second_before[c])
        check_failed($sformatf("bench: append behind now, slot %0d: A and B not published within 400 cycles in class %0d", slot, c));
      else if (second_release != due_tick || first_release != due_tick - 16'd1)
        check_failed($sformatf("bench: append behind now, slot %0d, class %0d: A released at %h and B at %h, expected %h and %h",
                               slot, c, first_release, second_release, due_tick - 16'd1, due_tick));
      else if (pair_cycle[second_pair] < pair_cycle[first_pair])
        check_failed($sformatf("append behind now, class %0d, %0d slots: B (release %h, slot %0d) published ahead of A (release %h, slot %0d), whose append reached the wheel as B became due",
                               c, wheel_slots, second_release, second_release & (wheel_slots - 1),
                               first_release, first_release & (wheel_slots - 1)));
      else
        hits = hits + 1;
    end
  endtask

  task automatic behind_append_sweep;
    integer    c;
    integer    slot;
    integer    hits;
    integer    total;
    integer    delay;
    integer    waited;
    integer    left;
    integer    earlier [0:3];
    reg [31:0] push_tick;
    fresh_core;
    for (c = 0; c < 4; c = c + 1) begin
      set_interval(c, BEHIND_INTERVAL);
      write_config(ADDRESS_SUBSCRIBE + 16 * c + BEHIND_FIRST / 16, 16'd3 << (BEHIND_FIRST % 16));
    end
    ready_mode = 0;

    // Delay from pushing an idle update to the tick its release is taken at
    for (c = 0; c < 4; c = c + 1)
      earlier[c] = pair_snapshots[BEHIND_FIRST * 4 + c];
    tick_period = 1;
    repeat (4) @(negedge core_clk);
    push_tick = tick;
    update_queue.push_back(make_update(BEHIND_FIRST, 0, price_serial, 20'hC3));
    price_serial = price_serial + 1;
    waited = 0;
    left = 4;
    while (left != 0 && waited < 300) begin
      @(negedge core_clk);
      waited = waited + 1;
      left = 0;
      for (c = 0; c < 4; c = c + 1)
        left = left + (pair_snapshots[BEHIND_FIRST * 4 + c] == earlier[c]);
    end
    tick_period = 0;
    delay = (pair_release[BEHIND_FIRST * 4] - push_tick[15:0]) & 16'hFFFF;
    if (left != 0 || delay < 1 || delay > BEHIND_INTERVAL - 4) begin
      check_failed($sformatf("bench: append behind now: release %0d ticks after the push, 1 to %0d expected", delay, BEHIND_INTERVAL - 4));
      delay = 6;
    end

    total = 0;
    for (slot = 0; slot < wheel_slots; slot = slot + 1) begin
      behind_append_round(slot, delay, hits);
      total = total + hits;
    end
    $display("%s: append a tick behind now as the next slot's head becomes due, %0d slots: A first in %0d of %0d slot-class pairs, release %0d ticks after the push",
             test_name, wheel_slots, total, 4 * wheel_slots, delay);
  endtask

  // A head refilled into the cursor's slot after a pop, a lap later than the
  // popped head, becomes due as the search of the refill cycle still ranks
  // the slot by the popped head. K waits due in the next slot meanwhile; the
  // refilled head must not overtake it. Instruments A, X, B and K of one
  // class with interval WHEEL_SLOTS-1, T = T0 + WHEEL_SLOTS-1:
  // A is published at T0 and queued again for T; X is published at T0 and
  // its header held; B is queued at T0. At T+1 X leaves alone, B is published
  // at T+1 with its header held, and B is queued again for T+64 (behind A in
  // its slot), then K at T+1. Egress is released, and the time base steps to
  // T+WHEEL_SLOTS some cycles later (from T+1, or in the second set from
  // T+WHEEL_SLOTS-1, one tick). A, then K, then B.
  localparam integer REFILL_A = 120;
  localparam integer REFILL_X = 121;
  localparam integer REFILL_B = 122;
  localparam integer REFILL_K = 123;

  task automatic wait_pair_count(input integer pair, input integer count, input integer limit, input string what);
    integer waited;
    waited = 0;
    while (pair_snapshots[pair] < count && waited < limit) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (pair_snapshots[pair] < count)
      check_failed($sformatf("bench: refill at the cursor: %s not published within %0d cycles", what, limit));
  endtask

  task automatic refill_cursor_trial(input integer class_number, input integer delay, input integer one_tick,
                                     output reg ordered);
    integer    waited;
    integer    a_pair;
    integer    x_pair;
    integer    b_pair;
    integer    k_pair;
    integer    a_before;
    integer    x_before;
    integer    b_before;
    integer    k_before;
    reg [31:0] origin;
    reg [15:0] t;
    reg [15:0] b_due;
    string     from_text;
    from_text = "T+1";
    if (one_tick)
      from_text = "a tick before";
    a_pair = REFILL_A * 4 + class_number;
    x_pair = REFILL_X * 4 + class_number;
    b_pair = REFILL_B * 4 + class_number;
    k_pair = REFILL_K * 4 + class_number;
    ordered = 1'b0;
    origin = tick + 4 * wheel_slots;
    t = origin[15:0] + wheel_slots - 1;
    b_due = t + wheel_slots;
    tick_load = origin;
    loads_requested = loads_requested + 1;
    repeat (4) @(negedge core_clk);

    // 1. A is published at T0
    ready_mode = 0;
    a_before = pair_snapshots[a_pair];
    update_queue.push_back(make_update(REFILL_A, 1, price_serial, 20'hD0));
    wait_accepted(accepted_updates + 1);
    wait_pair_count(a_pair, a_before + 1, 200, "A at T0");
    if (pair_publish[a_pair] != origin[15:0])
      check_failed($sformatf("bench: refill at the cursor: A published at %h, not at T0 %h", pair_publish[a_pair], origin[15:0]));

    // 2. X is published at T0 and its header held
    repeat (20) @(negedge core_clk);
    ready_mode = 2;
    update_queue.push_back(make_update(REFILL_X, 2, price_serial + 1, 20'hD1));
    wait_accepted(accepted_updates + 1);
    waited = 0;
    while (!egress_valid && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!egress_valid)
      check_failed("bench: refill at the cursor: X never presented");

    // 3. B is queued at T0, 4. A again for T
    repeat (60) @(negedge core_clk);
    update_queue.push_back(make_update(REFILL_B, 3, price_serial + 2, 20'hD2));
    wait_accepted(accepted_updates + 1);
    repeat (40) @(negedge core_clk);
    update_queue.push_back(make_update(REFILL_A, 4, price_serial + 3, 20'hD3));
    wait_accepted(accepted_updates + 1);

    // 5. At T+1 egress takes X's five beats alone; B is published at T+1
    repeat (40) @(negedge core_clk);
    tick_load = origin + wheel_slots;
    loads_requested = loads_requested + 1;
    repeat (20) @(negedge core_clk);
    b_before = pair_snapshots[b_pair];
    x_before = pair_snapshots[x_pair];
    ready_mode = 0;
    waited = 0;
    while (beat_index != 4 && waited < 100) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    ready_mode = 2;
    if (beat_index != 4)
      check_failed("bench: refill at the cursor: X's beats not taken");
    waited = 0;
    while (!(egress_valid && beat_index == 0) && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (pair_snapshots[x_pair] != x_before + 1 || !egress_valid || egress_data[7:0] != REFILL_B[7:0] ||
        egress_data[47:32] != t + 16'd1)
      check_failed($sformatf("bench: refill at the cursor: B's header not presented at %h after X alone", t + 16'd1));

    // 6. B again for T+64, behind A in its slot, 7. K at T+1
    repeat (40) @(negedge core_clk);
    update_queue.push_back(make_update(REFILL_B, 5, price_serial + 4, 20'hD4));
    wait_accepted(accepted_updates + 1);
    repeat (40) @(negedge core_clk);
    k_before = pair_snapshots[k_pair];
    a_before = pair_snapshots[a_pair];
    update_queue.push_back(make_update(REFILL_K, 6, price_serial + 5, 20'hD5));
    price_serial = price_serial + 6;
    wait_accepted(accepted_updates + 1);

    // 8. Egress released, the time base at T+WHEEL_SLOTS delay cycles later
    if (one_tick) begin
      repeat (20) @(negedge core_clk);
      tick_load = origin + 2 * wheel_slots - 2;
      loads_requested = loads_requested + 1;
      repeat (20) @(negedge core_clk);
    end
    else
      repeat (40) @(negedge core_clk);
    ready_mode = 0;
    repeat (delay) @(negedge core_clk);
    tick_load = origin + 2 * wheel_slots - 1;
    loads_requested = loads_requested + 1;

    wait_pair_count(b_pair, b_before + 2, 400, "B twice");
    wait_pair_count(k_pair, k_before + 1, 400, "K");
    wait_pair_count(a_pair, a_before + 1, 400, "A at T");
    if (pair_release[a_pair] != t || pair_release[k_pair] != t + 16'd1 || pair_release[b_pair] != b_due)
      check_failed($sformatf("bench: refill at the cursor, delay %0d: A released at %h, K at %h and B at %h; expected %h, %h and %h",
                             delay, pair_release[a_pair], pair_release[k_pair], pair_release[b_pair],
                             t, t + 16'd1, b_due));
    else if (pair_cycle[a_pair] > pair_cycle[k_pair] || pair_cycle[k_pair] > pair_cycle[b_pair])
      check_failed($sformatf("refill at the cursor, class %0d, %0d slots, time base at %h %0d cycles after egress rose from %s: published A (release %h) at %h, K (release %h) at %h, B (release %h) at %h, in cycles %0d, %0d and %0d; order A, K, B expected",
                             class_number, wheel_slots, b_due, delay, from_text,
                             pair_release[a_pair], pair_publish[a_pair], pair_release[k_pair], pair_publish[k_pair],
                             pair_release[b_pair], pair_publish[b_pair],
                             pair_cycle[a_pair], pair_cycle[k_pair], pair_cycle[b_pair]));
    else
      ordered = 1'b1;
  endtask

  task automatic refill_cursor_sweep(input integer class_number);
    integer delay;
    integer one_tick;
    integer ordered_count;
    reg     ordered;
    fresh_core;
    set_interval(class_number, wheel_slots - 1);
    subscribe(class_number, instrument_range(REFILL_A, REFILL_K));
    ordered_count = 0;
    for (one_tick = 0; one_tick < 2; one_tick = one_tick + 1)
      for (delay = 0; delay < 24; delay = delay + 1) begin
        refill_cursor_trial(class_number, delay, one_tick, ordered);
        if (ordered)
          ordered_count = ordered_count + 1;
      end
    $display("%s: refill at the cursor, class %0d, %0d slots: A, K, B in order in %0d of 48 tries",
             test_name, class_number, wheel_slots, ordered_count);
  endtask

  task automatic run_wheels;
    integer    k;
    integer    offset;
    integer    ahead [0:9];
    reg [15:0] start;
    start_up(16'h2000, 0);
    source_mode = 2;
    generator = 0;
    ready_mode = 0;

    round_robin_burst(0, 4'b1111);
    round_robin_burst(1, 4'b1011);
    round_robin_burst(2, 4'b0110);
    round_robin_burst(3, 4'b1101);
    for (k = 0; k < 4; k = k + 1)
      bypass_sweep(5 + k, 4'b0001 << k, 12);
    bypass_sweep(4, 4'b1111, 24);

    for (k = 0; k < 4; k = k + 1) begin
      set_interval(k, wheel_slots * 5 / 8);
      subscribe_group(10 + k, 4'b0001 << k);
    end
    for (k = 0; k < 4; k = k + 1)
      for (offset = 0; offset < 12; offset = offset + 1)
        stale_tail_trial(k, offset < 4, (offset < 4) ? offset : offset - 4);

    for (k = 0; k < 4; k = k + 1)
      set_interval(k, wheel_slots - 1);
    ahead = '{1, 2, 3, 4, 5, 8, 16, 32, 48, 63};
    start = tick[15:0] + 16'h0100;
    for (k = 0; k < 10; k = k + 1) begin
      if (ahead[k] > wheel_slots - 1)
        ahead[k] = wheel_slots - 1;
      lagging_cursor_trial(4, start, ahead[k]);

      // The last publish must lie more than an interval behind the next start
      start = start + ((wheel_slots > 64) ? 4 * wheel_slots : 16'h0100);
    end
    drain(20000);
    stepping_latency_trial(4'b0010, 1, 40);
    stepping_latency_trial(4'b1111, 3, 40);
    for (k = 0; k < 4; k = k + 1)
      fresh_heads_trial(k);
    cursor_slot_sweep(1);
    behind_append_sweep;
    refill_cursor_sweep(2);
    drain(20000);
  endtask

  // Every instrument in every class with interval 0, updates to random
  // instruments in half the cycles and the time base in random steps, so
  // that every head is due and the sweeper is the bottleneck. After 4,000
  // cycles both stop. An entry's release is then the tick at which it was
  // computed, somewhere from its update's acceptance to the held tick. A
  // pair whose release could read as not due at the held tick may stay
  // owed and is counted apart. Every other owed pair must be published.
  task automatic saturated_trial(input integer duration);
    integer    c;
    integer    i;
    integer    serial;
    integer    waited;
    integer    owed_stop;
    integer    due_left;
    integer    may_stay;
    integer    first_instrument;
    integer    first_class;
    reg [31:0] held;
    reg [31:0] start_tick;
    reg [31:0] first_tick;
    for (c = 0; c < 4; c = c + 1) begin
      set_interval(c, 0);
      subscribe(c, ALL_INSTRUMENTS);
    end
    start_tick = tick;
    generator = 1;
    traffic_low = 0;
    traffic_high = 255;
    ready_mode = 0;
    source_mode = 4;
    start_random_ticks;
    repeat (duration) @(negedge core_clk);
    generator = 0;
    source_mode = 0;
    tick_random = 1'b0;
    while (ingest_valid)
      @(negedge core_clk);
    repeat (4) @(negedge core_clk);
    held = tick;
    owed_stop = model.owed_total;

    // Due pairs drain at one snapshot every five cycles at most
    waited = 0;
    while (model.owed_total != 0 && waited < 7000) begin
      repeat (50) @(negedge core_clk);
      waited = waited + 50;
    end
    due_left = 0;
    may_stay = 0;
    first_instrument = -1;
    first_class = 0;
    first_tick = 32'd0;
    for (i = 0; i < 256; i = i + 1)
      for (c = 0; c < 4; c = c + 1) begin
        serial = model.owed_first(i, c);
        if (serial != 0) begin
          if (held - model.update_tick[serial] >= 32'h0001_0000 - wheel_slots + 1)
            may_stay = may_stay + 1;
          else begin
            due_left = due_left + 1;
            if (first_instrument < 0) begin
              first_instrument = i;
              first_class = c;
              first_tick = model.update_tick[serial];
            end
          end
        end
      end
    if (tick != held)
      check_failed("bench: saturated load, the time base moved");
    $display("%s: saturated load for %0d cycles, %0d slots: time base from %h to %h, %0d pairs owed at the stop, after %0d cycles %0d due pairs and %0d pairs that may read as not due still owed",
             test_name, duration, wheel_slots, start_tick, held, owed_stop, waited, due_left, may_stay);
    if (due_left != 0)
      check_failed($sformatf("saturated load for %0d cycles, %0d slots: %0d instrument-class pairs with due entries not published %0d cycles after the time base stopped at %h (first: instrument %0d class %0d, update accepted at tick %h)",
                             duration, wheel_slots, due_left, waited, held[15:0], first_instrument, first_class, first_tick[15:0]));
  endtask

  // Time base wrapping through zero under traffic
  task automatic run_wrap;
    integer c;
    start_up(16'hFE80, 0);
    for (c = 0; c < 4; c = c + 1)
      subscribe(c, ALL_INSTRUMENTS);
    set_interval(1, 7);
    set_interval(2, 19);
    set_interval(3, wheel_slots - 1);
    tick_period = 2;
    generator = 1;
    source_mode = 1;
    ready_mode = 1;
    ready_percent = 80;
    repeat (3000) @(negedge core_clk);
    if (tick < TICK_BASE + 32'h0001_0000)
      check_failed("bench: time base did not wrap");
    drain(40000);
    saturated_trial(4000);
    drain(40000);
    saturated_trial(12000);
    drain(40000);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL %s: watchdog at %0.1f us", test_name, limit_us);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (test_name)
      "workload":     run_workload;
      "bursty":       run_bursty;
      "core_reset":   run_core_reset;
      "ring_reset":   run_ring_reset;
      "bridge_reset": run_bridge_reset;
      "port_gating":  run_port_gating;
      "backpressure": run_backpressure;
      "long_stall":   run_long_stall;
      "intervals":    run_intervals;
      "hazards":      run_hazards;
      "wrap":         run_wrap;
      "wheels":       run_wheels;
      default:
        check_failed({"unknown test ", test_name});
    endcase
    finish_run;
  end

endmodule
