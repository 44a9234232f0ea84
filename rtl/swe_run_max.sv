// Running maximum of the line sums of each speed, the profile and its argmax.
module swe_run_max
  import swe_pkg::*;
#(
  parameter int LANES = 16,
  parameter bit LOW_POWER = 1'b0
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         region_start,
  input  logic [6:0]                   time_first,

  input  logic [PARTIAL_WIDTH-1:0]     partial,
  input  logic [PARTIAL_WIDTH-1:0]     partial_north,  // the north row's half-line, one phase a line only
  input  logic                         partial_valid,
  input  logic                         partial_first_phase,
  input  logic                         partial_last_phase,
  input  logic                         partial_first_line,
  input  logic                         partial_last_line,

  input  logic [5:0]                   read_index,
  output logic [LINE_WIDTH-1:0]        read_maximum,
  output logic [6:0]                   read_time,

  output logic [5:0]                   best_speed,
  output logic [LINE_WIDTH-1:0]        best_maximum,
  output logic                         profile_done
);

  localparam int PHASES = POSITIONS / LANES;

  logic signed [LINE_WIDTH-1:0] held;
  logic signed [LINE_WIDTH-1:0] maximum;
  logic [6:0]                   maximum_time;
  logic [6:0]                   line_time;
  logic [5:0]                   speed;
  logic                         write_pending;
  logic                         entry_valid;
  logic [5:0]                   entry_index;
  logic signed [LINE_WIDTH-1:0] entry_value;
  logic [6:0]                   entry_start;

  logic signed [LINE_WIDTH-1:0] partial_wide;
  logic signed [LINE_WIDTH-1:0] line_sum;
  logic signed [LINE_WIDTH:0]   excess;
  logic                         greater;
  logic                         line_end;
  logic                         take_line;

  // LINE SUM AND COMPARE
  // The line beats the maximum when held + partial - maximum - 1 is not negative. The
  // three terms go through one carry-save level, so no separate compare follows the add.
  assign partial_wide = LINE_WIDTH'($signed(partial));
  assign line_sum = held + partial_wide;
  assign excess = (LINE_WIDTH + 1)'(held) + (LINE_WIDTH + 1)'(partial_wide) + ~((LINE_WIDTH + 1)'(maximum));
  assign greater = !excess[LINE_WIDTH];

  assign line_end = partial_valid && partial_last_phase;
  assign take_line = line_end && (partial_first_line || greater);

  // REGISTER GATES
  // The low-power revision clocks each group only on the edges that may load it: the
  // held sum and the maximum every second cycle of the line rhythm, the rest once per
  // speed. Each gate opens on the load condition of its group, so the registers take
  // the same values as with load enables on the free clock.
  logic hold_enable;
  logic held_clk;
  logic maximum_clk;
  logic line_clk;
  logic speed_clk;
  logic copy_clk;
  logic best_clk;

  assign hold_enable = (PHASES == 2) ? partial_valid && partial_first_phase : partial_valid && !partial_last_phase;

  if (LOW_POWER) begin : g_gates
    swe_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (hold_enable),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    swe_clock_gate u_maximum_gate (
      .clk       (clk),
      .enable    (line_end),
      .scan_en   (scan_en),
      .gated_clk (maximum_clk)
    );

    swe_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (region_start || line_end),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    swe_clock_gate u_speed_gate (
      .clk       (clk),
      .enable    (region_start || write_pending),
      .scan_en   (scan_en),
      .gated_clk (speed_clk)
    );

    swe_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (write_pending),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    swe_clock_gate u_best_gate (
      .clk       (clk),
      .enable    (entry_valid),
      .scan_en   (scan_en),
      .gated_clk (best_clk)
    );
  end else begin : g_clocks
    assign held_clk = clk;
    assign maximum_clk = clk;
    assign line_clk = clk;
    assign speed_clk = clk;
    assign copy_clk = clk;
    assign best_clk = clk;
  end

  // HELD PARTIAL SUM
  // With one phase a line both half-lines arrive together, and the north row's root
  // register stands in for the held sum.
  if (PHASES == 1) begin : g_whole_line
    assign held = LINE_WIDTH'($signed(partial_north));
  end else if (PHASES == 2) begin : g_half_line
    always_ff @(posedge held_clk) begin
      if (partial_valid && partial_first_phase) begin
        held <= partial_wide;
      end
    end
  end else begin : g_quarter_line
    always_ff @(posedge held_clk) begin
      if (partial_valid && !partial_last_phase) begin
        held <= partial_first_phase ? partial_wide : line_sum;
      end
    end
  end

  // RUNNING MAXIMUM
  // The first line of a speed is taken whatever its sum, later ones only when greater.
  always_ff @(posedge maximum_clk) begin
    if (take_line) begin
      maximum <= line_sum;
      maximum_time <= line_time;
    end
  end

  always_ff @(posedge line_clk) begin
    if (region_start) begin
      line_time <= time_first;
    end else if (line_end) begin
      line_time <= partial_last_line ? time_first : line_time + 7'd1;
    end
  end

  always_ff @(posedge speed_clk) begin
    if (region_start) begin
      speed <= '0;
    end else if (write_pending) begin
      speed <= speed + 6'd1;
    end
  end

  // PROFILE WRITE
  // The finished maximum is copied once before it goes to the 64 entries, so the loop
  // register drives nothing but the loop.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      entry_valid <= 1'b0;
      profile_done <= 1'b0;
    end else begin
      write_pending <= line_end && partial_last_line;
      entry_valid <= write_pending;
      profile_done <= entry_valid && (entry_index == 6'd63);
    end
  end

  always_ff @(posedge copy_clk) begin
    if (write_pending) begin
      entry_index <= speed;
      entry_value <= maximum;
      entry_start <= maximum_time;
    end
  end

  // PROFILE
  logic [SPEEDS-1:0][LINE_WIDTH-1:0] entry_maximum;
  logic [SPEEDS-1:0][6:0]            entry_time;

  for (genvar entry = 0; entry < SPEEDS; entry++) begin : g_entry
    logic                  entry_clk;
    logic [LINE_WIDTH-1:0] stored_maximum;
    logic [6:0]            stored_time;

    swe_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_valid && (entry_index == 6'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_maximum <= entry_value;
      stored_time <= entry_start;
    end

    assign entry_maximum[entry] = stored_maximum;
    assign entry_time[entry] = stored_time;
  end

  assign read_maximum = entry_maximum[read_index];
  assign read_time = entry_time[read_index];

  // ARGMAX
  // Entries are written in speed order, so a strict compare keeps the lowest speed on ties.
  always_ff @(posedge best_clk) begin
    if (entry_valid && ((entry_index == 6'd0) || (entry_value > $signed(best_maximum)))) begin
      best_maximum <= entry_value;
      best_speed <= entry_index;
    end
  end

endmodule
