// Compares the gated previous sample pairs of the ingress with a free-running copy.
module swe_previous_sample_check (
  input logic                  clk,
  input logic                  reset_n,
  input logic [3:0]            pair_valid,
  input logic [3:0][1:0]       pair_word,
  input logic [3:0][6:0]       pair_time,
  input logic [3:0][31:0]      pair_data,
  input logic [3:0][3:0][31:0] previous_pairs
);

  // FREE-RUNNING REFERENCE
  // Each word loads on every pair_valid edge of its word index, as the gated copy must.
  // The write that reads a word ends on the edge that reloads it, so both are compared
  // before either loads.
  logic [3:0][3:0][31:0] reference;
  logic [3:0][3:0]       loaded = '0;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always @(posedge clk) begin
      if (reset_n === 1'b1 && pair_valid[pair] && pair_time[pair] != 7'd0) begin
        assert (loaded[pair][pair_word[pair]])
          else $error("pair %0d word %0d written before its previous sample was loaded", pair, pair_word[pair]);
        assert (previous_pairs[pair][pair_word[pair]] === reference[pair][pair_word[pair]])
          else $error("pair %0d word %0d previous sample %h, free-running copy %h", pair, pair_word[pair],
                      previous_pairs[pair][pair_word[pair]], reference[pair][pair_word[pair]]);
      end

      if (pair_valid[pair]) begin
        reference[pair][pair_word[pair]] <= pair_data[pair];
        loaded[pair][pair_word[pair]] <= 1'b1;
      end
    end
  end

endmodule

`ifdef SWE_LOW_POWER
bind swe_ingress swe_previous_sample_check u_previous_sample_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .pair_valid     ({g_pair[3].pair_valid, g_pair[2].pair_valid, g_pair[1].pair_valid, g_pair[0].pair_valid}),
  .pair_word      ({g_pair[3].pair_word, g_pair[2].pair_word, g_pair[1].pair_word, g_pair[0].pair_word}),
  .pair_time      ({g_pair[3].pair_time, g_pair[2].pair_time, g_pair[1].pair_time, g_pair[0].pair_time}),
  .pair_data      ({g_pair[3].pair_data, g_pair[2].pair_data, g_pair[1].pair_data, g_pair[0].pair_data}),
  .previous_pairs ({g_pair[3].previous_pairs, g_pair[2].previous_pairs, g_pair[1].previous_pairs,
                    g_pair[0].previous_pairs})
);
`endif
