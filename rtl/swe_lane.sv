// Interpolation lane: the sample at floor(T) and its successor, weighted by the fraction of T.
module swe_lane
  import swe_pkg::*;
(
  input  logic                      clk,
  input  logic [FRACTION_WIDTH-1:0] fraction,     // with the address at the macro pins
  input  logic                      in_range,
  input  logic [31:0]               word,         // capture register
  output logic [LANE_WIDTH-1:0]     value
);

  // FRACTION BESIDE THE READ
  logic [FRACTION_WIDTH-1:0] address_fraction;
  logic [FRACTION_WIDTH-1:0] macro_fraction;
  logic [FRACTION_WIDTH-1:0] capture_fraction;
  logic                      address_in_range;
  logic                      macro_in_range;
  logic                      capture_in_range;

  always_ff @(posedge clk) begin
    address_fraction <= fraction;
    macro_fraction <= address_fraction;
    capture_fraction <= macro_fraction;
    address_in_range <= in_range;
    macro_in_range <= address_in_range;
    capture_in_range <= macro_in_range;
  end

  // DIFFERENCE
  // A line point outside the record gives zero.
  logic signed [SAMPLE_WIDTH-1:0]   sample;
  logic signed [SAMPLE_WIDTH-1:0]   successor;
  logic signed [SAMPLE_WIDTH:0]     difference;
  logic signed [SAMPLE_WIDTH-1:0]   base_sample;
  logic signed [SAMPLE_WIDTH:0]     base_difference;
  logic [FRACTION_WIDTH-1:0]        base_fraction;

  assign sample = word[15:0];
  assign successor = word[31:16];
  assign difference = (SAMPLE_WIDTH + 1)'(successor) - (SAMPLE_WIDTH + 1)'(sample);

  always_ff @(posedge clk) begin
    base_sample <= capture_in_range ? sample : '0;
    base_difference <= capture_in_range ? difference : '0;
    base_fraction <= capture_fraction;
  end

  // WEIGHTED SUM
  // 64 * a + f * (b - a) as one sum of seven terms.
  logic signed [LANE_WIDTH-1:0] scaled_sample;
  logic signed [LANE_WIDTH-1:0] wide_difference;
  logic signed [LANE_WIDTH-1:0] partial [FRACTION_WIDTH];

  assign scaled_sample = LANE_WIDTH'(base_sample) <<< FRACTION_WIDTH;
  assign wide_difference = LANE_WIDTH'(base_difference);

  for (genvar bit_index = 0; bit_index < FRACTION_WIDTH; bit_index++) begin : g_partial
    assign partial[bit_index] = base_fraction[bit_index] ? wide_difference <<< bit_index : '0;
  end

  always_ff @(posedge clk) begin
    value <= scaled_sample + partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + partial[5];
  end

endmodule
