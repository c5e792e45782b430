// ============================================================================
// twfd_lookback.sv  Level-1 detail record and its read-out
// ============================================================================

module twfd_lookback
  import twfd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_phase,
  input  logic        tok_valid,
  input  logic [3:0]  tok_channel,
  input  logic [15:0] tok_value,
  input  logic        trigger,
  input  logic        frame_end,
  input  logic        trip_rise,
  input  logic        cmd_arm,
  input  logic        cmd_readout,
  input  logic [6:0]  cfg_lb_post,
  input  logic [15:0] cfg_lb_rearm,
  output logic        word_valid,
  output logic [63:0] word,
  input  logic        word_taken,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // ---------------------------------------------------------------------------
  // Record control
  // ---------------------------------------------------------------------------

  logic        recording;
  logic        record_request;
  logic        armed;
  logic        post_active;
  logic [7:0]  post_left;
  logic        rearm_active;
  logic [16:0] rearm_left;
  logic        readout_active;
  logic        arm_pending;
  logic        readout_done;
  logic [6:0]  slot [16];
  logic [6:0]  write_slot;

  logic        start_readout;
  logic        trigger_taken;
  logic        write_now;
  logic [7:0]  post_load;
  logic [16:0] rearm_load;

  assign start_readout = (trip_rise || cmd_readout) && !readout_active;
  assign trigger_taken = trigger && armed && !readout_active;
  assign write_now     = tok_valid && (recording || (record_request && tok_channel == 4'd0));

  // Both counts run from the end of the trigger frame
  assign post_load  = {1'b0, cfg_lb_post} + 8'(!frame_end);
  assign rearm_load = {1'b0, cfg_lb_rearm} + 17'(!frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording      <= 1'b0;
      record_request <= 1'b1;
      armed          <= 1'b1;
      post_active    <= 1'b0;
      rearm_active   <= 1'b0;
      readout_active <= 1'b0;
      arm_pending    <= 1'b0;
    end else begin
      // Recording starts
      if (write_now && !recording) begin
        recording      <= 1'b1;
        record_request <= 1'b0;
      end

      // Post-trigger count
      if (frame_end && post_active && post_left == 8'd1) begin
        post_active    <= 1'b0;
        recording      <= 1'b0;
        record_request <= 1'b0;
      end

      // Re-arm timeout
      if (frame_end && rearm_active && rearm_left == 17'd1) begin
        rearm_active   <= 1'b0;
        armed          <= 1'b1;
        post_active    <= 1'b0;
        recording      <= recording || write_now;
        record_request <= !(recording || write_now);
      end

      // Trigger
      if (trigger_taken) begin
        armed        <= 1'b0;
        post_active  <= 1'b1;
        rearm_active <= 1'b1;
      end

      // Arm, held to the read-out's end unless taken in its last cycle
      if (cmd_arm) begin
        if ((readout_active && !readout_done) || start_readout) begin
          arm_pending <= 1'b1;
        end else begin
          armed          <= 1'b1;
          post_active    <= 1'b0;
          rearm_active   <= 1'b0;
          recording      <= recording || write_now;
          record_request <= !(recording || write_now);
        end
      end

      // Read-out start and end
      if (start_readout) begin
        recording      <= 1'b0;
        record_request <= 1'b0;
        armed          <= 1'b0;
        post_active    <= 1'b0;
        rearm_active   <= 1'b0;
        readout_active <= 1'b1;
      end else if (readout_done) begin
        readout_active <= 1'b0;
        if (arm_pending) begin
          arm_pending    <= 1'b0;
          armed          <= 1'b1;
          record_request <= 1'b1;
        end
      end
    end
  end

  // Write places
  // Each channel has its own place, the slot of its oldest detail, since a
  // read-out can stop recording inside a frame and recording resumes at
  // channel 0.
  for (genvar c = 0; c < 16; c++) begin : g_slot
    logic slot_gclk;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_now && (tok_channel == 4'(c))),
      .test_enable (scan_en),
      .gclk        (slot_gclk)
    );

    always_ff @(posedge slot_gclk or negedge rst_n) begin
      if (!rst_n) begin
        slot[c] <= '0;
      end else begin
        slot[c] <= slot[c] + 7'd1;
      end
    end
  end

  assign write_slot = slot[tok_channel];

  // Frame counts
  logic count_gclk;

  twfd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (trigger_taken || frame_end),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      post_left  <= '0;
      rearm_left <= '0;
    end else if (trigger_taken) begin
      post_left  <= (post_load == '0) ? 8'd1 : post_load;
      rearm_left <= (rearm_load == '0) ? 17'd1 : rearm_load;
    end else begin
      if (frame_end && post_active) begin
        post_left <= post_left - 8'd1;
      end
      if (frame_end && rearm_active) begin
        rearm_left <= rearm_left - 17'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-out engine
  // ---------------------------------------------------------------------------

  // The lines (macro words of four details) of each channel are read in order
  // into a four-line queue, one read per slot, and a word of three details is
  // built from the two lines at its head in one cycle.
  localparam int QUEUE = 4;

  logic [63:0] macro_data [2];

  // Line reads
  logic [3:0]  issue_channel;
  logic [5:0]  issue_count;
  logic        issue_done;
  logic [6:0]  issue_start;
  logic [5:0]  issue_lines;
  logic [4:0]  issue_line;
  logic [2:0]  lines_held;
  logic        issue_read;
  logic [3:0]  read_stage;
  logic [3:0]  read_macro;

  assign issue_start = slot[issue_channel];
  assign issue_lines = (issue_start[1:0] == 2'd0) ? 6'd32 : 6'd33;
  assign issue_line  = issue_start[6:2] + issue_count[4:0];
  assign issue_read  = readout_active && !issue_done && slot_phase && (lines_held < 3'(QUEUE));

  // Word build
  logic [3:0]             read_channel;
  logic [6:0]             read_index;
  logic                   fetch_done;
  logic [1:0]             lane_base;
  logic [1:0]             lane;
  logic                   last_word;
  logic                   need_two;
  logic                   produce;
  logic [1:0]             pop_count;
  logic [QUEUE-1:0][63:0] queue;
  logic [1:0]             queue_write;
  logic [1:0]             queue_read;
  logic [2:0]             queue_count;
  logic [7:0][15:0]       window;
  logic [15:0]            detail_first;
  logic [15:0]            detail_second;
  logic [15:0]            detail_third;

  assign lane_base  = slot[read_channel][1:0];
  assign lane       = lane_base + read_index[1:0];
  assign last_word  = (read_index == 7'd126);
  assign need_two   = last_word ? (lane == 2'd3) : (lane >= 2'd2);
  assign produce    = readout_active && !fetch_done
                   && (queue_count >= (need_two ? 3'd2 : 3'd1))
                   && (!word_valid || word_taken);
  assign pop_count  = last_word ? ((lane == 2'd3) ? 2'd2 : 2'd1) : ((lane != 2'd0) ? 2'd1 : 2'd0);

  assign window        = {queue[queue_read + 2'd1], queue[queue_read]};
  assign detail_first  = window[3'(lane)];
  assign detail_second = window[3'(lane) + 3'd1];
  assign detail_third  = last_word ? 16'd0 : window[3'(lane) + 3'd2];

  assign readout_done = readout_active && fetch_done && !word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_channel <= '0;
      issue_count   <= '0;
      issue_done    <= 1'b0;
      lines_held    <= '0;
      read_stage    <= '0;
      read_channel  <= '0;
      read_index    <= '0;
      fetch_done    <= 1'b0;
      queue_write   <= '0;
      queue_read    <= '0;
      queue_count   <= '0;
      word_valid    <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:0], issue_read};

      // Issue counters
      if (start_readout) begin
        issue_channel <= '0;
        issue_count   <= '0;
        issue_done    <= 1'b0;
      end else if (issue_read) begin
        if (issue_count == issue_lines - 6'd1) begin
          issue_count   <= '0;
          issue_channel <= issue_channel + 4'd1;
          if (issue_channel == 4'd15) begin
            issue_done <= 1'b1;
          end
        end else begin
          issue_count <= issue_count + 6'd1;
        end
      end

      // Queue occupancy
      lines_held  <= lines_held + 3'(issue_read) - (produce ? 3'(pop_count) : 3'd0);
      queue_count <= queue_count + 3'(read_stage[3]) - (produce ? 3'(pop_count) : 3'd0);
      if (read_stage[3]) begin
        queue_write <= queue_write + 2'd1;
      end
      if (produce) begin
        queue_read <= queue_read + pop_count;
      end

      // Word position
      if (word_taken) begin
        word_valid <= 1'b0;
      end
      if (start_readout) begin
        read_channel <= '0;
        read_index   <= '0;
        fetch_done   <= 1'b0;
      end else if (produce) begin
        word_valid <= 1'b1;
        if (last_word) begin
          read_index   <= '0;
          read_channel <= read_channel + 4'd1;
          if (read_channel == 4'd15) begin
            fetch_done <= 1'b1;
          end
        end else begin
          read_index <= read_index + 7'd3;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {read_macro[2:0], issue_channel[3]};
  end

  // Queue lines
  for (genvar i = 0; i < QUEUE; i++) begin : g_line
    logic line_gclk;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_stage[3] && (queue_write == 2'(i))),
      .test_enable (scan_en),
      .gclk        (line_gclk)
    );

    always_ff @(posedge line_gclk) begin
      queue[i] <= macro_data[read_macro[3]];
    end
  end

  // Output word
  logic word_gclk;

  twfd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gclk        (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word <= {EV_LOOKBACK, read_channel, read_index, 1'b0, detail_first, detail_second, detail_third};
  end

  // Every line read is used before the record ends, so the queue is empty
  // when the next read-out starts.
  assert property (@(posedge clk) disable iff (!rst_n) !(start_readout && lines_held != '0));

  // ---------------------------------------------------------------------------
  // Memory access registers
  // ---------------------------------------------------------------------------

  // Writes go out in phase-1 cycles and reads in phase-0 cycles, both from
  // registers, and the two never meet because recording stops for a read-out.
  logic [1:0]  ram_read;
  logic [1:0]  ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read  <= '0;
      ram_write <= '0;
    end else begin
      ram_read  <= '0;
      ram_write <= '0;
      if (write_now) begin
        ram_write[tok_channel[3]] <= 1'b1;
      end
      if (issue_read) begin
        ram_read[issue_channel[3]] <= 1'b1;
      end
    end
  end

  logic address_gclk;
  logic write_gclk;

  twfd_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_now || issue_read),
    .test_enable (scan_en),
    .gclk        (address_gclk)
  );

  twfd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (write_now) begin
      ram_addr <= {tok_channel[2:0], write_slot[6:2]};
    end else begin
      ram_addr <= {issue_channel[2:0], issue_line};
    end
  end

  always_ff @(posedge write_gclk) begin
    ram_wdata <= {4{tok_value}};
    ram_wmask <= 64'hFFFF << (16 * write_slot[1:0]);
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  twfd_sram #(
    .WORDS (256)
  ) u_ram_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (ram_read[0]),
    .write      (ram_write[0]),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .wmask      (ram_wmask),
    .rdata      (macro_data[0]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  twfd_sram #(
    .WORDS (256)
  ) u_ram_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (ram_read[1]),
    .write      (ram_write[1]),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .wmask      (ram_wmask),
    .rdata      (macro_data[1]),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

endmodule
