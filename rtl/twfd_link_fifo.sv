// ============================================================================
// twfd_link_fifo.sv  Asynchronous FIFO with Gray pointers and drain
// ============================================================================

module twfd_link_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                   scan_en,

  // write side
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_drain,
  input  logic                   push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  output logic [$clog2(DEPTH):0] write_level,

  // read side
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_drain,
  input  logic                   pop,
  output logic [WIDTH-1:0]       read_data,
  output logic                   empty,
  output logic                   drained
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_at_write;
  logic [PTR_BITS-1:0] write_gray_at_read;
  logic [PTR_BITS-1:0] read_bin_at_write;
  logic [PTR_BITS-1:0] write_bin_at_read;

  logic                write_enable;
  logic                read_enable;

  // ==========================================================================
  // Write side
  // ==========================================================================

  twfd_sync #(.WIDTH(PTR_BITS)) u_sync_read_ptr (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  assign read_bin_at_write = from_gray(read_gray_at_write);
  assign write_level       = write_bin - read_bin_at_write;
  assign full              = write_gray == {~read_gray_at_write[PTR_BITS-1:PTR_BITS-2],
                                            read_gray_at_write[PTR_BITS-3:0]};

  // Pushes during a write-side drain are dropped, and the caller counts them.
  assign write_enable = push && !full && !write_drain;

  // One gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_gclk;

    twfd_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_bin[ADDR_BITS-1:0] == ADDR_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      storage[i] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  twfd_sync #(.WIDTH(PTR_BITS)) u_sync_write_ptr (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  assign write_bin_at_read = from_gray(write_gray_at_read);
  assign empty             = read_gray == write_gray_at_read;
  assign read_data         = storage[read_bin[ADDR_BITS-1:0]];

  // A drain steps the read pointer one word per cycle rather than jumping to
  // the write pointer, so the Gray code seen by the write side never changes
  // by more than one bit between its samples.
  assign read_enable = !empty && (pop || read_drain);
  assign drained     = !empty && read_drain;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge write_clk) disable iff (!write_rst_n)
                   $countones(write_gray ^ $past(write_gray)) <= 1);

  assert property (@(posedge read_clk) disable iff (!read_rst_n)
                   $countones(read_gray ^ $past(read_gray)) <= 1);

  assert property (@(posedge read_clk) disable iff (!read_rst_n)
                   PTR_BITS'(write_bin_at_read - read_bin) <= PTR_BITS'(DEPTH));

endmodule
