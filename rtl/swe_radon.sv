// Shear-wave speed estimator: Radon line sums over one displacement region and their peak.
module swe_radon
  import swe_pkg::*;
#(
  parameter int LANES = 2 * BANKS,
  parameter bit LOW_POWER = LOW_POWER_REVISION   // finer clock gates of the low-power revision
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_data,
  input  logic        out_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam bit PORT0_READS = LANES == 2 * BANKS;

  // RESET
  logic reset_n;

  swe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // INGRESS
  logic                                 region_done;
  logic                                 region_pending;
  logic [SPEEDS-1:0][SLOPE_WIDTH-1:0]   slope_table;
  logic [6:0]                           time_first;
  logic [6:0]                           time_last;
  logic                                 table_loaded;
  logic                                 header_error;
  logic                                 length_error;
  logic                                 range_error;
  logic [BANKS-1:0]                     write_enable;
  logic [BANKS-1:0][ADDRESS_WIDTH-1:0]  write_address;
  logic [BANKS-1:0][31:0]               write_data;
  logic [BANKS-1:0][3:0]                write_mask;

  swe_ingress #(
    .LOW_POWER (LOW_POWER)
  ) u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .region_done    (region_done),
    .region_pending (region_pending),
    .slope_table    (slope_table),
    .time_first     (time_first),
    .time_last      (time_last),
    .table_loaded   (table_loaded),
    .header_error   (header_error),
    .length_error   (length_error),
    .range_error    (range_error),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_mask     (write_mask)
  );

  // SEQUENCER AND LANE ADDRESSES
  logic                                          result_busy;
  logic                                          region_start;
  logic [CHANNELS-1:0]                           channel_enable;
  logic [1:0][BANKS-1:0]                         read_enable;
  logic [1:0][BANKS-1:0][ADDRESS_WIDTH-1:0]      read_address;
  logic [1:0][BANKS-1:0][FRACTION_WIDTH-1:0]     fraction;
  logic [1:0][BANKS-1:0]                         in_range;
  logic                                          lane_valid;
  logic                                          lane_first_phase;
  logic                                          lane_last_phase;
  logic                                          lane_first_line;
  logic                                          lane_last_line;

  swe_addr_gen #(
    .LANES     (LANES),
    .LOW_POWER (LOW_POWER)
  ) u_addr_gen (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .slope_table      (slope_table),
    .time_first       (time_first),
    .time_last        (time_last),
    .region_pending   (region_pending),
    .result_busy      (result_busy),
    .region_done      (region_done),
    .region_start     (region_start),
    .channel_enable   (channel_enable),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .fraction         (fraction),
    .in_range         (in_range),
    .lane_valid       (lane_valid),
    .lane_first_phase (lane_first_phase),
    .lane_last_phase  (lane_last_phase),
    .lane_first_line  (lane_first_line),
    .lane_last_line   (lane_last_line)
  );

  // CHANNEL CLOCKS
  // Channel k of a row lies between banks k - 1 and k, and its lanes stop when no region
  // runs. The north row's channels follow the south row's.
  logic [CHANNELS-1:0] lane_clk;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    if (PORT0_READS || channel < BANKS) begin : g_gate
      swe_clock_gate u_gate (
        .clk       (clk),
        .enable    (channel_enable[channel]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[channel])
      );
    end else begin : g_no_gate
      assign lane_clk[channel] = 1'b0;
    end
  end

  // BANKS AND LANES
  logic [1:0][BANKS-1:0][LANE_WIDTH-1:0] lane_value;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int ROW = bank / ROW_BANKS;

    logic [1:0][31:0] read_data;

    swe_bank #(
      .PORT0_READS (PORT0_READS),
      .LOW_POWER   (LOW_POWER)
    ) u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .capture0_clk  (lane_clk[bank + ROW + 1]),
      .capture1_clk  (lane_clk[bank + ROW]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank]),
      .write_mask    (write_mask[bank]),
      .read0_enable  (read_enable[0][bank]),
      .read0_address (read_address[0][bank]),
      .read1_enable  (read_enable[1][bank]),
      .read1_address (read_address[1][bank]),
      .read0_data    (read_data[0]),
      .read1_data    (read_data[1])
    );

    for (genvar port = 0; port < 2; port++) begin : g_port
      if (PORT0_READS || port == 1) begin : g_lane
        swe_lane u_lane (
          .clk      (lane_clk[bank + ROW + 1 - port]),
          .fraction (fraction[port][bank]),
          .in_range (in_range[port][bank]),
          .word     (read_data[port]),
          .value    (lane_value[port][bank])
        );
      end else begin : g_no_lane
        assign lane_value[port][bank] = '0;
      end
    end
  end

  // ADDER TREE
  // One tree for each macro row. With two rows the south root's fraction goes into the
  // north root in the same cycle, and the two half-lines meet in the running maximum.
  logic [FRACTION_WIDTH-1:0] south_fraction;
  logic [PARTIAL_WIDTH-1:0]  partial_north;
  logic [PARTIAL_WIDTH-1:0]  partial;
  logic                     partial_valid;
  logic                     partial_first_phase;
  logic                     partial_last_phase;
  logic                     partial_first_line;
  logic                     partial_last_line;

  swe_line_sum #(
    .LANES (LANES)
  ) u_line_sum (
    .clk                 (clk),
    .reset_n             (reset_n),
    .lane_clk            (lane_clk),
    .lane_value          (lane_value),
    .carry_in            ('0),
    .carry_out           (south_fraction),
    .lane_valid          (lane_valid),
    .lane_first_phase    (lane_first_phase),
    .lane_last_phase     (lane_last_phase),
    .lane_first_line     (lane_first_line),
    .lane_last_line      (lane_last_line),
    .partial             (partial),
    .partial_valid       (partial_valid),
    .partial_first_phase (partial_first_phase),
    .partial_last_phase  (partial_last_phase),
    .partial_first_line  (partial_first_line),
    .partial_last_line   (partial_last_line)
  );

  if (ROWS == 2) begin : g_north_tree
    swe_line_sum #(
      .LANES (LANES),
      .ROW   (1)
    ) u_line_sum (
      .clk                 (clk),
      .reset_n             (reset_n),
      .lane_clk            (lane_clk),
      .lane_value          (lane_value),
      .carry_in            (south_fraction),
      .carry_out           (),
      .lane_valid          (lane_valid),
      .lane_first_phase    (lane_first_phase),
      .lane_last_phase     (lane_last_phase),
      .lane_first_line     (lane_first_line),
      .lane_last_line      (lane_last_line),
      .partial             (partial_north),
      .partial_valid       (),
      .partial_first_phase (),
      .partial_last_phase  (),
      .partial_first_line  (),
      .partial_last_line   ()
    );
  end else begin : g_one_tree
    assign partial_north = '0;
  end

  // RUNNING MAXIMUM AND PROFILE
  logic [5:0]            profile_index;
  logic [LINE_WIDTH-1:0] profile_maximum;
  logic [6:0]            profile_time;
  logic [5:0]            best_speed;
  logic [LINE_WIDTH-1:0] best_maximum;
  logic                  profile_done;

  swe_run_max #(
    .LANES     (LANES),
    .LOW_POWER (LOW_POWER)
  ) u_run_max (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .region_start        (region_start),
    .time_first          (time_first),
    .partial             (partial),
    .partial_north       (partial_north),
    .partial_valid       (partial_valid),
    .partial_first_phase (partial_first_phase),
    .partial_last_phase  (partial_last_phase),
    .partial_first_line  (partial_first_line),
    .partial_last_line   (partial_last_line),
    .read_index          (profile_index),
    .read_maximum        (profile_maximum),
    .read_time           (profile_time),
    .best_speed          (best_speed),
    .best_maximum        (best_maximum),
    .profile_done        (profile_done)
  );

  // PEAK SEARCH
  logic        peak_reading;
  logic [5:0]  peak_index;
  logic [13:0] refined;
  logic        edge_peak;

  swe_peak u_peak (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),       // revision from swe_pkg, so that the late-change patches apply
    .start        (profile_done),
    .best_speed   (best_speed),
    .best_maximum (best_maximum),
    .reading      (peak_reading),
    .read_index   (peak_index),
    .read_maximum (profile_maximum),
    .done         (region_done),
    .refined      (refined),
    .edge_peak    (edge_peak)
  );

  // RESULT PACKET
  logic [5:0] result_index;

  swe_egress u_egress (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .result_ready (region_done),
    .best_speed   (best_speed),
    .refined      (refined),
    .edge_peak    (edge_peak),
    .header_error (header_error),
    .length_error (length_error),
    .range_error  (range_error),
    .table_loaded (table_loaded),
    .read_index   (result_index),
    .read_maximum (profile_maximum),
    .read_time    (profile_time),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .result_busy  (result_busy)
  );

  // The peak search and the sender never read the profile at the same time.
  assign profile_index = peak_reading ? peak_index : result_index;

endmodule
