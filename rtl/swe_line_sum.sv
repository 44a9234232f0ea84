// Adder tree from the lanes toward the centre channel, and the root that carries the fraction.
module swe_line_sum
  import swe_pkg::*;
#(
  parameter int LANES = 16,
  parameter int ROW = 0                                      // macro row whose lanes it adds
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [CHANNELS-1:0]                  lane_clk,     // gated clock of each channel

  input  logic [1:0][BANKS-1:0][LANE_WIDTH-1:0] lane_value,  // by port and bank
  input  logic [FRACTION_WIDTH-1:0]            carry_in,     // the south row's fraction, north row only
  output logic [FRACTION_WIDTH-1:0]            carry_out,
  input  logic                                 lane_valid,
  input  logic                                 lane_first_phase,
  input  logic                                 lane_last_phase,
  input  logic                                 lane_first_line,
  input  logic                                 lane_last_line,

  output logic [PARTIAL_WIDTH-1:0]             partial,
  output logic                                 partial_valid,
  output logic                                 partial_first_phase,
  output logic                                 partial_last_phase,
  output logic                                 partial_first_line,
  output logic                                 partial_last_line
);

  // CHANNEL PAIRS
  // Channel k of the row holds port 0 of bank k - 1 and port 1 of bank k. Without port 0
  // reads the east end channel is empty.
  localparam int FIRST_BANK = ROW * ROW_BANKS;
  localparam int FIRST_CHANNEL = ROW * (ROW_BANKS + 1);

  logic signed [CHANNEL_WIDTH-1:0] channel_sum [ROW_BANKS + 1];

  for (genvar channel = 0; channel <= ROW_BANKS; channel++) begin : g_channel
    if (LANES == 2 * BANKS || channel < ROW_BANKS) begin : g_sum
      logic signed [CHANNEL_WIDTH-1:0] west_lane;
      logic signed [CHANNEL_WIDTH-1:0] east_lane;
      logic signed [CHANNEL_WIDTH-1:0] pair_sum;

      if (channel > 0) begin : g_west
        assign west_lane = CHANNEL_WIDTH'($signed(lane_value[0][FIRST_BANK + channel - 1]));
      end else begin : g_no_west
        assign west_lane = '0;
      end

      if (channel < ROW_BANKS) begin : g_east
        assign east_lane = CHANNEL_WIDTH'($signed(lane_value[1][FIRST_BANK + channel]));
      end else begin : g_no_east
        assign east_lane = '0;
      end

      always_ff @(posedge lane_clk[FIRST_CHANNEL + channel]) begin
        pair_sum <= west_lane + east_lane;
      end

      assign channel_sum[channel] = pair_sum;
    end else begin : g_empty
      assign channel_sum[channel] = '0;
    end
  end

  // NEIGHBOURS
  // Channel 4 is the centre. Channels 1 and 3 collect the west side, 5 and 7 the east.
  logic signed [GROUP_WIDTH-1:0] west_outer;
  logic signed [GROUP_WIDTH-1:0] west_inner;
  logic signed [GROUP_WIDTH-1:0] east_inner;
  logic signed [GROUP_WIDTH-1:0] east_outer;

  always_ff @(posedge lane_clk[FIRST_CHANNEL + 1]) begin
    west_outer <= GROUP_WIDTH'(channel_sum[0]) + GROUP_WIDTH'(channel_sum[1]);
  end

  always_ff @(posedge lane_clk[FIRST_CHANNEL + 3]) begin
    west_inner <= GROUP_WIDTH'(channel_sum[2]) + GROUP_WIDTH'(channel_sum[3]) + GROUP_WIDTH'(channel_sum[4]);
  end

  always_ff @(posedge lane_clk[FIRST_CHANNEL + 5]) begin
    east_inner <= GROUP_WIDTH'(channel_sum[5]) + GROUP_WIDTH'(channel_sum[6]);
  end

  always_ff @(posedge lane_clk[FIRST_CHANNEL + 7]) begin
    east_outer <= GROUP_WIDTH'(channel_sum[7]) + GROUP_WIDTH'(channel_sum[8]);
  end

  // HALVES
  // The west half holds nine lanes with the centre channel, the east half seven.
  logic signed [PHASE_SUM_WIDTH-1:0] west_sum;
  logic signed [PHASE_SUM_WIDTH-1:0] east_sum;

  always_ff @(posedge lane_clk[FIRST_CHANNEL + 3]) begin
    west_sum <= PHASE_SUM_WIDTH'(west_outer) + PHASE_SUM_WIDTH'(west_inner);
  end

  always_ff @(posedge lane_clk[FIRST_CHANNEL + 5]) begin
    east_sum <= PHASE_SUM_WIDTH'(east_inner) + PHASE_SUM_WIDTH'(east_outer);
  end

  // TAGS
  localparam int TREE_STAGES = 3;

  logic       tag_valid [TREE_STAGES];
  logic [3:0] tag_flags [TREE_STAGES];
  logic       root_first_phase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < TREE_STAGES; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
      partial_valid <= 1'b0;
    end else begin
      tag_valid[0] <= lane_valid;
      for (int stage = 1; stage < TREE_STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
      partial_valid <= tag_valid[TREE_STAGES - 1];
    end
  end

  always_ff @(posedge clk) begin
    tag_flags[0] <= {lane_first_phase, lane_last_phase, lane_first_line, lane_last_line};
    for (int stage = 1; stage < TREE_STAGES; stage++) begin
      tag_flags[stage] <= tag_flags[stage - 1];
    end
    {partial_first_phase, partial_last_phase, partial_first_line, partial_last_line} <= tag_flags[TREE_STAGES - 1];
  end

  assign root_first_phase = tag_flags[TREE_STAGES - 1][3];

  // ROOT
  // The fraction of each phase is carried into the next, so the line is truncated once.
  // The first phase of a line takes the constant below; rounding to nearest would make it 32.
  localparam logic [FRACTION_WIDTH-1:0] FIRST_CARRY = 6'd0;

  logic [FRACTION_WIDTH-1:0]         carry_fraction;
  logic signed [PHASE_SUM_WIDTH-1:0] root_sum;
  logic [FRACTION_WIDTH-1:0]         root_fraction;

  // With one phase a line, the south row's root takes the constant on every line and the
  // north row's root takes the south row's fraction in the same cycle.
  if (ROW > 0) begin : g_row_carry
    assign carry_fraction = carry_in;
  end else if (LANES == POSITIONS) begin : g_line_carry
    assign carry_fraction = FIRST_CARRY;
  end else begin : g_first_carry
    assign carry_fraction = root_first_phase ? FIRST_CARRY : root_fraction;
  end

  assign root_sum = west_sum + east_sum + PHASE_SUM_WIDTH'(carry_fraction);
  assign carry_out = root_sum[FRACTION_WIDTH-1:0];

  always_ff @(posedge lane_clk[FIRST_CHANNEL + 4]) begin
    partial <= root_sum[PHASE_SUM_WIDTH-1:FRACTION_WIDTH];
    root_fraction <= root_sum[FRACTION_WIDTH-1:0];
  end

endmodule
