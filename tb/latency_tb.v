// Pop-to-header latency and snapshot read, on the RTL or the layout netlist
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam      LIMIT = 8;

  localparam [1:0]  OP_WRITE = 2'd2;
  localparam [1:0]  STATUS_DONE = 2'd1;
  localparam [1:0]  STATUS_BUSY = 2'd2;
  localparam [14:0] ADDRESS_INTERVAL = 15'h1000;
  localparam [14:0] ADDRESS_SUBSCRIBE = 15'h1100;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ingest_valid = 1'b0;
  reg  [63:0]  ingest_data = 64'd0;
  wire         ingest_ready;
  wire         egress_valid;
  wire         egress_first;
  wire         egress_last;
  wire [255:0] egress_data;
  reg          egress_ready = 1'b1;
  reg  [15:0]  time_base = 16'h2400;
  reg          ring_in_valid = 1'b0;
  reg  [39:0]  ring_in_data = 40'd0;
  wire         ring_out_valid;
  wire [39:0]  ring_out_data;
  wire [15:0]  scan_out;

  // Scan held off: functional mode
  mdp_slice dut (.*, .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0));

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Probes: the sweeper's pop and the depth bank pins
  // The netlist keeps the sweeper's pick net and the macro instance names
  // of the RTL, so both views are probed at the same points. An escaped
  // name ends at white space, hence the space before each pin name.
  wire        pop;
  wire [15:0] bank_enable;
  wire [15:0] bank_write;
  wire [7:0]  bank_address [0:15];

`define BANK_PINS(n, macro) \
  assign bank_enable[n] = macro .ce_in; \
  assign bank_write[n] = macro .we_in; \
  assign bank_address[n] = macro .addr_in;

`ifdef NETLIST
  `define LAST_BANK dut.\u_depth_store.g_bank[15].u_bank.u_macro
  assign pop = dut.\u_sweeper.pick ;
  `BANK_PINS(0, dut.\u_depth_store.g_bank[0].u_bank.u_macro )
  `BANK_PINS(1, dut.\u_depth_store.g_bank[1].u_bank.u_macro )
  `BANK_PINS(2, dut.\u_depth_store.g_bank[2].u_bank.u_macro )
  `BANK_PINS(3, dut.\u_depth_store.g_bank[3].u_bank.u_macro )
  `BANK_PINS(4, dut.\u_depth_store.g_bank[4].u_bank.u_macro )
  `BANK_PINS(5, dut.\u_depth_store.g_bank[5].u_bank.u_macro )
  `BANK_PINS(6, dut.\u_depth_store.g_bank[6].u_bank.u_macro )
  `BANK_PINS(7, dut.\u_depth_store.g_bank[7].u_bank.u_macro )
  `BANK_PINS(8, dut.\u_depth_store.g_bank[8].u_bank.u_macro )
  `BANK_PINS(9, dut.\u_depth_store.g_bank[9].u_bank.u_macro )
  `BANK_PINS(10, dut.\u_depth_store.g_bank[10].u_bank.u_macro )
  `BANK_PINS(11, dut.\u_depth_store.g_bank[11].u_bank.u_macro )
  `BANK_PINS(12, dut.\u_depth_store.g_bank[12].u_bank.u_macro )
  `BANK_PINS(13, dut.\u_depth_store.g_bank[13].u_bank.u_macro )
  `BANK_PINS(14, dut.\u_depth_store.g_bank[14].u_bank.u_macro )
  `BANK_PINS(15, dut.\u_depth_store.g_bank[15].u_bank.u_macro )
`else
  `define LAST_BANK dut.u_depth_store.g_bank[15].u_bank.u_macro
  assign pop = dut.u_sweeper.pick;
  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin : g_probe
      `BANK_PINS(bank_index, dut.u_depth_store.g_bank[bank_index].u_bank.u_macro)
    end
  endgenerate
`endif

  // Run settings
  reg [8*16-1:0] fault;
  integer        extra_stages = 0;
  integer        errors = 0;

  task automatic failed(input [8*120-1:0] message);
    begin
      errors = errors + 1;
      $display("LATENCY FAIL at %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // Egress as the monitor sees it
  // The extra_stages fault puts registers between the port and the monitor,
  // as an added output stage of the slice would.
  reg  [258:0] egress_stage [0:7];
  wire [258:0] egress_port = {egress_valid & egress_ready, egress_first, egress_last, egress_data};
  wire [258:0] egress_seen = extra_stages == 0 ? egress_port : egress_stage[extra_stages - 1];
  integer      stage;

  always @(posedge core_clk) begin
    for (stage = 7; stage > 0; stage = stage - 1) egress_stage[stage] <= egress_stage[stage - 1];
    egress_stage[0] <= egress_port;
  end

  // Monitor, sampled in the middle of each core_clk cycle
  integer    cycle = 0;
  integer    pops = 0;
  integer    pop_cycle = -1;
  integer    header_cycle = -1;
  integer    read_cycles = 0;
  integer    read_cycle = -1;
  integer    read_banks = 0;
  integer    banks_reading;
  integer    beats = 0;
  reg        in_snapshot = 1'b0;
  reg [63:0] header;
  reg [63:0] beat_word [0:15];
  reg        wrong_row = 1'b0;
  reg [7:0]  expected_row = 8'd0;
  reg [63:0] depth [0:15];
  integer    b;

  always @(negedge core_clk) begin
    cycle = cycle + 1;

    if (pop === 1'b1) begin
      pops = pops + 1;
      if (pop_cycle < 0) pop_cycle = cycle;
    end else if (pop !== 1'b0 && core_rst_n) begin
      failed("the sweeper's pop is unknown");
    end

    banks_reading = 0;
    for (b = 0; b < 16; b = b + 1)
      if (bank_enable[b] === 1'b1 && bank_write[b] === 1'b0) begin
        banks_reading = banks_reading + 1;
        if (bank_address[b] !== expected_row) wrong_row = 1'b1;
      end
    if (banks_reading > 0 && pop_cycle >= 0) begin
      read_cycles = read_cycles + 1;
      if (read_cycle < 0) read_cycle = cycle;
      if (banks_reading > read_banks) read_banks = banks_reading;
    end

    if (egress_seen[258] === 1'b1) begin
      if (egress_seen[257] === 1'b1) begin
        if (header_cycle < 0) header_cycle = cycle;
        header = egress_seen[63:0];
        in_snapshot = 1'b1;
        beats = 0;
      end else if (in_snapshot) begin
        for (b = 0; b < 4; b = b + 1) beat_word[4 * beats + b] = egress_seen[64 * b +: 64];
        beats = beats + 1;
        if (egress_seen[256] === 1'b1) in_snapshot = 1'b0;
      end
    end
  end

  // Ring write, repeated while the node answers busy
  task automatic ring_write(input [14:0] address, input [15:0] data);
    reg [1:0] status;
    integer   frames;
    begin
      status = STATUS_BUSY;
      frames = 0;
      while (status == STATUS_BUSY && frames < 100) begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_in_valid = 1'b1;
        ring_in_data = {5'd0, OP_WRITE, 2'd0, address, data};
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_in_valid = 1'b0;
        status = ring_out_valid === 1'b1 ? ring_out_data[32:31] : 2'd0;
        frames = frames + 1;
      end
      if (status != STATUS_DONE) failed("a ring write was not answered done");
    end
  endtask

  // Update, held until the slice takes it
  task automatic send_update(input [7:0] instrument, input [3:0] bank, input [31:0] price, input [19:0] quantity);
    integer waited;
    begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4);
      ingest_valid = 1'b1;
      ingest_data = {instrument, bank, price, quantity};
      waited = 0;
      @(posedge core_clk);
      while (ingest_ready !== 1'b1 && waited < 1000) begin
        waited = waited + 1;
        @(posedge core_clk);
      end
      if (ingest_ready !== 1'b1) failed("an update was not taken in 1,000 cycles");
      #(CORE_PERIOD / 4);
      ingest_valid = 1'b0;
      depth[bank] = {price, quantity, time_base[11:0]};
    end
  endtask

  // One snapshot: the pop, the bank read and the beats
  integer    latency;
  integer    worst = 0;
  integer    worst_reads = 0;
  integer    fewest_banks = 16;
  integer    measured = 0;

  task automatic expect_snapshot(input [7:0] instrument, input [1:0] class_index, input [15:0] release_tick,
                                 input [8*40-1:0] name);
    integer waited;
    begin
      waited = 0;
      while ((header_cycle < 0 || in_snapshot || beats < 4) && waited < 400) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      repeat (4) @(negedge core_clk);

      if (pop_cycle < 0) begin
        failed({name, ": no pop"});
      end else if (header_cycle < 0 || beats != 4) begin
        failed({name, ": no complete snapshot after the pop"});
      end else begin
        latency = header_cycle - pop_cycle;
        measured = measured + 1;
        if (latency > worst) worst = latency;
        if (read_cycles > worst_reads) worst_reads = read_cycles;
        if (read_banks < fewest_banks) fewest_banks = read_banks;
        $display("LATENCY class %0d, %0s: pop at cycle %0d, bank read at %0d, header at %0d: %0d cycles, read %0d cycle of %0d banks",
                 class_index, name, pop_cycle, read_cycle, header_cycle, latency, read_cycles, read_banks);
        if (pops != 1) failed({name, ": more than one pop, so the case was not free of contention"});
        if (latency > LIMIT) failed({name, ": first egress beat more than 8 cycles after the pop"});
        if (read_cycles != 1 || read_banks != 16) failed({name, ": snapshot not read from all 16 banks in one cycle"});
        if (wrong_row) failed({name, ": a bank read another row than the instrument's"});
        if (header[7:0] !== instrument || header[9:8] !== class_index || header[31:16] !== release_tick)
          failed({name, ": header of another entry"});
        for (b = 0; b < 16; b = b + 1)
          if (beat_word[b] !== depth[b]) begin
            $display("LATENCY bank %0d: %h in the snapshot, %h written", b, beat_word[b], depth[b]);
            failed({name, ": snapshot data differs from the depth written"});
          end
      end
    end
  endtask

  task automatic start_snapshot(input [7:0] instrument);
    begin
      expected_row = instrument;
      pops = 0;
      pop_cycle = -1;
      header_cycle = -1;
      read_cycles = 0;
      read_cycle = -1;
      read_banks = 0;
      beats = 0;
      wrong_row = 1'b0;
    end
  endtask

  // The split_read fault keeps bank 15 out of every snapshot read
  always @(negedge core_clk)
    if (fault == "split_read" && pop === 1'b1) begin
      force `LAST_BANK .ce_in = 1'b0;
      repeat (3) @(negedge core_clk);
      release `LAST_BANK .ce_in;
    end

  integer    class_index;
  reg [7:0]  instrument;
  reg [15:0] release_tick;
  integer    k;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault == "extra_stages") extra_stages = 6;
    else if (fault != "" && fault != "split_read") begin
      $display("LATENCY FAIL no fault named %0s", fault);
      $finish;
    end

    // Both resets, then the clear pass
    #(4 * RING_PERIOD + 0.1);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    if (ingest_ready !== 1'b1) failed("ingest_ready is not high 300 cycles after reset");

    for (class_index = 0; class_index < 4 && errors == 0; class_index = class_index + 1) begin
      instrument = 8'h15 + 8'h47 * class_index;

      // All 16 words of the instrument, while nothing subscribes to it
      start_snapshot(instrument);
      for (k = 0; k < 16; k = k + 1)
        send_update(instrument, k, {instrument, 4'(k), 4'(class_index), 16'hA5C3 ^ 16'(k * 4111)}, 20'(k * 9973 + class_index));
      repeat (20) @(negedge core_clk);
      if (pops != 0 || header_cycle >= 0) failed("an update to an unsubscribed instrument was published");

      // Due at once: interval 0, first update after the clear pass
      ring_write(ADDRESS_INTERVAL + class_index, 16'd0);
      ring_write(ADDRESS_SUBSCRIBE + 16 * class_index + instrument[7:4], 16'd1 << instrument[3:0]);
      start_snapshot(instrument);
      send_update(instrument, 4'd3, 32'h0300_0000 + class_index, 20'h33333);
      expect_snapshot(instrument, class_index, time_base, "due at once");

      // Due eight ticks later: the entry waits on the wheel while the time
      // base steps one tick every four cycles
      ring_write(ADDRESS_INTERVAL + class_index, 16'd8);
      repeat (20) @(negedge core_clk);
      release_tick = time_base + 16'd8;
      start_snapshot(instrument);
      send_update(instrument, 4'd12, 32'h0C00_0000 + class_index, 20'hCCCCC);
      repeat (40) @(negedge core_clk);
      if (pops != 0) failed("an entry was popped before its release tick");
      for (k = 0; k < 8; k = k + 1) begin
        repeat (4) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        time_base = time_base + 16'd1;
      end
      expect_snapshot(instrument, class_index, release_tick, "due on the wheel");
      ring_write(ADDRESS_SUBSCRIBE + 16 * class_index + instrument[7:4], 16'd0);
      time_base = time_base + 16'd16;
      repeat (20) @(negedge core_clk);
    end

    if (measured != 8) failed("not every case gave a measured snapshot");
    $display("LATENCY %0d snapshots: pop to first egress beat at most %0d cycles (limit %0d), depth read over at most %0d cycle%0s, at least %0d of 16 banks in it",
             measured, worst, LIMIT, worst_reads, worst_reads == 1 ? "" : "s", fewest_banks);
    if (errors == 0) $display("LATENCY PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("LATENCY FAIL the run did not end in 400 us");
    $finish;
  end

endmodule
