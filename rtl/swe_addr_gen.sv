// Line sequencer, slope broadcast and the address stage of every lane.
module swe_addr_gen
  import swe_pkg::*;
#(
  parameter int LANES = 16,
  parameter bit LOW_POWER = 1'b0
) (
  input  logic                                             clk,
  input  logic                                             reset_n,
  input  logic                                             scan_en,

  input  logic [SPEEDS-1:0][SLOPE_WIDTH-1:0]               slope_table,
  input  logic [6:0]                                       time_first,
  input  logic [6:0]                                       time_last,
  input  logic                                             region_pending,
  input  logic                                             result_busy,
  input  logic                                             region_done,
  output logic                                             region_start,

  output logic [CHANNELS-1:0]                              channel_enable,

  output logic [1:0][BANKS-1:0]                            read_enable,
  output logic [1:0][BANKS-1:0][ADDRESS_WIDTH-1:0]         read_address,
  output logic [1:0][BANKS-1:0][FRACTION_WIDTH-1:0]        fraction,
  output logic [1:0][BANKS-1:0]                            in_range,

  output logic                                             lane_valid,
  output logic                                             lane_first_phase,
  output logic                                             lane_last_phase,
  output logic                                             lane_first_line,
  output logic                                             lane_last_line
);

  localparam int PHASES = POSITIONS / LANES;
  localparam int PHASE_WIDTH = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int HOPS = (LANES == 2 * BANKS) ? CHANNELS : BANKS;
  localparam int TAG_STAGES = 6;     // hop, address, macro, capture, two interpolation stages

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN
  } sequence_state_t;

  sequence_state_t        state;
  logic [2:0]             delay;
  logic [5:0]             speed;
  logic [6:0]             start_time;
  logic [PHASE_WIDTH-1:0] phase;
  logic                   phase_last;
  logic                   line_last;
  logic                   speed_last;
  logic                   start;

  // START DELAY
  // The first line is issued on the eighth edge after the last displacement beat, when
  // the write bus is empty.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay <= '0;
    end else if (!region_pending) begin
      delay <= '0;
    end else if (delay != 3'd7) begin
      delay <= delay + 3'd1;
    end
  end

  assign start = (state == IDLE) && region_pending && (delay == 3'd7) && !result_busy;
  assign region_start = start;

  // LINE SEQUENCER
  assign phase_last = (PHASES == 1) || (phase == PHASE_WIDTH'(PHASES - 1));
  assign line_last = start_time == time_last;
  assign speed_last = speed == 6'd63;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      speed <= '0;
      start_time <= '0;
      phase <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
            speed <= '0;
            start_time <= time_first;
            phase <= '0;
          end
        end
        ISSUE: begin
          phase <= phase + 1'b1;
          if (phase_last) begin
            if (line_last) begin
              start_time <= time_first;
              speed <= speed + 6'd1;
              if (speed_last) begin
                state <= DRAIN;
              end
            end else begin
              start_time <= start_time + 7'd1;
            end
          end
        end
        default: begin
          if (region_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CENTRE STAGE
  logic signed [SLOPE_WIDTH-1:0] slope;
  logic signed [TIME_WIDTH-1:0]  slope_wide;
  logic signed [TIME_WIDTH-1:0]  phase_offset;

  logic                          centre_valid;
  logic                          centre_enable;
  logic signed [SLOPE_WIDTH-1:0] centre_slope;
  logic signed [TIME_WIDTH-1:0]  centre_base;
  logic [PHASE_WIDTH-1:0]        centre_phase;
  logic [3:0]                    centre_flags;

  assign slope = slope_table[speed];
  assign slope_wide = TIME_WIDTH'(slope);

  // Phase c starts at position c * LANES.
  always_comb begin
    phase_offset = '0;
    for (int i = 0; i < $clog2(PHASES); i++) begin
      if (phase[i]) begin
        phase_offset = phase_offset + (slope_wide <<< (i + LANE_SHIFT));
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      centre_valid <= 1'b0;
      centre_enable <= 1'b0;
    end else begin
      centre_valid <= state == ISSUE;
      centre_enable <= state != IDLE;
    end
  end

  // SLOPE HOLD
  // The slope changes only with the speed, and the table stays still while a region
  // runs. The low-power revision therefore loads the slope registers only on the edge
  // after a new speed, and their copies in the channels one edge later.
  logic slope_change;
  logic slope_clk;

  if (LOW_POWER) begin : g_slope_gate
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        slope_change <= 1'b0;
      end else begin
        slope_change <= start || ((state == ISSUE) && phase_last && line_last);
      end
    end

    swe_clock_gate u_gate (
      .clk       (clk),
      .enable    (slope_change),
      .scan_en   (scan_en),
      .gated_clk (slope_clk)
    );
  end else begin : g_slope_clock
    assign slope_change = 1'b0;
    assign slope_clk = clk;
  end

  always_ff @(posedge slope_clk) begin
    centre_slope <= slope;
  end

  always_ff @(posedge clk) begin
    centre_base <= TIME_WIDTH'({start_time, 6'b000000}) + phase_offset;
    centre_phase <= phase;
    centre_flags <= {(PHASES == 1) || (phase == '0), phase_last, start_time == time_first, line_last};
  end

  if (LOW_POWER) begin : g_held_check
    assert property (@(posedge clk) disable iff (!reset_n)
      centre_valid |-> centre_slope == $past(slope));
  end

  // BROADCAST HOP
  logic                          hop_valid [HOPS];
  logic signed [SLOPE_WIDTH-1:0] hop_slope [HOPS];
  logic signed [TIME_WIDTH-1:0]  hop_base [HOPS];
  logic [PHASE_WIDTH-1:0]        hop_phase [HOPS];

  for (genvar channel = 0; channel < HOPS; channel++) begin : g_channel
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        hop_valid[channel] <= 1'b0;
        channel_enable[channel] <= 1'b0;
      end else begin
        hop_valid[channel] <= centre_valid;
        channel_enable[channel] <= centre_enable;
      end
    end

    // Each gated copy is a register of its own, because copies of one array on
    // different clocks would be read as a memory.
    if (LOW_POWER) begin : g_hop_gate
      logic                          hop_slope_load;
      logic                          hop_slope_clk;
      logic signed [SLOPE_WIDTH-1:0] held_slope;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          hop_slope_load <= 1'b0;
        end else begin
          hop_slope_load <= slope_change;
        end
      end

      swe_clock_gate u_gate (
        .clk       (clk),
        .enable    (hop_slope_load),
        .scan_en   (scan_en),
        .gated_clk (hop_slope_clk)
      );

      always_ff @(posedge hop_slope_clk) begin
        held_slope <= centre_slope;
      end

      assign hop_slope[channel] = held_slope;

      assert property (@(posedge clk) disable iff (!reset_n)
        hop_valid[channel] |-> hop_slope[channel] == $past(centre_slope));
    end else begin : g_hop_clock
      always_ff @(posedge clk) begin
        hop_slope[channel] <= centre_slope;
      end
    end

    always_ff @(posedge clk) begin
      hop_base[channel] <= centre_base;
      hop_phase[channel] <= centre_phase;
    end
  end

  if (HOPS < CHANNELS) begin : g_no_east_end
    assign channel_enable[CHANNELS-1] = 1'b0;
  end

  // LANE ADDRESS STAGES
  // Port q of bank b faces channel b + r + 1 - q of its row r and serves position
  // b + 8q + 16c (16 lanes), b + 8c (8 lanes, port 1 only) or b + 16q (32 lanes, one
  // phase), at word x / BANKS of the bank.
  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      if (LANES == 2 * BANKS || port == 1) begin : g_lane
        localparam int ROW = bank / ROW_BANKS;
        localparam int POSITION = (LANES == 2 * BANKS) ? bank + BANKS * port : bank;
        localparam int CHANNEL = (port == 0) ? bank + ROW + 1 : bank + ROW;
        localparam logic [5:0] PLUS = position_digits(POSITION, 1'b0);
        localparam logic [5:0] MINUS = position_digits(POSITION, 1'b1);

        logic signed [TIME_WIDTH-1:0] lane_slope;
        logic signed [TIME_WIDTH-1:0] added [6];
        logic signed [TIME_WIDTH-1:0] taken [6];
        logic signed [TIME_WIDTH-1:0] lane_time;
        logic [ADDRESS_WIDTH-8:0]     word;
        logic                         within_record;

        assign lane_slope = TIME_WIDTH'(hop_slope[CHANNEL]);

        for (genvar digit = 0; digit < 6; digit++) begin : g_digit
          assign added[digit] = PLUS[digit] ? lane_slope <<< digit : '0;
          assign taken[digit] = MINUS[digit] ? lane_slope <<< digit : '0;
        end

        assign lane_time = hop_base[CHANNEL] + added[0] + added[1] + added[2] + added[3] + added[4] + added[5]
                           - taken[0] - taken[1] - taken[2] - taken[3] - taken[4] - taken[5];

        if (LANES == 32) begin : g_word32
          assign word = 1'(port);
        end else if (LANES == 16) begin : g_word16
          assign word = {hop_phase[CHANNEL][0], 1'(port)};
        end else begin : g_word8
          assign word = 2'(hop_phase[CHANNEL]);
        end

        // Only 0 <= floor(T / 64) <= 127 reads the bank.
        assign within_record = lane_time[TIME_WIDTH-1:13] == '0;

        assign read_enable[port][bank] = hop_valid[CHANNEL] && within_record;
        assign read_address[port][bank] = {word, lane_time[12:6]};
        assign fraction[port][bank] = lane_time[5:0];
        assign in_range[port][bank] = within_record;
      end else begin : g_idle
        assign read_enable[port][bank] = 1'b0;
        assign read_address[port][bank] = '0;
        assign fraction[port][bank] = '0;
        assign in_range[port][bank] = 1'b0;
      end
    end
  end

  // LANE TAGS
  // Valid and position flags of the line travel beside the lanes to the adder tree.
  logic       tag_valid [TAG_STAGES];
  logic [3:0] tag_flags [TAG_STAGES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < TAG_STAGES; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= centre_valid;
      for (int stage = 1; stage < TAG_STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_flags[0] <= centre_flags;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_flags[stage] <= tag_flags[stage - 1];
    end
  end

  assign lane_valid = tag_valid[TAG_STAGES - 1];
  assign lane_first_phase = tag_flags[TAG_STAGES - 1][3];
  assign lane_last_phase = tag_flags[TAG_STAGES - 1][2];
  assign lane_first_line = tag_flags[TAG_STAGES - 1][1];
  assign lane_last_line = tag_flags[TAG_STAGES - 1][0];

endmodule
