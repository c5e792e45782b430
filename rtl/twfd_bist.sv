// ============================================================================
// twfd_bist.sv  March C- controller for the memory collars
// ============================================================================

module twfd_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic        bist_start,
  input  logic        slot_phase,

  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [15:0] macro_fail,

  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_report,
  output logic [15:0] bist_mask
);

  localparam int LAST_ELEMENT = 5;
  localparam int FLUSH_CYCLES = 12;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH
  } state_t;

  state_t     state;
  logic       start_pin;
  logic       start_previous;
  logic       start;
  logic [2:0] element;
  logic [7:0] address;
  logic [3:0] flush_count;

  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       next_descending;
  logic       last_address;

  // ==========================================================================
  // Start edge
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin      <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_pin      <= bist_start;
      start_previous <= start_pin;
    end
  end

  assign start = bist_mode && start_pin && !start_previous;

  // ==========================================================================
  // March elements
  // ==========================================================================

  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0).
  assign has_read        = element != 3'd0;
  assign has_write       = element != 3'(LAST_ELEMENT);
  assign read_value      = element == 3'd2 || element == 3'd4;
  assign write_value     = element == 3'd1 || element == 3'd3;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_address    = descending ? address == 8'd0 : address == 8'd255;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Outside memory test the sequencer is idle, and its clock stops once the
  // last strobe has been cleared.
  logic sequence_active;
  logic sequence_gclk;

  assign sequence_active = bist_mode || (state != IDLE) || bist_read || bist_write || bist_clear;

  twfd_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_active),
    .test_enable (scan_en),
    .gclk        (sequence_gclk)
  );

  // The collar registers the bus once, so a read is put on the bus in a
  // phase-1 cycle and reaches the macro in the phase-0 cycle after it. The
  // write follows one cycle later, in the slot's phase-1 cycle.
  always_ff @(posedge sequence_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      flush_count <= '0;
      bist_read   <= 1'b0;
      bist_write  <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_read  <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= RUN;
            element    <= '0;
            address    <= '0;
            bist_clear <= 1'b1;
          end
        end

        RUN: begin
          if (!slot_phase) begin
            bist_read <= has_read;
            bist_addr <= address;
            bist_data <= read_value;
          end else begin
            bist_write <= has_write;
            bist_addr  <= address;
            bist_data  <= write_value;

            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state       <= FLUSH;
              flush_count <= 4'(FLUSH_CYCLES);
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end

        FLUSH: begin
          flush_count <= flush_count - 4'd1;
          if (flush_count == 4'd0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (!bist_mode) begin
        state <= IDLE;
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_report <= 1'b0;
      bist_mask   <= '0;
    end else begin
      bist_report <= 1'b0;
      if (state == IDLE && start) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_mask <= '0;
      end else if (state == FLUSH && flush_count == 4'd0) begin
        bist_done   <= 1'b1;
        bist_fail   <= |macro_fail;
        bist_report <= 1'b1;
        bist_mask   <= macro_fail;
      end
    end
  end

endmodule
