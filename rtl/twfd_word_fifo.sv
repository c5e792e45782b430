// ============================================================================
// twfd_word_fifo.sv  Output FIFO with registered stream port
// ============================================================================

module twfd_word_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [4:0]  free,
  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready
);

  // The output register is the last of the DEPTH words, so the array holds
  // DEPTH - 1 and its pointers wrap at that count.
  localparam int SLOTS = DEPTH - 1;

  logic [SLOTS-1:0][63:0] store;
  logic [15:0][63:0]      store_view;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             stored;
  logic                   out_load;
  logic                   from_store;
  logic                   bypass;
  logic                   into_store;

  // Write stage
  // The merge's round robin and word build take most of a cycle, so a word
  // is registered here before it is stored or passed to the stream port.
  // free counts it from the cycle it is written.
  logic        held_write;
  logic [63:0] held_data;
  logic        held_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
    end else begin
      held_write <= write;
    end
  end

  twfd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_data <= write_data;
  end

  assign out_load   = !evt_valid || evt_ready;
  assign from_store = out_load && (stored != '0);
  assign bypass     = out_load && (stored == '0) && held_write;
  assign into_store = held_write && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      evt_valid     <= 1'b0;
      free          <= 5'(DEPTH);
    end else begin
      if (into_store) begin
        write_pointer <= (write_pointer == 4'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == 4'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + 5'(into_store) - 5'(from_store);
      if (out_load) begin
        evt_valid <= from_store || bypass;
      end
      free <= free - 5'(write) + 5'(evt_valid && evt_ready);
    end
  end

  // Read through a view padded to the pointer range
  assign store_view = (16*64)'(store);

  // One gate per stored word
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_gclk;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (into_store && (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gclk        (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      store[i] <= held_data;
    end
  end

  // Stream port
  logic out_gclk;

  twfd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (from_store || bypass),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (from_store) begin
      evt_data <= store_view[read_pointer];
    end else begin
      evt_data <= held_data;
    end
  end

endmodule
