// Counts the toggles of one lane's operands inside and outside the record, as built and with operand isolation.
module lane_activity_monitor
  import swe_pkg::*;
(
  input logic                      clk,
  input logic                      address_in_range,
  input logic                      macro_in_range,
  input logic                      capture_in_range,
  input logic [FRACTION_WIDTH-1:0] address_fraction,
  input logic [FRACTION_WIDTH-1:0] macro_fraction,
  input logic [FRACTION_WIDTH-1:0] capture_fraction,
  input logic [31:0]               word,
  input logic [SAMPLE_WIDTH:0]     difference,
  input logic [SAMPLE_WIDTH-1:0]   base_sample,
  input logic [SAMPLE_WIDTH:0]     base_difference,
  input logic [FRACTION_WIDTH-1:0] base_fraction,
  input logic [LANE_WIDTH-1:0]     value
);

  // COUNTERS
  // Index 1 is a line point inside the record, 0 one outside. Each toggle is charged to
  // the line point that the new value belongs to.
  longint edges [2];
  longint unknown_edges = 0;
  longint chain_toggles [2];
  longint word_toggles [2];
  longint difference_toggles [2];
  longint base_sample_toggles [2];
  longint base_difference_toggles [2];
  longint base_fraction_toggles [2];
  longint partial_toggles [2];
  longint value_toggles [2];

  // Toggles of the isolated forms.
  longint masked_word_toggles [2];          // word ANDed with capture_in_range
  longint masked_difference_toggles [2];
  longint held_word_toggles [2];            // capture register loaded only inside the record
  longint held_difference_toggles [2];
  longint zeroed_fraction_toggles [2];      // base_fraction zeroed outside the record
  longint zeroed_partial_toggles [2];
  longint held_fraction_toggles [2];        // base_fraction loaded only inside the record
  longint held_partial_toggles [2];
  longint input_zeroed_chain_toggles [2];   // fraction ANDed with in_range at the lane input
  longint sum_toggles [2];                  // seven-term adder output
  longint held_base_toggles [2];            // base_sample and base_difference loaded only inside the record
  longint held_base_partial_toggles [2];
  longint held_base_sum_toggles [2];

  initial begin
    for (int side = 0; side < 2; side++) begin
      edges[side] = 0;
      chain_toggles[side] = 0;
      word_toggles[side] = 0;
      difference_toggles[side] = 0;
      base_sample_toggles[side] = 0;
      base_difference_toggles[side] = 0;
      base_fraction_toggles[side] = 0;
      partial_toggles[side] = 0;
      value_toggles[side] = 0;
      masked_word_toggles[side] = 0;
      masked_difference_toggles[side] = 0;
      held_word_toggles[side] = 0;
      held_difference_toggles[side] = 0;
      zeroed_fraction_toggles[side] = 0;
      zeroed_partial_toggles[side] = 0;
      held_fraction_toggles[side] = 0;
      held_partial_toggles[side] = 0;
      input_zeroed_chain_toggles[side] = 0;
      sum_toggles[side] = 0;
      held_base_toggles[side] = 0;
      held_base_partial_toggles[side] = 0;
      held_base_sum_toggles[side] = 0;
    end
  end

  function automatic logic [SAMPLE_WIDTH:0] subtract(logic [31:0] operands);
    return (SAMPLE_WIDTH + 1)'(signed'(operands[31:16])) - (SAMPLE_WIDTH + 1)'(signed'(operands[15:0]));
  endfunction

  // Bits of the six partial products, which feed the seven-term adder.
  function automatic logic [FRACTION_WIDTH*LANE_WIDTH-1:0] partials(logic [FRACTION_WIDTH-1:0] select,
                                                                    logic [SAMPLE_WIDTH:0] operand);
    logic [LANE_WIDTH-1:0] wide;
    logic [FRACTION_WIDTH*LANE_WIDTH-1:0] result;
    wide = LANE_WIDTH'(signed'(operand));
    for (int bit_index = 0; bit_index < FRACTION_WIDTH; bit_index++) begin
      result[bit_index*LANE_WIDTH +: LANE_WIDTH] = select[bit_index] ? wide << bit_index : '0;
    end
    return result;
  endfunction

  function automatic logic [LANE_WIDTH-1:0] weighted_sum(logic [SAMPLE_WIDTH-1:0] sample,
                                                         logic [FRACTION_WIDTH-1:0] select,
                                                         logic [SAMPLE_WIDTH:0] operand);
    logic [FRACTION_WIDTH*LANE_WIDTH-1:0] terms;
    logic [LANE_WIDTH-1:0] result;
    terms = partials(select, operand);
    result = LANE_WIDTH'(signed'(sample)) << FRACTION_WIDTH;
    for (int bit_index = 0; bit_index < FRACTION_WIDTH; bit_index++) begin
      result += terms[bit_index*LANE_WIDTH +: LANE_WIDTH];
    end
    return result;
  endfunction

  // STATE OF THE PREVIOUS EDGE
  logic                                started = 1'b0;
  logic                                last_capture_in_range;
  logic                                last_base_in_range;
  logic [3*FRACTION_WIDTH-1:0]         last_chain;
  logic [31:0]                         last_word;
  logic [SAMPLE_WIDTH:0]               last_difference;
  logic [SAMPLE_WIDTH-1:0]             last_base_sample;
  logic [SAMPLE_WIDTH:0]               last_base_difference;
  logic [FRACTION_WIDTH-1:0]           last_base_fraction;
  logic [FRACTION_WIDTH*LANE_WIDTH-1:0] last_partial;
  logic [LANE_WIDTH-1:0]               last_value;
  logic [31:0]                         last_masked_word;
  logic [31:0]                         last_held_word;
  logic [FRACTION_WIDTH-1:0]           last_zeroed_fraction;
  logic [FRACTION_WIDTH-1:0]           last_held_fraction;
  logic [3*FRACTION_WIDTH-1:0]         last_zeroed_chain;
  logic [LANE_WIDTH-1:0]               last_sum;
  logic [SAMPLE_WIDTH-1:0]             last_held_sample;
  logic [SAMPLE_WIDTH:0]               last_held_difference;
  logic [LANE_WIDTH-1:0]               last_held_sum;

  // EDGE COUNT
  // The lane and its capture register share this clock, so the values read here are the
  // ones settled after the previous edge, and toggles are counted between two such reads.
  always @(posedge clk) begin
    logic                                side;
    logic                                base_side;
    logic                                value_side;
    logic [31:0]                         masked_word;
    logic [31:0]                         held_word;
    logic [FRACTION_WIDTH-1:0]           zeroed_fraction;
    logic [FRACTION_WIDTH-1:0]           held_fraction;
    logic [3*FRACTION_WIDTH-1:0]         chain;
    logic [3*FRACTION_WIDTH-1:0]         zeroed_chain;
    logic [FRACTION_WIDTH*LANE_WIDTH-1:0] partial;
    logic [LANE_WIDTH-1:0]               sum;
    logic [SAMPLE_WIDTH-1:0]             held_sample;
    logic [SAMPLE_WIDTH:0]               held_difference;
    logic [LANE_WIDTH-1:0]               held_sum;

    if ($isunknown(capture_in_range)) begin
      unknown_edges++;
    end else begin
      side = capture_in_range;
      base_side = started ? last_capture_in_range : 1'b0;
      value_side = started ? last_base_in_range : 1'b0;
      chain = {capture_fraction, macro_fraction, address_fraction};
      partial = partials(base_fraction, base_difference);
      masked_word = capture_in_range ? word : '0;
      held_word = capture_in_range || !started ? word : last_held_word;
      zeroed_fraction = base_fraction & {FRACTION_WIDTH{base_side}};
      held_fraction = base_side || !started ? base_fraction : last_held_fraction;
      sum = weighted_sum(base_sample, base_fraction, base_difference);
      held_sample = base_side || !started ? base_sample : last_held_sample;
      held_difference = base_side || !started ? base_difference : last_held_difference;
      held_sum = weighted_sum(held_sample, held_fraction, held_difference);

      // The zeroed chain follows the flags, which move with the fractions.
      zeroed_chain = {capture_fraction & {FRACTION_WIDTH{capture_in_range}},
                      macro_fraction & {FRACTION_WIDTH{macro_in_range}},
                      address_fraction & {FRACTION_WIDTH{address_in_range}}};
      if (!started) begin
        zeroed_chain = chain;
      end

      edges[side]++;
      if (started) begin
        chain_toggles[side] += $countones(chain ^ last_chain);
        word_toggles[side] += $countones(word ^ last_word);
        difference_toggles[side] += $countones(difference ^ last_difference);
        base_sample_toggles[base_side] += $countones(base_sample ^ last_base_sample);
        base_difference_toggles[base_side] += $countones(base_difference ^ last_base_difference);
        base_fraction_toggles[base_side] += $countones(base_fraction ^ last_base_fraction);
        partial_toggles[base_side] += $countones(partial ^ last_partial);
        value_toggles[value_side] += $countones(value ^ last_value);
        masked_word_toggles[side] += $countones(masked_word ^ last_masked_word);
        masked_difference_toggles[side] += $countones(subtract(masked_word) ^ subtract(last_masked_word));
        held_word_toggles[side] += $countones(held_word ^ last_held_word);
        held_difference_toggles[side] += $countones(subtract(held_word) ^ subtract(last_held_word));
        zeroed_fraction_toggles[base_side] += $countones(zeroed_fraction ^ last_zeroed_fraction);
        zeroed_partial_toggles[base_side] += $countones(partials(zeroed_fraction, base_difference)
                                                        ^ partials(last_zeroed_fraction, last_base_difference));
        held_fraction_toggles[base_side] += $countones(held_fraction ^ last_held_fraction);
        held_partial_toggles[base_side] += $countones(partials(held_fraction, base_difference)
                                                      ^ partials(last_held_fraction, last_base_difference));
        input_zeroed_chain_toggles[side] += $countones(zeroed_chain ^ last_zeroed_chain);
        sum_toggles[base_side] += $countones(sum ^ last_sum);
        held_base_toggles[base_side] += $countones({held_sample, held_difference}
                                                   ^ {last_held_sample, last_held_difference});
        held_base_partial_toggles[base_side] += $countones(partials(held_fraction, held_difference)
                                                           ^ partials(last_held_fraction, last_held_difference));
        held_base_sum_toggles[base_side] += $countones(held_sum ^ last_held_sum);
      end

      last_chain = chain;
      last_word = word;
      last_difference = difference;
      last_base_sample = base_sample;
      last_base_difference = base_difference;
      last_base_fraction = base_fraction;
      last_partial = partial;
      last_value = value;
      last_masked_word = masked_word;
      last_held_word = held_word;
      last_zeroed_fraction = zeroed_fraction;
      last_held_fraction = held_fraction;
      last_zeroed_chain = zeroed_chain;
      last_sum = sum;
      last_held_sample = held_sample;
      last_held_difference = held_difference;
      last_held_sum = held_sum;
      last_base_in_range = base_side;
      last_capture_in_range = capture_in_range;
      started = 1'b1;
    end
  end

  // REPORT
  final begin
    for (int side = 0; side < 2; side++) begin
      $write("lane-activity lane=%m record=%s edges=%0d unknown=%0d chain=%0d word=%0d difference=%0d",
             side ? "in" : "out", edges[side], unknown_edges, chain_toggles[side], word_toggles[side],
             difference_toggles[side]);
      $write(" base_sample=%0d base_difference=%0d base_fraction=%0d partial=%0d value=%0d",
             base_sample_toggles[side], base_difference_toggles[side], base_fraction_toggles[side],
             partial_toggles[side], value_toggles[side]);
      $write(" masked_word=%0d masked_difference=%0d held_word=%0d held_difference=%0d",
             masked_word_toggles[side], masked_difference_toggles[side], held_word_toggles[side],
             held_difference_toggles[side]);
      $write(" zeroed_fraction=%0d zeroed_partial=%0d held_fraction=%0d held_partial=%0d zeroed_chain=%0d",
             zeroed_fraction_toggles[side], zeroed_partial_toggles[side], held_fraction_toggles[side],
             held_partial_toggles[side], input_zeroed_chain_toggles[side]);
      $display(" sum=%0d held_base=%0d held_base_partial=%0d held_base_sum=%0d", sum_toggles[side],
               held_base_toggles[side], held_base_partial_toggles[side], held_base_sum_toggles[side]);
    end
  end

endmodule

bind swe_lane lane_activity_monitor u_lane_activity_monitor (
  .clk              (clk),
  .address_in_range (address_in_range),
  .macro_in_range   (macro_in_range),
  .capture_in_range (capture_in_range),
  .address_fraction (address_fraction),
  .macro_fraction   (macro_fraction),
  .capture_fraction (capture_fraction),
  .word             (word),
  .difference       (difference),
  .base_sample      (base_sample),
  .base_difference  (base_difference),
  .base_fraction    (base_fraction),
  .value            (value)
);
