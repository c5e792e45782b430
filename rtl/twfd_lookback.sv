// ============================================================================
// twfd_lookback.sv  Level-1 detail record and its read-out
// ============================================================================

module twfd_lookback
  import twfd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  logic [6:0]  frame_slot;
  logic [3:0]  written;

  logic        start_readout;
  logic        write_now;
  logic [7:0]  post_load;
  logic [16:0] rearm_load;

  assign start_readout = (trip_rise || cmd_readout) && !readout_active;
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
      post_left      <= '0;
      rearm_active   <= 1'b0;
      rearm_left     <= '0;
      readout_active <= 1'b0;
      arm_pending    <= 1'b0;
      frame_slot     <= '0;
      written        <= '0;
    end else begin
      // Frame position
      if (write_now) begin
        written <= tok_channel + 4'd1;
        if (tok_channel == 4'd15) begin
          frame_slot <= frame_slot + 7'd1;
        end
        if (!recording) begin
          recording      <= 1'b1;
          record_request <= 1'b0;
        end
      end

      // Post-trigger count
      if (frame_end && post_active) begin
        post_left <= post_left - 8'd1;
        if (post_left == 8'd1) begin
          post_active    <= 1'b0;
          recording      <= 1'b0;
          record_request <= 1'b0;
        end
      end

      // Re-arm timeout
      if (frame_end && rearm_active) begin
        rearm_left <= rearm_left - 17'd1;
        if (rearm_left == 17'd1) begin
          rearm_active   <= 1'b0;
          armed          <= 1'b1;
          post_active    <= 1'b0;
          recording      <= recording || write_now;
          record_request <= !(recording || write_now);
        end
      end

      // Trigger
      if (trigger && armed && !readout_active) begin
        armed        <= 1'b0;
        post_active  <= 1'b1;
        post_left    <= (post_load == '0) ? 8'd1 : post_load;
        rearm_active <= 1'b1;
        rearm_left   <= (rearm_load == '0) ? 17'd1 : rearm_load;
      end

      // Arm
      if (cmd_arm) begin
        if (readout_active || start_readout) begin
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

  // ---------------------------------------------------------------------------
  // Read-out engine
  // ---------------------------------------------------------------------------

  logic [3:0]  read_channel;
  logic [6:0]  read_index;
  logic        fetch_done;
  logic [1:0]  gathered;
  logic [15:0] first_detail;
  logic [15:0] second_detail;
  logic [6:0]  first_index;
  logic [63:0] cache_data;
  logic [4:0]  cache_tag;
  logic        cache_valid;
  logic        read_busy;
  logic [4:0]  read_tag;
  logic        read_macro;
  logic [3:0]  read_stage;
  logic        issue_read;

  logic [6:0]  position;
  logic        hit;
  logic [15:0] detail;
  logic        fetch;
  logic [63:0] macro_data [2];

  // Channels already written in the stopped frame start one slot later
  assign position = frame_slot + 7'(read_channel < written) + read_index;
  assign hit      = cache_valid && (cache_tag == position[6:2]);
  assign detail   = cache_data[16*position[1:0] +: 16];
  assign fetch    = readout_active && !fetch_done && !word_valid;

  assign issue_read   = fetch && !hit && !read_busy && slot_phase;
  assign readout_done = readout_active && fetch_done && !word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_channel <= '0;
      read_index   <= '0;
      fetch_done   <= 1'b0;
      gathered     <= '0;
      cache_valid  <= 1'b0;
      read_busy    <= 1'b0;
      read_stage   <= '0;
      word_valid   <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:0], issue_read};

      if (word_taken) begin
        word_valid <= 1'b0;
      end

      if (start_readout) begin
        read_channel <= '0;
        read_index   <= '0;
        fetch_done   <= 1'b0;
        gathered     <= '0;
        cache_valid  <= 1'b0;
      end else if (fetch && hit) begin
        read_index <= read_index + 7'd1;
        if (gathered == 2'd2 || read_index == 7'd127) begin
          gathered   <= '0;
          word_valid <= 1'b1;
        end else begin
          gathered <= gathered + 2'd1;
        end
        if (read_index == 7'd127) begin
          read_channel <= read_channel + 4'd1;
          cache_valid  <= 1'b0;
          if (read_channel == 4'd15) begin
            fetch_done <= 1'b1;
          end
        end
      end

      if (issue_read) begin
        read_busy <= 1'b1;
      end
      if (read_stage[3]) begin
        read_busy   <= 1'b0;
        cache_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_tag   <= position[6:2];
      read_macro <= read_channel[3];
    end
    if (read_stage[3]) begin
      cache_tag  <= read_tag;
      cache_data <= macro_data[read_macro];
    end
    if (fetch && hit) begin
      if (gathered == 2'd0) begin
        first_detail <= detail;
        first_index  <= read_index;
      end
      if (gathered == 2'd1) begin
        second_detail <= detail;
      end
      if (gathered == 2'd2) begin
        word <= {EV_LOOKBACK, read_channel, first_index, 1'b0, first_detail, second_detail, detail};
      end else if (read_index == 7'd127) begin
        word <= {EV_LOOKBACK, read_channel, first_index, 1'b0, first_detail, detail, 16'd0};
      end
    end
  end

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
        ram_read[read_channel[3]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ram_addr  <= {tok_channel[2:0], frame_slot[6:2]};
      ram_wdata <= {4{tok_value}};
      ram_wmask <= 64'hFFFF << (16 * frame_slot[1:0]);
    end else if (issue_read) begin
      ram_addr <= {read_channel[2:0], position[6:2]};
    end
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
