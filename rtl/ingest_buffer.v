// Ingest port and update buffer. Updates are written from the port straight
// into the register file and read out in order into the U1 register. The
// register file's read port holds its last word until the next read, so it
// acts as the stage behind U1 and the buffer moves one update a cycle while
// update_ready stays high.
module ingest_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        clear_busy,
  input  wire        ingest_valid,
  input  wire [63:0] ingest_data,
  output wire        ingest_ready,
  output reg         update_valid,
  output reg  [63:0] update_data,
  input  wire        update_ready
);

  reg  [5:0]  write_pointer;
  reg  [5:0]  read_pointer;
  reg  [5:0]  stored_count;
  reg         read_held;
  reg         ready_flop;

  wire [63:0] read_data;
  wire        write;
  wire        read;
  wire        move;
  wire [5:0]  stored_count_next;

  // Port handshake
  assign ingest_ready = ready_flop & rst_n;
  assign write = ingest_valid & ingest_ready;

  // Buffer to U1
  assign move = read_held & (!update_valid | update_ready);
  assign read = (stored_count != 6'd0) & (!read_held | move);

  // At most 63 entries are stored, so a read and a write never share an
  // address. The ready flop looks one cycle ahead and drops at 63.
  assign stored_count_next = stored_count + {5'd0, write} - {5'd0, read};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored_count <= 6'd0;
      read_held <= 1'b0;
      update_valid <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, write};
      read_pointer <= read_pointer + {5'd0, read};
      stored_count <= stored_count_next;
      read_held <= read | (read_held & !move);
      update_valid <= move | (update_valid & !update_ready);
      ready_flop <= !clear_busy & (stored_count_next != 6'd63);
    end
  end

  regfile_64x64 u_buffer (
    .clk          (clk),
    .write_enable (write),
    .write_address(write_pointer),
    .write_data   (ingest_data),
    .read_enable  (read),
    .read_address (read_pointer),
    .read_data    (read_data)
  );

  // U1 register
  wire update_clk;

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(test_enable),
    .gated_clk  (update_clk)
  );

  always @(posedge update_clk) begin
    update_data <= read_data;
  end

endmodule
