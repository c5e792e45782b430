// ============================================================================
// twfd_config.sv  Configuration registers and command decoding
// ============================================================================

module twfd_config #(
  parameter int LEVELS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // configuration word, taken in the cycle it is offered
  input  logic                       config_valid,
  input  logic [31:0]                config_word,
  // coefficients
  output logic [LEVELS*160-1:0]      shadow_coefficients,
  output logic                       commit_request,
  // detection settings
  output logic [LEVELS*16*16-1:0]    cfg_threshold,
  output logic [2:0]                 cfg_dir_level,
  output logic [15:0]                cfg_dir_window,
  output logic [15:0]                cfg_dir_hold,
  output logic [15:0]                cfg_vote_window,
  output logic [15:0]                cfg_vote_link,
  output logic [6:0]                 cfg_lb_post,
  output logic [15:0]                cfg_lb_rearm,
  output logic [LEVELS-1:0]          cfg_evt_enable,
  output logic [7:0]                 trip_block,
  // command pulses
  output logic                       cmd_clear_trips,
  output logic [7:0]                 cmd_clear_mask,
  output logic                       cmd_arm,
  output logic                       cmd_readout,
  output logic                       cmd_status,
  output logic                       inc_malformed
);

  import twfd_pkg::*;

  localparam int THRESHOLDS = LEVELS * CHANNELS;

  // ==========================================================================
  // Word decoding
  // ==========================================================================

  logic        write;
  logic        command;
  logic [13:0] address;
  logic [15:0] data;
  logic [15:0] write_data;
  logic [3:0]  code;

  assign write   = config_valid & (config_word[31:30] == IN_WRITE);
  assign command = config_valid & (config_word[31:30] == IN_COMMAND);
  assign address = config_word[29:16];
  assign data    = config_word[15:0];
  assign code    = config_word[29:26];

  // The word bus carries every sample word, so the register data is held at
  // zero outside writes to keep the D pins behind closed gates still.
  assign write_data = write ? data : '0;

  // Address groups
  logic [LEVELS*10-1:0]   coefficient_hit;
  logic [THRESHOLDS-1:0]  threshold_hit;
  logic [8:0]             control_hit;
  logic                   mapped;

  always_comb begin
    coefficient_hit = '0;
    threshold_hit   = '0;
    control_hit     = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int k = 0; k < 5; k++) begin
        coefficient_hit[level*10+k]   = (address == 14'(16 * level + k));
        coefficient_hit[level*10+5+k] = (address == 14'(16 * level + 8 + k));
      end
    end
    for (int index = 0; index < THRESHOLDS; index++) begin
      threshold_hit[index] = (address == 14'(14'h100 + index));
    end
    for (int index = 0; index < 9; index++) begin
      control_hit[index] = (address == 14'(14'h200 + index));
    end
  end

  assign mapped = (|coefficient_hit) | (|threshold_hit) | (|control_hit);

  // ==========================================================================
  // Shadow coefficients
  // ==========================================================================

  for (genvar index = 0; index < LEVELS * 10; index++) begin : g_coefficient
    logic        register_clock;
    logic [15:0] coefficient;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & coefficient_hit[index]),
      .test_enable (scan_en),
      .gclk        (register_clock)
    );

    always_ff @(posedge register_clock or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= write_data;
      end
    end

    assign shadow_coefficients[index*16 +: 16] = coefficient;
  end

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  for (genvar index = 0; index < THRESHOLDS; index++) begin : g_threshold
    logic        register_clock;
    logic [15:0] threshold;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & threshold_hit[index]),
      .test_enable (scan_en),
      .gclk        (register_clock)
    );

    always_ff @(posedge register_clock or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= 16'hFFFF;
      end else begin
        threshold <= write_data;
      end
    end

    assign cfg_threshold[index*16 +: 16] = threshold;
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [8:0] control_clock;

  for (genvar index = 0; index < 9; index++) begin : g_control
    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & control_hit[index]),
      .test_enable (scan_en),
      .gclk        (control_clock[index])
    );
  end

  // A level outside 1 to LEVELS is kept as 0, which selects no level.
  logic [2:0] dir_level_value;

  assign dir_level_value = (data >= 16'd1 && data <= 16'(LEVELS)) ? write_data[2:0] : 3'd0;

  always_ff @(posedge control_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dir_level <= 3'd1;
    end else begin
      cfg_dir_level <= dir_level_value;
    end
  end

  always_ff @(posedge control_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dir_window <= 16'd16;
    end else begin
      cfg_dir_window <= write_data;
    end
  end

  always_ff @(posedge control_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dir_hold <= 16'd256;
    end else begin
      cfg_dir_hold <= write_data;
    end
  end

  always_ff @(posedge control_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_vote_window <= 16'd2000;
    end else begin
      cfg_vote_window <= write_data;
    end
  end

  always_ff @(posedge control_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_vote_link <= 16'd0;
    end else begin
      cfg_vote_link <= write_data;
    end
  end

  always_ff @(posedge control_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lb_post <= 7'd96;
    end else begin
      cfg_lb_post <= write_data[6:0];
    end
  end

  always_ff @(posedge control_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lb_rearm <= 16'd1024;
    end else begin
      cfg_lb_rearm <= write_data;
    end
  end

  always_ff @(posedge control_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_evt_enable <= '1;
    end else begin
      cfg_evt_enable <= write_data[LEVELS-1:0];
    end
  end

  // Trip mask
  logic [7:0] cfg_trip_mask;

  always_ff @(posedge control_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_trip_mask <= 8'd0;
    end else begin
      cfg_trip_mask <= write_data[7:0];
    end
  end

  // A mask write blocks a terminal in its own cycle as well, so that a
  // match in that cycle cannot raise a one-cycle trip.
  assign trip_block = cfg_trip_mask | (control_hit[8] ? write_data[7:0] : 8'd0);

  // ==========================================================================
  // Commands
  // ==========================================================================

  // The commit request is not registered: the pending sets must be copied
  // at the edge that takes the commit word, before a later write lands.
  assign commit_request = command & (code == CMD_COMMIT);

  logic known_command;

  assign known_command = (code == CMD_COMMIT) | (code == CMD_CLEAR) | (code == CMD_ARM)
                       | (code == CMD_READOUT) | (code == CMD_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_clear_trips <= 1'b0;
      cmd_arm         <= 1'b0;
      cmd_readout     <= 1'b0;
      cmd_status      <= 1'b0;
      inc_malformed   <= 1'b0;
    end else begin
      cmd_clear_trips <= command & (code == CMD_CLEAR);
      cmd_arm         <= command & (code == CMD_ARM);
      cmd_readout     <= command & (code == CMD_READOUT);
      cmd_status      <= command & (code == CMD_STATUS);
      inc_malformed   <= (config_valid & (config_word[31:30] == 2'b11))
                       | (command & ~known_command)
                       | (write & ~mapped);
    end
  end

  always_ff @(posedge clk) begin
    if (command && code == CMD_CLEAR) begin
      cmd_clear_mask <= data[7:0];
    end
  end

endmodule
