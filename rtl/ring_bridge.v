// Crossing between the ring node (ring_clk) and the configuration registers
// (core_clk). One access at a time moves over a four-phase level handshake:
// the ring half raises req, the core half sees it rise through a synchronizer,
// captures the access held by the ring node, issues it and raises ack with
// the response held, and both levels then return to zero. Each half is held
// in reset while either domain is in reset, so an access cut by a reset
// gets no done and is never issued again.
module ring_bridge (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        core_rst_ring_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        ring_rst_core_n,
  input  wire        test_enable,

  input  wire        access_start,
  input  wire        access_write,
  input  wire [14:0] access_address,
  input  wire [15:0] access_data,
  output wire        access_busy,
  output wire        access_done,
  output wire        access_error,
  output wire [15:0] access_read_data,
  output wire        core_available,
  output wire        core_clearing,

  input  wire        clear_busy,
  output reg         request_valid,
  output reg         request_write,
  output reg  [14:0] request_address,
  output reg  [15:0] request_data,
  input  wire        response_valid,
  input  wire        response_error,
  input  wire [15:0] response_data
);

  reg  request_level;
  reg  acknowledge_level;
  wire request_core;
  wire acknowledge_ring;

  // Ring half
  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_ring)
  );

  sync_2ff u_clear_sync (
    .clk (ring_clk),
    .d   (clear_busy),
    .q   (core_clearing)
  );

  assign core_available = ring_rst_n & core_rst_ring_n;

  // A new access also waits for ack to fall, so that an ack left over from
  // before a reset is never taken as the answer to it.
  assign access_busy = request_level | acknowledge_ring;
  assign access_done = request_level & acknowledge_ring & core_available;

  always @(posedge ring_clk) begin
    if (!core_available) begin
      request_level <= 1'b0;
    end else begin
      request_level <= access_start | (request_level & !acknowledge_ring);
    end
  end

  // Core half
  wire core_half_rst_n = core_rst_n & ring_rst_core_n;
  reg  request_seen;
  wire request_rise = request_core & !request_seen;

  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request_level),
    .q   (request_core)
  );

  // request_seen leaves reset set, so a req still high from before the reset
  // is not taken as a new access. The core half leaves reset before the ring
  // half, because its reset synchronizers run on the faster clock, so it
  // sees req low before the ring half can raise it again.
  always @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      request_seen      <= 1'b1;
      request_valid     <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      request_seen      <= request_core;
      request_valid     <= request_rise;
      acknowledge_level <= response_valid | (acknowledge_level & request_core);
    end
  end

  // Access capture
  wire request_clk;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (request_rise),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_write   <= access_write;
    request_address <= access_address;
    request_data    <= access_data;
  end

  // Held response
  wire response_clk;
  reg  response_error_held;
  reg  [15:0] response_data_held;

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_valid),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_error_held <= response_error;
    response_data_held  <= response_data;
  end

  assign access_error     = response_error_held;
  assign access_read_data = response_data_held;

endmodule
