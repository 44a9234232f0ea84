// Result packet sender.
module swe_egress
  import swe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  result_ready,
  input  logic [5:0]            best_speed,
  input  logic [13:0]           refined,
  input  logic                  edge_peak,
  input  logic                  header_error,
  input  logic                  length_error,
  input  logic                  range_error,
  input  logic                  table_loaded,

  output logic [5:0]            read_index,
  input  logic [LINE_WIDTH-1:0] read_maximum,
  input  logic [6:0]            read_time,

  output logic                  out_valid,
  output logic                  out_last,
  output logic [31:0]           out_data,
  input  logic                  out_ready,
  output logic                  result_busy
);

  localparam logic [6:0] LAST_BEAT = 7'd67;

  logic [6:0]  beat;
  logic [15:0] region_count;
  logic [15:0] next_count;
  logic        transfer;
  logic        data_update;
  logic [31:0] status;
  logic [31:0] entry;
  logic [31:0] next_data;
  logic        result_clk;
  logic        data_clk;
  logic [5:0]  result_speed;
  logic [13:0] result_refined;

  assign transfer = out_valid && out_ready;
  assign data_update = result_ready || transfer;
  assign result_busy = out_valid;

  // STATUS WORD
  assign next_count = region_count + 16'd1;
  assign status = {edge_peak, 11'b0, !table_loaded, range_error, length_error, header_error, next_count};

  // NEXT BEAT
  // Beat 3 repeats the best speed's entry, and beats 4 to 67 hold entries 0 to 63.
  assign read_index = (beat == 7'd2) ? result_speed : 6'(beat - 7'd3);
  assign entry = {1'b0, read_time, {(24 - LINE_WIDTH){read_maximum[LINE_WIDTH-1]}}, read_maximum};

  always_comb begin
    case (beat)
      7'd0: next_data = {26'b0, result_speed};
      7'd1: next_data = {18'b0, result_refined};
      default: next_data = entry;
    endcase
  end

  // RESULT REGISTERS
  swe_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_ready),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_speed <= best_speed;
    result_refined <= refined;
  end

  swe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_update),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= result_ready ? status : next_data;
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      beat <= '0;
      region_count <= '0;
    end else if (result_ready) begin
      out_valid <= 1'b1;
      out_last <= 1'b0;
      beat <= '0;
      region_count <= next_count;
    end else if (transfer) begin
      beat <= beat + 7'd1;
      out_last <= beat == LAST_BEAT - 7'd1;
      if (beat == LAST_BEAT) begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
      end
    end
  end

endmodule
