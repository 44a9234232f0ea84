// Constants and widths shared by the estimator's units.
package swe_pkg;

  // REVISION
  // The low-power revision is built with SWE_LOW_POWER defined, and the released
  // configurations without it.
`ifdef SWE_LOW_POWER
  localparam bit LOW_POWER_REVISION = 1'b1;
`else
  localparam bit LOW_POWER_REVISION = 1'b0;
`endif

  // The double-rate derivative is built with SWE_DOUBLE_RATE defined: sixteen 1 KB
  // macros in two rows of eight, 32 lanes and one line a cycle.
`ifdef SWE_DOUBLE_RATE
  localparam bit DOUBLE_RATE = 1'b1;
`else
  localparam bit DOUBLE_RATE = 1'b0;
`endif

  // GEOMETRY
  localparam int BANKS = DOUBLE_RATE ? 16 : 8;
  localparam int ROW_BANKS = 8;           // banks in one macro row, with one adder tree
  localparam int ROWS = BANKS / ROW_BANKS;
  localparam int CHANNELS = ROWS * (ROW_BANKS + 1);
  localparam int SPEEDS = 64;
  localparam int POSITIONS = 32;

  // PACKET HEADER
  localparam logic [27:0] CHECK_PATTERN = 28'h0A53C96;
  localparam logic [3:0] TYPE_SLOPE = 4'h1;
  localparam logic [3:0] TYPE_RANGE = 4'h2;
  localparam logic [3:0] TYPE_DISPLACEMENT = 4'h3;

  // WIDTHS
  localparam int SAMPLE_WIDTH = 16;
  localparam int SLOPE_WIDTH = 16;
  localparam int ADDRESS_WIDTH = DOUBLE_RATE ? 8 : 9;
  localparam int FRACTION_WIDTH = 6;
  localparam int TIME_WIDTH = 21;         // 64 * t0 + s * x, exact for x up to 31
  localparam int LANE_WIDTH = 22;         // interpolated sample, 6 fraction bits
  localparam int CHANNEL_WIDTH = 23;      // two lanes
  localparam int GROUP_WIDTH = 25;        // up to six lanes
  localparam int PHASE_SUM_WIDTH = 26;    // sixteen lanes and the carried fraction
  localparam int PARTIAL_WIDTH = 20;      // phase sum without its fraction
  localparam int LINE_WIDTH = 21;

  // Signed digits of a lane's position in non-adjacent form, so that s * x needs at most
  // three shifted copies of the slope for x below 16.
  function automatic logic [5:0] position_digits(input int position, input bit negative);
    int rest;
    logic [5:0] plus;
    logic [5:0] minus;
    rest = position;
    plus = '0;
    minus = '0;
    for (int i = 0; i < 6; i++) begin
      if (rest % 2 != 0) begin
        if (rest % 4 == 3) begin
          minus[i] = 1'b1;
          rest = rest + 1;
        end else begin
          plus[i] = 1'b1;
          rest = rest - 1;
        end
      end
      rest = rest / 2;
    end
    return negative ? minus : plus;
  endfunction

endpackage
