// Parabolic refinement of the best speed with a sequential divider.
module swe_peak
  import swe_pkg::*;
#(
  parameter bit LOW_POWER = LOW_POWER_REVISION
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [5:0]            best_speed,
  input  logic [LINE_WIDTH-1:0] best_maximum,

  output logic                  reading,
  output logic [5:0]            read_index,
  input  logic [LINE_WIDTH-1:0] read_maximum,

  output logic                  done,
  output logic [13:0]           refined,
  output logic                  edge_peak
);

  localparam int DIVIDE_WIDTH = 23;    // 2b - a - c stays below 2^22

  typedef enum logic [2:0] {
    IDLE,
    LOWER,
    UPPER,
    SETUP,
    DIVIDE
  } peak_state_t;

  peak_state_t state;
  logic [2:0]  step;

  logic signed [LINE_WIDTH-1:0] lower;
  logic signed [LINE_WIDTH-1:0] upper;
  logic [DIVIDE_WIDTH-1:0]      remainder;
  logic [DIVIDE_WIDTH-1:0]      divisor;
  logic [7:0]                   quotient;
  logic                         negative;

  logic                         edge_speed;
  logic signed [LINE_WIDTH:0]   difference;
  logic [DIVIDE_WIDTH-1:0]      curvature;
  logic [DIVIDE_WIDTH:0]        trial;
  logic                         fits;

  // NEIGHBOURS
  assign edge_speed = (best_speed == 6'd0) || (best_speed == 6'd63);
  assign reading = (state == LOWER) || (state == UPPER);
  assign read_index = (state == LOWER) ? best_speed - 6'd1 : best_speed + 6'd1;

  // d = 2b - a - c is at least 1 and |c - a| is at most d, so q = 128 |c - a| / d fits in 8 bits.
  // The refined index moves toward the larger neighbour.
  assign difference = (LINE_WIDTH + 1)'(upper) - (LINE_WIDTH + 1)'(lower);
  assign curvature = (DIVIDE_WIDTH'($signed(best_maximum)) <<< 1) - DIVIDE_WIDTH'(lower) - DIVIDE_WIDTH'(upper);

  // RESTORING DIVISION
  assign trial = {1'b0, remainder} - {1'b0, divisor};
  assign fits = !trial[DIVIDE_WIDTH];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (edge_speed) begin
              done <= 1'b1;
            end else begin
              state <= LOWER;
            end
          end
        end
        LOWER: begin
          state <= UPPER;
        end
        UPPER: begin
          state <= SETUP;
        end
        SETUP: begin
          step <= '0;
          state <= DIVIDE;
        end
        default: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SEARCH GATE
  // The low-power revision stops the search registers between searches. The quotient and
  // sign are then cleared on the start edge, not on every idle edge, and they are read
  // only while done is high.
  logic search_clk;

  if (LOW_POWER) begin : g_search_gate
    logic search_enable;

    assign search_enable = start || (state != IDLE);

    swe_clock_gate u_gate (
      .clk       (clk),
      .enable    (search_enable),
      .scan_en   (scan_en),
      .gated_clk (search_clk)
    );

    assert property (@(posedge clk) disable iff (!reset_n)
      done |-> $past(search_enable));
  end else begin : g_search_clock
    assign search_clk = clk;
  end

  always_ff @(posedge search_clk) begin
    case (state)
      IDLE: begin
        quotient <= '0;
        negative <= 1'b0;
      end
      LOWER: begin
        lower <= read_maximum;
      end
      UPPER: begin
        upper <= read_maximum;
      end
      SETUP: begin
        remainder <= DIVIDE_WIDTH'(difference[LINE_WIDTH] ? -difference : difference);
        divisor <= curvature;
        negative <= difference[LINE_WIDTH];
      end
      default: begin
        remainder <= (fits ? trial[DIVIDE_WIDTH-1:0] : remainder) << 1;
        quotient <= {quotient[6:0], fits};
      end
    endcase
  end

  // REFINED INDEX
  assign refined = {best_speed, 8'h00} + (negative ? -{6'b000000, quotient} : {6'b000000, quotient});

  // Edge-peak flag, reserved and reading zero.
  assign edge_peak = 1'b0;

endmodule
