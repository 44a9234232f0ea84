// Checks the previous sample pairs and bank writes of the ingress against a free-running copy.
module swe_previous_sample_check (
  input logic                  clk,
  input logic                  reset_n,
  input logic                  header_transfer,
  input logic [3:0]            pair_valid,
  input logic [3:0][1:0]       pair_word,
  input logic [3:0][6:0]       pair_time,
  input logic [3:0][31:0]      pair_data,
  input logic [3:0][3:0][31:0] previous_pairs,
  input logic [7:0]            write_enable,
  input logic [7:0][8:0]       write_address,
  input logic [7:0][31:0]      write_data,
  input logic [7:0][3:0]       write_mask
);

  // PACKET START
  // The loaded flags clear on the second edge after a header. The last sample of the
  // previous packet is written on the edge before, and the first of the next one comes
  // on the edge after at the earliest.
  logic [1:0] header_delay = '0;
  logic       clearing;

  always @(posedge clk) begin
    header_delay <= {header_delay[0], reset_n === 1'b1 && header_transfer === 1'b1};
  end

  assign clearing = reset_n !== 1'b1 || header_delay[1];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [1:0]       word;
    logic [6:0]       sample_time;
    logic             sample_write;
    logic [3:0][31:0] reference;
    logic [3:0]       loaded = '0;
    logic [3:0][6:0]  loaded_time;
    logic             closing = 1'b0;     // sample 127 taken on the previous edge
    logic [1:0]       closing_word;
    logic [31:0]      closing_data;

    assign word = pair_word[pair];
    assign sample_time = pair_time[pair];
    assign sample_write = pair_valid[pair] === 1'b1 && sample_time != 7'd0;

    // FREE-RUNNING REFERENCE
    // Each word loads on every sample of its index, whatever the gate does. The write
    // that reads a word comes on the edge that reloads it, so both are compared first.
    always @(posedge clk) begin
      if (reset_n === 1'b1 && sample_write) begin
        assert (loaded[word] && loaded_time[word] == sample_time - 7'd1)
          else $error("pair %0d word %0d sample %0d written before sample %0d of this packet was loaded",
                      pair, word, sample_time, sample_time - 7'd1);
        assert (previous_pairs[pair][word] === reference[word])
          else $error("pair %0d word %0d previous sample %h, free-running copy %h", pair, word,
                      previous_pairs[pair][word], reference[word]);
        assert (!closing)
          else $error("pair %0d sample %0d arrives on the edge of the sample 127 write", pair, sample_time);
      end

      if (clearing) begin
        loaded <= '0;
      end
      if (pair_valid[pair] === 1'b1) begin
        reference[word] <= pair_data[pair];
        loaded[word] <= 1'b1;
        loaded_time[word] <= sample_time;
      end

      closing <= reset_n === 1'b1 && pair_valid[pair] === 1'b1 && sample_time == 7'd127;
      if (pair_valid[pair] === 1'b1) begin
        closing_word <= word;
        closing_data <= pair_data[pair];
      end
    end

    // BANK WRITES
    for (genvar half = 0; half < 2; half++) begin : g_bank
      localparam int BANK = 2 * pair + half;

      logic [15:0] sample;
      logic [15:0] previous_sample;
      logic [15:0] closing_sample;
      logic [8:0]  address;
      logic [31:0] data;

      assign sample = pair_data[pair][16 * half +: 16];
      assign previous_sample = reference[word][16 * half +: 16];
      assign closing_sample = closing_data[16 * half +: 16];
      assign address = closing ? {closing_word, 7'd127} : {word, sample_time - 7'd1};
      assign data = closing ? {16'h0000, closing_sample} : {sample, previous_sample};

      always @(posedge clk) begin
        if (reset_n !== 1'b1) begin
          assert (write_enable[BANK] !== 1'b1)
            else $error("bank %0d written in reset", BANK);
        end else if (closing || sample_write) begin
          assert (write_enable[BANK] === 1'b1 && write_address[BANK] === address &&
                  write_data[BANK] === data && write_mask[BANK] === 4'b1111)
            else $error("bank %0d write of sample %0d: enable %b address %h data %h mask %b, expected address %h data %h",
                        BANK, closing ? 7'd127 : sample_time, write_enable[BANK], write_address[BANK],
                        write_data[BANK], write_mask[BANK], address, data);
        end else begin
          assert (write_enable[BANK] === 1'b0)
            else $error("bank %0d written on an edge with no sample to write, pair_valid %b t %0d",
                        BANK, pair_valid[pair], sample_time);
        end
      end
    end
  end

endmodule

`ifdef SWE_LOW_POWER
bind swe_ingress swe_previous_sample_check u_previous_sample_check (
  .clk             (clk),
  .reset_n         (reset_n),
  .header_transfer (header_transfer),
  .pair_valid      ({g_pair[3].pair_valid, g_pair[2].pair_valid, g_pair[1].pair_valid, g_pair[0].pair_valid}),
  .pair_word       ({g_pair[3].pair_word, g_pair[2].pair_word, g_pair[1].pair_word, g_pair[0].pair_word}),
  .pair_time       ({g_pair[3].pair_time, g_pair[2].pair_time, g_pair[1].pair_time, g_pair[0].pair_time}),
  .pair_data       ({g_pair[3].pair_data, g_pair[2].pair_data, g_pair[1].pair_data, g_pair[0].pair_data}),
  .previous_pairs  ({g_pair[3].previous_pairs, g_pair[2].previous_pairs, g_pair[1].previous_pairs,
                     g_pair[0].previous_pairs}),
  .write_enable    (write_enable),
  .write_address   (write_address),
  .write_data      (write_data),
  .write_mask      (write_mask)
);
`endif
