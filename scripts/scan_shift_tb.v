// Scan shift through every chain of the layout netlist at the tester clock
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 4096;
  localparam PERIOD = 10.0;

  reg          clock = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

  wire         ingest_ready;
  wire         egress_valid;
  wire         egress_first;
  wire         egress_last;
  wire [255:0] egress_data;
  wire         ring_out_valid;
  wire [39:0]  ring_out_data;

  // Both clock ports carry the tester clock in phase
  mdp_slice dut (
    .core_clk      (clock),
    .ring_clk      (clock),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .ingest_valid  (1'b0),
    .ingest_data   (64'd0),
    .ingest_ready  (ingest_ready),
    .egress_valid  (egress_valid),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_data   (egress_data),
    .egress_ready  (1'b0),
    .time_base     (16'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (40'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Chain table from the database trace
  integer length [0:CHAINS-1];
  integer latches [0:CHAINS-1];
  reg     polarity [0:CHAINS-1];

  reg sent     [0:CHAINS-1][0:MAX_CYCLES-1];
  reg received [0:CHAINS-1][0:MAX_CYCLES-1];

  reg [8*256-1:0] table_file;
  integer file;
  integer fields;
  integer k, chain, flops, latch_count, parity;
  integer cycles, t, delay, found, found_polarity, errors, longest, shortest;
  reg [31:0] lfsr [0:CHAINS-1];

  // The delay d at which chain k's output repeats its input, with the given
  // polarity, over every cycle from d on
  function automatic integer follows(input integer k, input integer d, input reg p);
    integer t;
    begin
      follows = 1;
      for (t = d; t < cycles; t = t + 1) begin
        if (received[k][t] !== (sent[k][t - d] ^ p)) follows = 0;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %0s", table_file);
      $finish;
    end
    longest = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, flops, latch_count, parity);
      if (fields != 4 || chain != k) begin
        $display("SCAN FAIL line %0d of %0s is not 'chain flops latches polarity'", k + 1, table_file);
        $finish;
      end
      length[k] = flops;
      latches[k] = latch_count;
      polarity[k] = parity[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);

    // Shift long enough to see every bit of the longest chain and 256 more
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the testbench allows", longest);
      $finish;
    end

    for (k = 0; k < CHAINS; k = k + 1) lfsr[k] = 32'h1234_5678 + 32'h0101_0101 * k;

    // Drive a quarter period after each rising edge, sample a quarter before
    // the next. Each input toggles in about one cycle of eight, at random.
    // That halves the run time against a fully random pattern and still
    // leaves some 30 edges to match in the last 256 cycles.
    @(posedge clock);
    for (t = 0; t < cycles; t = t + 1) begin
      #(PERIOD / 4);
      for (k = 0; k < CHAINS; k = k + 1) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        sent[k][t] = (t == 0) ? 1'b0 : sent[k][t - 1] ^ (lfsr[k][2:0] == 3'd0);
        scan_in[k] = sent[k][t];
      end
      #(PERIOD / 2);
      for (k = 0; k < CHAINS; k = k + 1) received[k][t] = scan_out[k];
      @(posedge clock);
    end

    // Each chain's output must follow its input after exactly its flop count.
    // A lockup latch opens in the low phase, so it adds no cycle.
    errors = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (length[k] > 0 && follows(k, length[k], polarity[k])) begin
        $display("SCAN chain %0d: %0d flops, %0d lockup latches, pattern out after %0d cycles%0s",
                 k, length[k], latches[k], length[k], polarity[k] ? ", inverted" : "");
      end else begin
        found = -1;
        found_polarity = 0;
        for (delay = 1; delay < cycles - 64 && found < 0; delay = delay + 1) begin
          if (follows(k, delay, 1'b0)) found = delay;
          else if (follows(k, delay, 1'b1)) begin
            found = delay;
            found_polarity = 1;
          end
        end
        errors = errors + 1;
        if (length[k] == 0)
          $display("SCAN FAIL chain %0d is broken in the database", k);
        else if (found < 0)
          $display("SCAN FAIL chain %0d: %0d flops in the database, but no shifted pattern reaches scan_out[%0d]",
                   k, length[k], k);
        else
          $display("SCAN FAIL chain %0d: %0d flops in the database, but the pattern comes out after %0d cycles%0s",
                   k, length[k], found, found_polarity != polarity[k] ? " with the wrong polarity" : "");
      end
    end

    // Balance within 5%
    shortest = longest;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (length[k] < shortest) shortest = length[k];
    end
    if (errors > 0) $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    if (longest * 100 > shortest * 105) begin
      errors = errors + 1;
      $display("SCAN FAIL chains of %0d to %0d flops are not balanced within 5%%", shortest, longest);
    end
    if (errors == 0) $display("SCAN PASS %0d chains of %0d to %0d flops shifted", CHAINS, shortest, longest);
    $finish;
  end

endmodule
