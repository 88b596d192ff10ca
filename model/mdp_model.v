`timescale 1ns/1ps
// Reference model and scoreboard of the slice for the testbench
module mdp_model;

  localparam UPDATE_LIMIT = 131072;
  localparam CHANGE_LIMIT = 128;
  localparam SETTLE_CYCLES = 2000;
  localparam REPORT_LIMIT = 25;
  localparam EXCEPTION_LIMIT = 256;
  localparam [31:0] FOREVER = 32'hFFFF_FFFF;

  integer errors;
  integer wheel_slots;

  // Updates, numbered from 1 in the order of acceptance (0 is none)
  reg [7:0]  update_instrument [0:UPDATE_LIMIT-1];
  reg [3:0]  update_bank       [0:UPDATE_LIMIT-1];
  reg [51:0] update_value      [0:UPDATE_LIMIT-1];
  reg [31:0] update_index      [0:UPDATE_LIMIT-1];
  reg [31:0] update_tick       [0:UPDATE_LIMIT-1];
  reg [31:0] update_cycle      [0:UPDATE_LIMIT-1];
  reg [31:0] update_prior_write [0:UPDATE_LIMIT-1];
  reg [31:0] update_next_write  [0:UPDATE_LIMIT-1];
  reg [31:0] update_next        [0:UPDATE_LIMIT-1];
  reg [3:0]  update_queues      [0:UPDATE_LIMIT-1];
  integer    update_total;

  // Depth state per instrument, since the last clear pass
  reg [63:0] depth          [0:4095];
  reg [31:0] write_first    [0:4095];
  reg [31:0] write_last     [0:4095];
  reg [31:0] instrument_count [0:255];
  reg [31:0] instrument_first [0:255];
  reg [31:0] instrument_last  [0:255];
  reg [31:0] instrument_shown [0:255];

  // Per instrument and class, at instrument * 4 + class
  reg          subscribed    [0:1023];
  reg          unsettled     [0:1023];
  reg [31:0]   subscribed_until [0:1023];
  reg [31:0]   owed_index    [0:1023];
  reg [31:0]   owed_cycle    [0:1023];
  reg          published     [0:1023];
  reg [31:0]   shown_index   [0:1023];
  reg [31:0]   shown_serial  [0:1023];
  reg [31:0]   last_publish  [0:1023];
  reg [1023:0] last_snapshot [0:1023];
  integer      owed_total;

  // Interval history per class at class * CHANGE_LIMIT + entry. An entry
  // may be in force from its start until the next entry's end.
  reg [31:0] change_start [0:4*CHANGE_LIMIT-1];
  reg [31:0] change_end   [0:4*CHANGE_LIMIT-1];
  reg [15:0] change_value [0:4*CHANGE_LIMIT-1];
  integer    change_count [0:3];

  reg [15:0] sequence_next [0:3];
  reg [31:0] clear_first_tick;
  reg [31:0] clear_last_tick;
  reg [31:0] latest_publish;
  integer    snapshot_total;
  integer    class_snapshots [0:3];
  integer    wrapped_headers;

  // Time base as the slice samples it, by the low 16 bits of the tick: the
  // full tick, the first cycle in which it was presented, and the largest
  // advance of now over the two cycles up to a cycle with that tick
  reg [31:0] time_full    [0:65535];
  reg [31:0] time_first   [0:65535];
  reg [31:0] time_advance [0:65535];
  reg [31:0] time_before  [0:1];
  reg        time_started;

  // Release order per class. For the entry last published in each class:
  // release and publish ticks, the update that queued it, and whether that
  // update surely queued it (subscribed and settled at acceptance). A class
  // may leave release order only while one of its pending entries has been
  // due for WHEEL_SLOTS ticks or more. An entry published out of order is
  // held as an exception until a later entry shows that this was so.
  reg        order_valid      [0:3];
  reg [31:0] order_release    [0:3];
  reg [31:0] order_publish    [0:3];
  reg [31:0] order_serial     [0:3];
  reg        order_queued     [0:3];
  reg [7:0]  order_instrument [0:3];
  reg [31:0] exception_publish [0:4*EXCEPTION_LIMIT-1];
  reg [31:0] exception_cycle   [0:4*EXCEPTION_LIMIT-1];
  reg [31:0] exception_text    [0:4*EXCEPTION_LIMIT-1];
  integer    exception_count   [0:3];
  integer    order_free;

  initial begin : start
    integer t;
    errors = 0;
    wheel_slots = 64;
    update_total = 0;
    snapshot_total = 0;
    owed_total = 0;
    wrapped_headers = 0;
    order_free = 0;
    time_started = 1'b0;
    for (t = 0; t < 4; t = t + 1) begin
      order_valid[t] = 1'b0;
      exception_count[t] = 0;
    end
    for (t = 0; t < 65536; t = t + 1) begin
      time_full[t] = FOREVER;
      time_first[t] = 32'd0;
      time_advance[t] = 32'd0;
    end
  end

  // Called at every core_clk edge with the tick that the slice samples
  // there, which the bench presented in the cycle that the edge ends
  task note_time;
    input [31:0] tick;
    input [31:0] cycle;
    reg [31:0] advance;
    begin
      if (!time_started) begin
        time_before[0] = tick;
        time_before[1] = tick;
        time_started = 1'b1;
      end
      advance = tick - time_before[1];
      if ($signed(advance) < 0)
        advance = 32'd0;
      time_before[1] = time_before[0];
      time_before[0] = tick;
      if (time_full[tick[15:0]] != tick) begin
        time_full[tick[15:0]] = tick;
        time_first[tick[15:0]] = cycle;
        time_advance[tick[15:0]] = advance;
      end
      else if (advance > time_advance[tick[15:0]])
        time_advance[tick[15:0]] = advance;
    end
  endtask

  function [31:0] first_presented;
    input [15:0] value;
    begin
      if (time_full[value] == FOREVER)
        first_presented = FOREVER;
      else
        first_presented = time_first[value];
    end
  endfunction

  // Release rule: now, unless last publish plus the interval lies after now
  // by at most the interval (modulo 2^16)
  function [15:0] release_rule;
    input [15:0] last;
    input [15:0] gap;
    input [15:0] now;
    reg [15:0] next;
    reg [15:0] ahead;
    begin
      next = last + gap;
      ahead = next - now;
      if (ahead >= 16'd1 && ahead <= gap)
        release_rule = next;
      else
        release_rule = now;
    end
  endfunction

  function owed;
    input integer instrument;
    input integer class_number;
    begin
      owed = owed_index[instrument * 4 + class_number] != 32'd0;
    end
  endfunction

  // First update that no snapshot of an owed pair shows yet (0 if none)
  function integer owed_first;
    input integer instrument;
    input integer class_number;
    integer pair;
    begin
      pair = instrument * 4 + class_number;
      if (owed_index[pair] == 32'd0)
        owed_first = 0;
      else if (published[pair])
        owed_first = update_next[shown_serial[pair]];
      else
        owed_first = instrument_first[instrument];
    end
  endfunction

  task set_wheel_slots;
    input integer slots;
    begin
      wheel_slots = slots;
    end
  endtask

  // Core reset: depth, flags, configuration and sequence numbers start over
  task reset_core;
    input [31:0] tick;
    integer i;
    integer c;
    begin
      for (i = 0; i < 4096; i = i + 1) begin
        depth[i] = 64'd0;
        write_first[i] = 32'd0;
        write_last[i] = 32'd0;
      end
      for (i = 0; i < 256; i = i + 1) begin
        instrument_count[i] = 32'd0;
        instrument_first[i] = 32'd0;
        instrument_last[i] = 32'd0;
        instrument_shown[i] = 32'd0;
      end
      for (i = 0; i < 1024; i = i + 1) begin
        subscribed[i] = 1'b0;
        unsettled[i] = 1'b0;
        subscribed_until[i] = 32'd0;
        owed_index[i] = 32'd0;
        owed_cycle[i] = 32'd0;
        published[i] = 1'b0;
        shown_index[i] = 32'd0;
        shown_serial[i] = 32'd0;
        last_publish[i] = 32'd0;
        last_snapshot[i] = 1024'd0;
      end
      settle_order("core reset");
      for (c = 0; c < 4; c = c + 1) begin
        order_valid[c] = 1'b0;
        change_start[c * CHANGE_LIMIT] = tick;
        change_end[c * CHANGE_LIMIT] = tick;
        change_value[c * CHANGE_LIMIT] = 16'd0;
        change_count[c] = 1;
        sequence_next[c] = 16'd0;
      end
      owed_total = 0;
      clear_first_tick = tick;
      clear_last_tick = tick;
      latest_publish = tick;
    end
  endtask

  task clear_done;
    input [31:0] tick;
    begin
      clear_last_tick = tick;
    end
  endtask

  // Configuration written through the ring. The bench reports the start of
  // an access and its end, and the register takes the new value somewhere
  // in between.
  task interval_begin;
    input integer class_number;
    input [15:0] value;
    input [31:0] tick;
    integer slot;
    begin
      if (change_count[class_number] >= CHANGE_LIMIT) begin
        errors = errors + 1;
        $display("model: interval history of class %0d is full", class_number);
      end
      else begin
        slot = class_number * CHANGE_LIMIT + change_count[class_number];
        change_start[slot] = tick;
        change_end[slot] = FOREVER;
        change_value[slot] = value & (wheel_slots - 1);
        change_count[class_number] = change_count[class_number] + 1;
      end
    end
  endtask

  // An access cut by a reset is settled with the value read back
  task interval_end;
    input integer class_number;
    input [15:0] value;
    input [31:0] tick;
    integer slot;
    begin
      slot = class_number * CHANGE_LIMIT + change_count[class_number] - 1;
      if (change_end[slot] == FOREVER)
        change_end[slot] = tick;
      if (value != change_value[slot]) begin
        interval_begin(class_number, value, tick);
        change_end[slot + 1] = tick;
      end
    end
  endtask

  task interval_range;
    input integer class_number;
    input [31:0] first;
    input [31:0] last;
    output [15:0] low;
    output [15:0] high;
    integer j;
    integer slot;
    reg [31:0] replaced;
    begin
      low = 16'hFFFF;
      high = 16'd0;
      for (j = 0; j < change_count[class_number]; j = j + 1) begin
        slot = class_number * CHANGE_LIMIT + j;
        if (j + 1 < change_count[class_number])
          replaced = change_end[slot + 1];
        else
          replaced = FOREVER;
        if (change_start[slot] <= last && replaced >= first) begin
          if (change_value[slot] < low)
            low = change_value[slot];
          if (change_value[slot] > high)
            high = change_value[slot];
        end
      end
    end
  endtask

  // A flag turning off drops what is owed for updates that may still have
  // been in the ingest buffer, because they may meet the new value.
  task subscribe_begin;
    input integer class_number;
    input integer group;
    input [15:0] value;
    input [31:0] cycle;
    integer j;
    integer pair;
    begin
      for (j = 0; j < 16; j = j + 1) begin
        pair = (group * 16 + j) * 4 + class_number;
        if (value[j] != subscribed[pair] || unsettled[pair]) begin
          if (subscribed[pair] && !value[j] && owed_index[pair] != 32'd0 &&
              owed_cycle[pair] + SETTLE_CYCLES > cycle) begin
            owed_index[pair] = 32'd0;
            owed_total = owed_total - 1;
          end
          unsettled[pair] = 1'b1;
          subscribed_until[pair] = FOREVER;
        end
      end
    end
  endtask

  task subscribe_end;
    input integer class_number;
    input integer group;
    input [15:0] value;
    input [31:0] cycle;
    integer j;
    integer pair;
    begin
      for (j = 0; j < 16; j = j + 1) begin
        pair = (group * 16 + j) * 4 + class_number;
        if (unsettled[pair] || value[j] != subscribed[pair]) begin
          subscribed[pair] = value[j];
          unsettled[pair] = 1'b0;
          if (value[j])
            subscribed_until[pair] = FOREVER;
          else if (subscribed_until[pair] == FOREVER)
            subscribed_until[pair] = cycle;
        end
      end
    end
  endtask

  // An update accepted at the ingest port
  task apply_update;
    input [63:0] data;
    input [31:0] tick;
    input [31:0] cycle;
    integer serial;
    integer instrument;
    integer row;
    integer c;
    integer pair;
    begin
      update_total = update_total + 1;
      serial = update_total;
      if (serial >= UPDATE_LIMIT) begin
        errors = errors + 1;
        $display("model: more than %0d updates in one run", UPDATE_LIMIT - 1);
        update_total = UPDATE_LIMIT - 1;
        serial = update_total;
      end
      instrument = data[63:56];
      row = instrument * 16 + data[55:52];

      instrument_count[instrument] = instrument_count[instrument] + 1;
      update_instrument[serial] = data[63:56];
      update_bank[serial] = data[55:52];
      update_value[serial] = data[51:0];
      update_index[serial] = instrument_count[instrument];
      update_tick[serial] = tick;
      update_cycle[serial] = cycle;
      update_next_write[serial] = 32'd0;
      update_next[serial] = 32'd0;
      update_queues[serial] = 4'd0;

      update_prior_write[serial] = write_last[row];
      if (write_last[row] != 32'd0)
        update_next_write[write_last[row]] = serial;
      else
        write_first[row] = serial;
      write_last[row] = serial;

      if (instrument_last[instrument] != 32'd0)
        update_next[instrument_last[instrument]] = serial;
      else
        instrument_first[instrument] = serial;
      instrument_last[instrument] = serial;

      depth[row] = {data[51:0], tick[11:0]};

      for (c = 0; c < 4; c = c + 1) begin
        pair = instrument * 4 + c;
        if (subscribed[pair] && !unsettled[pair]) begin
          update_queues[serial][c] = 1'b1;
          if (owed_index[pair] == 32'd0)
            owed_total = owed_total + 1;
          owed_index[pair] = instrument_count[instrument];
          owed_cycle[pair] = cycle;
        end
      end
    end
  endtask

  // Every header beat, including those of snapshots that a core reset cuts.
  // A head is not due while its release lies 1 to WHEEL_SLOTS-1 ticks after
  // now. The due test is made two cycles before the publish point, and an
  // entry that has waited nearly a wrap is due by a whole wrap. If now then
  // advances by k ticks before the publish point, the release can lie from
  // WHEEL_SLOTS-k to WHEEL_SLOTS-1 ticks after the publish tick. The publish
  // point cannot be seen at the ports, so k is taken as the largest advance
  // over two cycles up to any cycle in which now was the publish tick.
  task note_header;
    input [255:0] header;
    input [31:0] tick;
    input [31:0] cycle;
    integer pair;
    integer first_new;
    reg [15:0] ahead;
    reg [31:0] advance;
    reg [31:0] publish_abs;
    reg [31:0] waited;
    reg legal;
    begin
      if (header[15:10] != 6'd0 || header[255:64] != 192'd0) begin
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
          $display("model: cycle %0d instrument %0d class %0d: nonzero reserved header bits", cycle, header[7:0], header[9:8]);
      end

      pair = header[7:0] * 4 + header[9:8];
      if (published[pair])
        first_new = update_next[shown_serial[pair]];
      else
        first_new = instrument_first[header[7:0]];
      publish_abs = tick - {16'd0, tick[15:0] - header[47:32]};
      ahead = header[31:16] - header[47:32];
      if (time_full[header[47:32]] == FOREVER)
        advance = 32'd0;
      else
        advance = time_advance[header[47:32]];
      legal = 1'b1;
      if (ahead >= 16'd1 && ahead <= wheel_slots - 1) begin
        waited = 32'h0001_0000 - {16'd0, ahead};
        if ({16'd0, ahead} + advance < wheel_slots)
          legal = 1'b0;
        else if (first_new == 0 || publish_abs - update_tick[first_new] < waited ||
                 publish_abs < update_tick[first_new])
          legal = 1'b0;
        else
          wrapped_headers = wrapped_headers + 1;
      end
      if (!legal) begin
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
          $display("model: cycle %0d instrument %0d class %0d: published at tick %h before its release %h (now advanced at most %0d ticks in the two cycles before that tick)",
                   cycle, header[7:0], header[9:8], header[47:32], header[31:16], advance);
      end
    end
  endtask

  // Order within class c. The previous entry k and this entry k+1 were
  // both pending at k's publish tick, since an entry queued later has a
  // release at or after that tick. Entries with equal releases keep queue
  // order, which is the order of the updates that queued them.
  task check_order;
    input integer class_number;
    input integer instrument;
    input [31:0] release_abs;
    input [31:0] publish_abs;
    input integer serial;
    input [31:0] cycle;
    integer j;
    integer kept;
    integer slot;
    reg behind;
    reg queued;
    begin
      kept = 0;
      for (j = 0; j < exception_count[class_number]; j = j + 1) begin
        slot = class_number * EXCEPTION_LIMIT + j;
        if ($signed(exception_publish[slot] - release_abs) >= wheel_slots)
          order_free = order_free + 1;
        else begin
          exception_publish[class_number * EXCEPTION_LIMIT + kept] = exception_publish[slot];
          exception_cycle[class_number * EXCEPTION_LIMIT + kept] = exception_cycle[slot];
          exception_text[class_number * EXCEPTION_LIMIT + kept] = exception_text[slot];
          kept = kept + 1;
        end
      end
      exception_count[class_number] = kept;

      queued = update_queues[serial][class_number];
      if (order_valid[class_number]) begin
        behind = $signed(release_abs - order_release[class_number]) < 0;
        if (release_abs == order_release[class_number] && queued && order_queued[class_number] &&
            serial < order_serial[class_number])
          behind = 1'b1;
        if (behind) begin
          if ($signed(order_publish[class_number] - order_release[class_number]) >= wheel_slots ||
              $signed(order_publish[class_number] - release_abs) >= wheel_slots)
            order_free = order_free + 1;
          else if (exception_count[class_number] >= EXCEPTION_LIMIT) begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT)
              $display("model: class %0d: more than %0d snapshots out of release order wait to be settled", class_number, EXCEPTION_LIMIT);
          end
          else begin
            slot = class_number * EXCEPTION_LIMIT + exception_count[class_number];
            exception_publish[slot] = order_publish[class_number];
            exception_cycle[slot] = cycle;
            exception_text[slot] = {order_instrument[class_number], instrument[7:0], order_release[class_number][15:0] - release_abs[15:0]};
            exception_count[class_number] = exception_count[class_number] + 1;
          end
        end
      end
      order_valid[class_number] = 1'b1;
      order_release[class_number] = release_abs;
      order_publish[class_number] = publish_abs;
      order_serial[class_number] = serial;
      order_queued[class_number] = queued;
      order_instrument[class_number] = instrument;
    end
  endtask

  // Exceptions that no later entry settled are misses of the order rule
  task settle_order;
    input [8*16:1] when;
    integer c;
    integer j;
    integer slot;
    begin
      for (c = 0; c < 4; c = c + 1) begin
        for (j = 0; j < exception_count[c]; j = j + 1) begin
          slot = c * EXCEPTION_LIMIT + j;
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: cycle %0d class %0d: instrument %0d published at tick %h ahead of instrument %0d, whose release is %0d ticks earlier (0: queued earlier at the same tick), while no entry of the class had been due for %0d ticks (%0s)",
                     exception_cycle[slot], c, exception_text[slot][31:24], exception_publish[slot][15:0],
                     exception_text[slot][23:16], exception_text[slot][15:0], wheel_slots, when);
        end
        exception_count[c] = 0;
      end
    end
  endtask

  // A complete snapshot seen at the egress port. Order at the ports is
  // free, so the snapshot must equal the depth state after some prefix of
  // its instrument's updates, and that prefix must not shrink. Ticks here
  // are 32-bit counts whose low half is the time base, and the 16-bit
  // header ticks are unwrapped against the tick of arrival.
  task note_snapshot;
    input [255:0] header;
    input [1023:0] data;
    input [31:0] tick;
    input [31:0] cycle;
    integer instrument;
    integer class_number;
    integer pair;
    integer b;
    integer serial;
    integer shown;
    integer top;
    integer next;
    integer first_new;
    integer failures;
    reg [63:0] word;
    reg [15:0] release_tick;
    reg [15:0] publish_tick;
    reg [31:0] publish_abs;
    reg [31:0] release_abs;
    reg [31:0] age;
    reg [31:0] earliest;
    reg [31:0] serials [0:15];
    reg [11:0] offset;
    reg [15:0] low;
    reg [15:0] high;
    reg [31:0] last_low;
    reg [31:0] last_high;
    reg legal;
    begin
      failures = errors;
      instrument = header[7:0];
      class_number = header[9:8];
      pair = instrument * 4 + class_number;
      release_tick = header[31:16];
      publish_tick = header[47:32];
      snapshot_total = snapshot_total + 1;
      class_snapshots[class_number] = class_snapshots[class_number] + 1;

      if (header[63:48] != sequence_next[class_number]) begin
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
          $display("model: cycle %0d class %0d: sequence number %0d, expected %0d", cycle, class_number, header[63:48], sequence_next[class_number]);
      end
      sequence_next[class_number] = header[63:48] + 16'd1;

      publish_abs = tick - {16'd0, tick[15:0] - publish_tick};
      if (publish_abs < latest_publish) begin
        errors = errors + 1;
        if (errors <= REPORT_LIMIT)
          $display("model: cycle %0d instrument %0d class %0d: publish tick %h is older than an earlier snapshot's", cycle, instrument, class_number, publish_tick);
      end
      else
        latest_publish = publish_abs;

      release_abs = publish_abs - {16'd0, publish_tick - release_tick};

      // Which update each bank shows, and the prefix that the snapshot is
      shown = 0;
      top = 0;
      for (b = 0; b < 16; b = b + 1) begin
        word = data[64 * b +: 64];
        serials[b] = 32'd0;
        if (word != 64'd0) begin
          serial = write_last[instrument * 16 + b];
          while (serial != 0 && update_value[serial] != word[63:12])
            serial = update_prior_write[serial];
          if (serial == 0) begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT)
              $display("model: cycle %0d instrument %0d class %0d: bank %0d holds %h, which no update wrote", cycle, instrument, class_number, b, word);
          end
          else begin
            serials[b] = serial;
            if (update_index[serial] > shown) begin
              shown = update_index[serial];
              top = serial;
            end
            if (publish_abs < update_tick[serial]) begin
              errors = errors + 1;
              if (errors <= REPORT_LIMIT)
                $display("model: cycle %0d instrument %0d class %0d: bank %0d shows an update accepted after the publish tick", cycle, instrument, class_number, b);
            end
            else begin
              age = publish_abs - update_tick[serial];
              offset = word[11:0] - update_tick[serial][11:0];
              if (age < 32'd4096 && offset > age) begin
                errors = errors + 1;
                if (errors <= REPORT_LIMIT)
                  $display("model: cycle %0d instrument %0d class %0d: bank %0d time stamp %h outside ticks %h to %h", cycle, instrument, class_number, b, word[11:0], update_tick[serial][11:0], publish_tick[11:0]);
              end
            end
          end
        end
      end
      for (b = 0; b < 16; b = b + 1) begin
        if (serials[b] != 32'd0)
          next = update_next_write[serials[b]];
        else if (data[64 * b +: 64] == 64'd0)
          next = write_first[instrument * 16 + b];
        else
          next = 0;
        if (next != 0 && update_index[next] <= shown) begin
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: cycle %0d instrument %0d class %0d: bank %0d misses update %0d of a snapshot that shows update %0d", cycle, instrument, class_number, b, update_index[next], shown);
        end
      end

      // Order of snapshots and the update that queued this one
      first_new = 0;
      if (errors == failures) begin
        if (shown == 0) begin
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: cycle %0d instrument %0d class %0d: snapshot with no update since the clear pass", cycle, instrument, class_number);
        end
        else if (shown < instrument_shown[instrument]) begin
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: cycle %0d instrument %0d class %0d: snapshot of update %0d after one of update %0d", cycle, instrument, class_number, shown, instrument_shown[instrument]);
        end
        else if (published[pair] && shown <= shown_index[pair]) begin
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: cycle %0d instrument %0d class %0d: published again with no new update (update %0d)", cycle, instrument, class_number, shown);
        end
        else begin
          if (published[pair])
            first_new = update_next[shown_serial[pair]];
          else
            first_new = instrument_first[instrument];
          if (update_cycle[first_new] > subscribed_until[pair]) begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT)
              $display("model: cycle %0d instrument %0d class %0d: published although the class stopped subscribing at cycle %0d", cycle, instrument, class_number, subscribed_until[pair]);
          end
        end
      end

      // Interval and release rule against the last publish tick
      if (first_new != 0) begin
        if (published[pair]) begin
          earliest = last_publish[pair];
          if (update_tick[first_new] > earliest)
            earliest = update_tick[first_new];
          interval_range(class_number, earliest, publish_abs, low, high);
          last_low = last_publish[pair];
          last_high = last_publish[pair];
        end
        else begin
          interval_range(class_number, update_tick[first_new], publish_abs, low, high);
          last_low = clear_first_tick - 32'h8000;
          last_high = clear_last_tick - 32'h8000;
        end
        if (published[pair] && publish_abs - last_publish[pair] < 32'h8000 &&
            $signed(release_abs - last_publish[pair]) < $signed({16'd0, low})) begin
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: cycle %0d instrument %0d class %0d: release %h is %0d ticks after the last publish %h, interval at least %0d", cycle, instrument, class_number, release_tick, $signed(release_abs - last_publish[pair]), last_publish[pair][15:0], low);
        end
        legal = (release_abs >= update_tick[first_new] && release_abs <= publish_abs) ||
                (release_abs >= last_low + low && release_abs <= last_high + high);
        if (!legal) begin
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: cycle %0d instrument %0d class %0d: release %h is neither a queueing tick nor last publish plus the interval", cycle, instrument, class_number, release_tick);
        end
      end

      // An entry can wait more than a wrap, so its release for the order
      // check is unwrapped from the tick at which its first update was
      // accepted, which comes at most a few cycles before the release
      if (first_new != 0 && errors == failures)
        check_order(class_number, instrument,
                    update_tick[first_new] + {16'd0, release_tick - update_tick[first_new][15:0]},
                    publish_abs, first_new, cycle);

      if (shown != 0 && errors == failures) begin
        instrument_shown[instrument] = shown;
        published[pair] = 1'b1;
        shown_index[pair] = shown;
        shown_serial[pair] = top;
        last_publish[pair] = publish_abs;
        last_snapshot[pair] = data;
        if (owed_index[pair] != 32'd0 && owed_index[pair] <= shown) begin
          owed_index[pair] = 32'd0;
          owed_total = owed_total - 1;
        end
      end
    end
  endtask

  // After the traffic has drained: nothing owed, and each last snapshot of
  // a class that owed the newest update equals the depth state
  task check_drained;
    output integer compared;
    integer pair;
    integer instrument;
    integer b;
    reg [63:0] word;
    begin
      settle_order("drained");
      compared = 0;
      for (pair = 0; pair < 1024; pair = pair + 1) begin
        instrument = pair / 4;
        if (owed_index[pair] != 32'd0) begin
          errors = errors + 1;
          if (errors <= REPORT_LIMIT)
            $display("model: instrument %0d class %0d: update %0d, accepted at cycle %0d, never published", instrument, pair % 4, owed_index[pair], owed_cycle[pair]);
        end
        else if (published[pair] && shown_index[pair] == instrument_count[instrument]) begin
          compared = compared + 1;
          for (b = 0; b < 16; b = b + 1) begin
            word = last_snapshot[pair][64 * b +: 64];
            if (word[63:12] != depth[instrument * 16 + b][63:12]) begin
              errors = errors + 1;
              if (errors <= REPORT_LIMIT)
                $display("model: instrument %0d class %0d bank %0d: last snapshot %h, depth state %h", instrument, pair % 4, b, word[63:12], depth[instrument * 16 + b][63:12]);
            end
          end
        end
      end
    end
  endtask

  task report;
    begin
      settle_order("end of run");
      $display("model: %0d updates, %0d snapshots (classes %0d %0d %0d %0d), %0d owed, %0d errors",
               update_total, snapshot_total, class_snapshots[0], class_snapshots[1],
               class_snapshots[2], class_snapshots[3], owed_total, errors);
      $display("model: %0d snapshots out of release order where a class held an entry due for %0d ticks or more",
               order_free, wheel_slots);
    end
  endtask

  initial begin
    class_snapshots[0] = 0;
    class_snapshots[1] = 0;
    class_snapshots[2] = 0;
    class_snapshots[3] = 0;
  end

endmodule
