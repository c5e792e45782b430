// ============================================================================
// twfd_event_queue.sv  Small clock-gated queue with drop on full
// ============================================================================

module twfd_event_queue #(
  parameter int WIDTH = 69,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             dropped,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0]  write_pointer;
  logic [PW-1:0]  read_pointer;
  logic [PW:0]    count;
  logic           full;
  logic           write;
  logic           take;

  assign full  = (count == (PW+1)'(DEPTH));
  assign write = push && !full;
  assign take  = pop && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      dropped       <= 1'b0;
    end else begin
      dropped <= push && full;
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (PW+1)'(write) - (PW+1)'(take);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic                        store_gclk;
  logic [DEPTH-1:0][WIDTH-1:0] store;

  twfd_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (store_gclk)
  );

  always_ff @(posedge store_gclk) begin
    store[write_pointer] <= push_data;
  end

  assign head_valid = (count != '0);
  assign head_data  = store[read_pointer];

endmodule
