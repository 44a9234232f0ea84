// Packet parser, configuration registers and sample bank writer.
module swe_ingress
  import swe_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  in_valid,
  input  logic                                  in_last,
  input  logic [31:0]                           in_data,
  output logic                                  in_ready,

  input  logic                                  region_done,
  output logic                                  region_pending,

  output logic [SPEEDS-1:0][SLOPE_WIDTH-1:0]    slope_table,
  output logic [6:0]                            time_first,
  output logic [6:0]                            time_last,
  output logic                                  table_loaded,
  output logic                                  header_error,
  output logic                                  length_error,
  output logic                                  range_error,

  output logic [BANKS-1:0]                      write_enable,
  output logic [BANKS-1:0][ADDRESS_WIDTH-1:0]   write_address,
  output logic [BANKS-1:0][31:0]                write_data,
  output logic [BANKS-1:0][3:0]                 write_mask
);

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD
  } parse_state_t;

  parse_state_t state;
  logic         is_slope;
  logic         is_range;
  logic         is_displacement;
  logic [10:0]  beat;

  logic transfer;
  logic header_transfer;
  logic payload_transfer;
  logic header_good;
  logic final_beat;
  logic good_end;
  logic range_ordered;
  logic slope_commit;
  logic range_commit;
  logic displacement_end;
  logic header_fault;
  logic length_fault;
  logic range_fault;

  // PACKET DECODE
  assign transfer = in_valid && in_ready;
  assign header_transfer = transfer && (state == HEADER);
  assign payload_transfer = transfer && (state == PAYLOAD);

  assign header_good = (in_data[27:0] == CHECK_PATTERN) &&
                       ((in_data[31:28] == TYPE_SLOPE) ||
                        (in_data[31:28] == TYPE_RANGE) ||
                        (in_data[31:28] == TYPE_DISPLACEMENT));

  assign final_beat = (is_slope && (beat == 11'd31)) ||
                      (is_range && (beat == 11'd0)) ||
                      (is_displacement && (beat == 11'd2047));

  assign good_end = payload_transfer && final_beat && in_last;
  assign range_ordered = in_data[6:0] <= in_data[22:16];
  assign slope_commit = good_end && is_slope;
  assign range_commit = good_end && is_range && range_ordered;
  assign displacement_end = good_end && is_displacement;

  assign header_fault = header_transfer && !header_good;
  assign length_fault = (header_transfer && header_good && in_last) ||
                        (payload_transfer && (in_last != final_beat));
  assign range_fault = good_end && is_range && !range_ordered;

  // PARSER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= HEADER;
      is_slope <= 1'b0;
      is_range <= 1'b0;
      is_displacement <= 1'b0;
      beat <= '0;
    end else if (transfer) begin
      case (state)
        HEADER: begin
          is_slope <= in_data[31:28] == TYPE_SLOPE;
          is_range <= in_data[31:28] == TYPE_RANGE;
          is_displacement <= in_data[31:28] == TYPE_DISPLACEMENT;
          beat <= '0;
          if (!in_last) begin
            state <= header_good ? PAYLOAD : DISCARD;
          end
        end
        PAYLOAD: begin
          beat <= beat + 11'd1;
          if (in_last) begin
            state <= HEADER;
          end else if (final_beat) begin
            state <= DISCARD;
          end
        end
        default: begin
          if (in_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // STATUS FLAGS
  // The flags are read and cleared at the end of processing, when no beat can be taken.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      header_error <= 1'b0;
      length_error <= 1'b0;
      range_error <= 1'b0;
      table_loaded <= 1'b0;
    end else begin
      if (region_done) begin
        header_error <= 1'b0;
        length_error <= 1'b0;
        range_error <= 1'b0;
      end else begin
        if (header_fault) begin
          header_error <= 1'b1;
        end
        if (length_fault) begin
          length_error <= 1'b1;
        end
        if (range_fault) begin
          range_error <= 1'b1;
        end
      end
      if (slope_commit) begin
        table_loaded <= 1'b1;
      end
    end
  end

  // REGION HANDSHAKE
  // Nothing is accepted from the last displacement beat until processing ends.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      region_pending <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (displacement_end) begin
        region_pending <= 1'b1;
      end else if (region_done) begin
        region_pending <= 1'b0;
      end
      in_ready <= !displacement_end && (!region_pending || region_done);
    end
  end

  // START-TIME RANGE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      time_first <= 7'd0;
      time_last <= 7'd127;
    end else if (range_commit) begin
      time_first <= in_data[6:0];
      time_last <= in_data[22:16];
    end
  end

  // SLOPE TABLE
  // Payload beats 0 to 30 are staged, and the table takes them with beat 31 only when
  // the packet ends well.
  logic [30:0][31:0] staged_table;
  logic [31:0][31:0] active_table;
  logic [30:0]       staged_clk;
  logic              active_clk;

  for (genvar row = 0; row < 31; row++) begin : g_staged
    logic [31:0] row_data;

    swe_clock_gate u_gate (
      .clk       (clk),
      .enable    (payload_transfer && is_slope && (beat == 11'(row))),
      .scan_en   (scan_en),
      .gated_clk (staged_clk[row])
    );

    always_ff @(posedge staged_clk[row]) begin
      row_data <= in_data;
    end

    assign staged_table[row] = row_data;
  end

  swe_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (slope_commit),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_table <= {in_data, staged_table};
  end

  assign slope_table = active_table;

  // WRITE BUS
  // Beat j holds time j / 16 of positions 2k and 2k + 1 with k = j mod 16, which are word
  // k / P of banks 2m and 2m + 1 with m = k mod P, for P = BANKS / 2 pairs (four, or
  // eight in the double-rate derivative). One register stage serves each pair.
  localparam int PAIR_BITS = $clog2(BANKS / 2);
  localparam int WORDS = 2 ** (ADDRESS_WIDTH - 7);
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [10:0] beat_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= payload_transfer && is_displacement;
    end
  end

  // The low-power revision clocks the beat registers only while a displacement payload
  // may arrive. The gate opens on registered state alone, so that in_valid keeps its
  // whole port budget.
  logic beat_clk;

  if (LOW_POWER) begin : g_beat_gate
    swe_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_ready && (state == PAYLOAD) && is_displacement),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );
  end else begin : g_beat_clock
    assign beat_clk = clk;
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
    beat_index <= beat;
  end

  if (LOW_POWER) begin : g_held_check
    assert property (@(posedge clk) disable iff (!reset_n)
      beat_valid |-> beat_data == $past(in_data) && beat_index == $past(beat));
  end

  for (genvar pair = 0; pair < BANKS / 2; pair++) begin : g_pair
    logic        pair_load;
    logic        pair_valid;
    logic        pair_second;
    logic [31:0] pair_data;
    logic [ADDRESS_WIDTH-8:0] pair_word;
    logic [6:0]  pair_time;

    assign pair_load = beat_valid && (beat_index[PAIR_BITS-1:0] == PAIR_BITS'(pair));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pair_valid <= 1'b0;
        pair_second <= 1'b0;
      end else begin
        pair_valid <= pair_load;
        pair_second <= pair_valid && (LOW_POWER ? (pair_time == 7'd127) : (pair_time != 7'd0));
      end
    end

    // A gate in place of the load enable, in the low-power revision.
    logic pair_clk;

    if (LOW_POWER) begin : g_pair_gate
      swe_clock_gate u_gate (
        .clk       (clk),
        .enable    (pair_load),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
      );
    end else begin : g_pair_clock
      assign pair_clk = clk;
    end

    always_ff @(posedge pair_clk) begin
      if (LOW_POWER || pair_load) begin
        pair_data <= beat_data;
        pair_word <= beat_index[3:PAIR_BITS];
        pair_time <= beat_index[10:4];
      end
    end

    // PREVIOUS SAMPLE PAIRS
    logic [WORDS-1:0][31:0] previous_pairs;

    if (LOW_POWER) begin : g_previous
      for (genvar word = 0; word < WORDS; word++) begin : g_word
        logic        word_clk;
        logic [31:0] previous_pair;

        swe_clock_gate u_gate (
          .clk       (clk),
          .enable    (pair_valid && (pair_word == 2'(word))),
          .scan_en   (scan_en),
          .gated_clk (word_clk)
        );

        // Left without reset, because t = 0 of each word loads it before any write reads it.
        always_ff @(posedge word_clk) begin
          previous_pair <= pair_data;
        end

        assign previous_pairs[word] = previous_pair;
      end
    end else begin : g_no_previous
      assign previous_pairs = '0;
    end

    // BANK WRITERS
    // The base writes each sample twice to its bank: the low half of word t, then the
    // high half of word t - 1. The word of t = 127 is written whole, with a zero successor.
    // The low-power revision writes word t - 1 whole when sample t arrives, nothing at
    // t = 0, and word 127 on the edge after t = 127. Both leave the same words in the banks.
    for (genvar half = 0; half < 2; half++) begin : g_bank
      localparam int BANK = 2 * pair + half;

      logic [SAMPLE_WIDTH-1:0] sample;
      logic                    time_end;

      assign sample = pair_data[SAMPLE_WIDTH * half +: SAMPLE_WIDTH];
      assign time_end = pair_time == 7'd127;

      if (LOW_POWER) begin : g_one_write
        logic [SAMPLE_WIDTH-1:0] previous_sample;

        assign previous_sample = previous_pairs[pair_word][SAMPLE_WIDTH * half +: SAMPLE_WIDTH];

        assign write_enable[BANK] = (pair_valid && (pair_time != 7'd0)) || pair_second;
        assign write_address[BANK] = pair_second ? {pair_word, pair_time} : {pair_word, pair_time - 7'd1};
        assign write_data[BANK] = pair_second ? {16'h0000, sample} : {sample, previous_sample};
        assign write_mask[BANK] = 4'b1111;
      end else begin : g_two_writes
        assign write_enable[BANK] = pair_valid || pair_second;
        assign write_address[BANK] = pair_second ? {pair_word, pair_time - 7'd1} : {pair_word, pair_time};
        assign write_data[BANK] = {(time_end && !pair_second) ? 16'h0000 : sample, sample};
        assign write_mask[BANK] = pair_second ? 4'b1100 : (time_end ? 4'b1111 : 4'b0011);
      end
    end
  end

endmodule
