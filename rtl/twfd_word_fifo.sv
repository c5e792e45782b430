// ============================================================================
// twfd_word_fifo.sv  Output FIFO with registered stream port
// ============================================================================

module twfd_word_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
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

  assign out_load   = !evt_valid || evt_ready;
  assign from_store = out_load && (stored != '0);
  assign bypass     = out_load && (stored == '0) && write;
  assign into_store = write && !bypass;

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

  always_ff @(posedge clk) begin
    if (into_store) begin
      store[write_pointer] <= write_data;
    end
    if (from_store) begin
      evt_data <= store_view[read_pointer];
    end else if (bypass) begin
      evt_data <= write_data;
    end
  end

endmodule
