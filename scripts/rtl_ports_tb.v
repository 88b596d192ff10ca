// Four-state RTL runs at the ports: unknown control outputs, and snapshot latency
`timescale 1ns/1ps

module rtl_ports_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;

  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;
  localparam [1:0] STATUS_DONE = 2'd1;
  localparam [1:0] STATUS_BUSY = 2'd2;

  localparam [14:0] ADDRESS_ID = 15'h0000;
  localparam [14:0] ADDRESS_STATUS = 15'h0002;
  localparam [14:0] ADDRESS_INTERVAL = 15'h1000;
  localparam [14:0] ADDRESS_SUBSCRIBE = 15'h1100;
  localparam [14:0] ADDRESS_SEQUENCE = 15'h1200;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ingest_valid = 1'b0;
  reg  [63:0]  ingest_data = 64'bx;
  wire         ingest_ready;
  wire         egress_valid;
  wire         egress_first;
  wire         egress_last;
  wire [255:0] egress_data;
  reg          egress_ready = 1'b1;
  reg  [15:0]  time_base = 16'h1000;
  reg          ring_in_valid = 1'b0;
  reg  [39:0]  ring_in_data = 40'bx;
  wire         ring_out_valid;
  wire [39:0]  ring_out_data;
  wire [15:0]  scan_out;

  mdp_slice dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .ingest_valid  (ingest_valid),
    .ingest_data   (ingest_data),
    .ingest_ready  (ingest_ready),
    .egress_valid  (egress_valid),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_data   (egress_data),
    .egress_ready  (egress_ready),
    .time_base     (time_base),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks, unrelated in phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  reg [8*16-1:0] test;
  reg [8*16-1:0] fault;
  integer errors = 0;
  integer cycle = 0;

  task automatic failed(input [8*120-1:0] message);
    begin
      errors = errors + 1;
      $display("PORTS FAIL %0s", message);
    end
  endtask

  // Port monitor
  // Every figure is counted in core_clk edges, all in this one block so that
  // they share one count. Checking for unknowns starts at the fourth edge of
  // each clock after the resets are asserted, by which time both
  // synchronizers have passed a reset of the minimum width on.
  integer core_edges = 0;
  integer ring_edges = 0;
  integer unknowns = 0;
  wire    checking = core_edges >= 4 && ring_edges >= 4;

  integer    snapshots = 0;
  integer    beats = 0;
  integer    accept_cycle = -1;
  integer    tick_cycle = -1;
  integer    header_cycle = -1;
  integer    pick_cycle = -1;
  integer    read_cycles = 0;
  integer    read_banks = 0;
  integer    banks_reading;
  reg [63:0] header;
  reg [15:0] bank_read;

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_probe
      always @(*) bank_read[bank] = dut.u_depth_store.g_bank[bank].u_bank.enable &
                                    !dut.u_depth_store.g_bank[bank].u_bank.write_enable;
    end
  endgenerate

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_edges = core_edges + 1;
    if (checking && ^{ingest_ready, egress_valid, egress_first, egress_last, scan_out} === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 5)
        $display("PORTS FAIL at %0.3f ns: ingest_ready %b egress_valid %b egress_first %b egress_last %b scan_out %h",
                 $realtime, ingest_ready, egress_valid, egress_first, egress_last, scan_out);
    end

    if (checking && ingest_valid && ingest_ready === 1'b1) accept_cycle = cycle;
    if (checking && egress_valid === 1'b1 && egress_ready) begin
      beats = beats + 1;
      if (egress_first === 1'b1) begin
        snapshots = snapshots + 1;
        header = egress_data[63:0];
      end
    end
    if (checking && egress_valid === 1'b1 && egress_first === 1'b1 && header_cycle < 0) header_cycle = cycle;

    // The sweeper's pick and the depth bank reads are seen inside
    if (time_base == 16'h1008 && tick_cycle < 0) tick_cycle = cycle;
    if (checking && dut.u_sweeper.pick === 1'b1 && pick_cycle < 0) pick_cycle = cycle;
    if (checking && pick_cycle >= 0 && header_cycle < 0 && bank_read != 16'd0) begin
      read_cycles = read_cycles + 1;
      banks_reading = 0;
      for (integer b = 0; b < 16; b = b + 1) banks_reading = banks_reading + bank_read[b];
      if (banks_reading > read_banks) read_banks = banks_reading;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (checking && ^ring_out_valid === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 5) $display("PORTS FAIL at %0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
    end
  end

  // Ring access: the same frame again while the answer is busy
  task automatic ring_access(input [1:0] op, input [14:0] address, input [15:0] data, output [15:0] value);
    reg [1:0] status;
    integer tries;
    begin
      status = STATUS_BUSY;
      tries = 0;
      while (status == STATUS_BUSY && tries < 100) begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_in_valid = 1'b1;
        ring_in_data = {5'd0, op, 2'd0, address, data};
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_in_valid = 1'b0;
        ring_in_data = 40'bx;
        status = ring_out_valid === 1'b1 ? ring_out_data[32:31] : 2'd0;
        value = ring_out_data[15:0];
        tries = tries + 1;
      end
      if (status != STATUS_DONE) begin
        errors = errors + 1;
        $display("PORTS FAIL ring access %0d to %h ended with status %0d after %0d frames", op, address, status, tries);
      end
    end
  endtask

  // One update, held until it is taken
  task automatic send_update(input [7:0] instrument, input side, input [2:0] level, input [31:0] price);
    integer waited;
    begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4);
      ingest_valid = 1'b1;
      ingest_data = {instrument, side, level, price, 20'd100};
      waited = 0;
      @(posedge core_clk);
      while (ingest_ready !== 1'b1 && waited < 1000) begin
        waited = waited + 1;
        @(posedge core_clk);
      end
      if (ingest_ready !== 1'b1) failed("an update was not taken in 1,000 cycles");
      #(CORE_PERIOD / 4);
      ingest_valid = 1'b0;
      ingest_data = 64'bx;
    end
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  // Both resets for their minimum width of four ring_clk cycles, then the
  // clear pass. A short_reset fault holds the core reset for a fraction of
  // one core_clk cycle between two edges, so it never reaches the core.
  task automatic reset_both;
    begin
      if (fault == "short_reset") begin
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b1;
        #(4 * RING_PERIOD);
      end else begin
        #(4 * RING_PERIOD + 0.1);
        core_rst_n = 1'b1;
      end
      ring_rst_n = 1'b1;
      wait_cycles(300);
      if (ingest_ready !== 1'b1) failed("ingest_ready is not high 300 cycles after reset");
    end
  endtask

  reg [15:0] value;
  integer i;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "unknowns";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault != "" && fault != "short_reset" && fault != "slow_pick" && fault != "split_read") begin
      $display("PORTS FAIL no planted fault named %0s", fault);
      $finish;
    end

    reset_both;

    if (test == "unknowns") begin
      // Configuration and register reads
      ring_access(OP_READ, ADDRESS_ID, 16'd0, value);
      if (value !== 16'h4D44) failed("ID does not read 4D44");
      ring_access(OP_WRITE, ADDRESS_INTERVAL + 15'd0, 16'd2, value);
      ring_access(OP_WRITE, ADDRESS_INTERVAL + 15'd1, 16'd5, value);
      ring_access(OP_WRITE, ADDRESS_SUBSCRIBE + 15'd0, 16'hFFFF, value);
      ring_access(OP_WRITE, ADDRESS_SUBSCRIBE + 15'd17, 16'h00FF, value);
      ring_access(OP_READ, ADDRESS_SUBSCRIBE + 15'd17, 16'd0, value);
      if (value !== 16'h00FF) failed("SUBSCRIBE[1][1] does not read back");

      // Traffic with a moving time base and some back-pressure, and ring
      // reads meanwhile
      fork
        begin
          for (i = 0; i < 80 && errors == 0; i = i + 1) send_update($urandom % 32, $urandom, $urandom, $urandom);
        end
        begin
          repeat (600) begin
            wait_cycles(3);
            #(CORE_PERIOD / 4);
            time_base = time_base + 16'd1;
            egress_ready = ($urandom % 5) != 0;
          end
        end
        begin
          ring_access(OP_READ, ADDRESS_STATUS, 16'd0, value);
          ring_access(OP_READ, ADDRESS_SEQUENCE + 15'd0, 16'd0, value);
          ring_access(OP_READ, ADDRESS_INTERVAL + 15'd1, 16'd0, value);
        end
      join
      egress_ready = 1'b1;
      wait_cycles(200);

      if (snapshots == 0) failed("no snapshot left the slice, so the traffic did not run");
      if (unknowns > 0) failed("a control output was unknown after reset");
      $display("PORTS %0d snapshots, %0d beats, %0d unknown samples on control outputs", snapshots, beats, unknowns);
    end

    else if (test == "latency") begin
      // Instrument 3 in class 0, interval 0, time base steady at 0x1000
      ring_access(OP_WRITE, ADDRESS_INTERVAL + 15'd0, 16'd0, value);
      ring_access(OP_WRITE, ADDRESS_SUBSCRIBE + 15'd0, 16'h0008, value);
      header_cycle = -1;
      pick_cycle = -1;
      send_update(8'd3, 1'b0, 3'd0, 32'h1111_0000);
      wait_cycles(40);
      if (header_cycle < 0) failed("the first update gave no snapshot");
      else $display("PORTS update accepted to header: %0d cycles (interval 0, steady time base)",
                    header_cycle - accept_cycle);

      // With interval 8 the next entry is released at 0x1008. The time base
      // then counts up by one a cycle and stops there.
      ring_access(OP_WRITE, ADDRESS_INTERVAL + 15'd0, 16'd8, value);
      wait_cycles(20);
      header_cycle = -1;
      pick_cycle = -1;
      read_cycles = 0;
      read_banks = 0;
      send_update(8'd3, 1'b1, 3'd7, 32'h2222_0000);
      wait_cycles(40);
      if (header_cycle >= 0) failed("the second entry was published before its release tick");
      for (i = 1; i <= 8; i = i + 1) begin
        @(posedge core_clk);
        #(CORE_PERIOD / 4);
        time_base = 16'h1000 + i;
      end
      @(posedge core_clk);

      // A slow_pick fault stalls the sweeper for six cycles at the release
      if (fault == "slow_pick") begin
        force dut.u_sweeper.snapshot_ready = 1'b0;
        wait_cycles(6);
        release dut.u_sweeper.snapshot_ready;
      end
      // A split_read fault keeps the last bank out of the snapshot read
      if (fault == "split_read") force dut.u_depth_store.g_bank[15].u_bank.enable = 1'b0;

      wait_cycles(30);
      if (header_cycle < 0 || pick_cycle < 0) begin
        failed("the second entry was not published");
      end else begin
        if (header[31:16] !== 16'h1008) failed("the header does not carry release tick 0x1008");
        $display("PORTS release tick at the port to header: %0d cycles (limit 8)", header_cycle - tick_cycle);
        $display("PORTS pop to header: %0d cycles, seen at the sweeper's pick", header_cycle - pick_cycle);
        $display("PORTS depth read: %0d cycle, %0d of 16 banks", read_cycles, read_banks);
        if (header_cycle - tick_cycle > 8) failed("the header came more than 8 cycles after the release tick");
        if (read_cycles != 1 || read_banks != 16) failed("the snapshot was not read from all 16 banks in one cycle");
      end
    end

    else begin
      failed("no test of that name");
    end

    if (errors == 0) $display("PORTS PASS %0s", test);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("PORTS FAIL the run did not end in 200 us");
    $finish;
  end

endmodule
