`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = PATTERN + LONGEST + 32;
  localparam int SNAPSHOT = LONGEST + 8;
  localparam int SNAPSHOTS = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;

  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];
  int   order_errors = 0;
  int   failures = 0;

  swe_radon dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_last   (1'b0),
    .in_data   (32'b0),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (1'b0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // After shifted rising edges, the flop at position p holds the bit driven before edge shifted - p.
  task automatic check_flop(input int chain, input int position, input int shifted, input logic value);
    logic expected;
    expected = stimulus[chain][shifted - 1 - position];
    if (value !== expected) begin
      order_errors++;
      if (order_errors <= 10)
        $display("chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
    end
  endtask

  // PATTERN
  // Each chain gets its own 16-bit maximal LFSR sequence. No two of its 16-bit windows are
  // equal, so a lag other than the chain length cannot match the whole pattern, and 16
  // snapshots in a row tell every flop position apart, even two neighbours that swapped.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = state[0];
        state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
      end
    end
  end

  // SHIFT
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SNAPSHOT && cycle < SNAPSHOT + SNAPSHOTS)
        check_order(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = -1;
      for (int lag = 1; lag <= CYCLES - PATTERN && measured < 0; lag++) begin
        compare: begin
          for (int bit_index = 0; bit_index < PATTERN; bit_index++)
            if (response[chain][bit_index + lag] !== stimulus[chain][bit_index])
              disable compare;
          measured = lag;
        end
      end
      if (measured < 0) begin
        $display("chain %0d: pattern never seen on scan_out[%0d], listed length %0d", chain, chain, LENGTH[chain]);
        failures++;
      end else if (measured != LENGTH[chain]) begin
        $display("chain %0d: measured length %0d, listed %0d", chain, measured, LENGTH[chain]);
        failures++;
      end else begin
        $display("chain %0d: measured length %0d, listed %0d", chain, measured, LENGTH[chain]);
      end
    end

    if (failures > 0 || order_errors > 0) begin
      $error("SCAN CHECK FAIL: %0d of %0d chains miss their listed length, %0d flop readings out of listed order",
             failures, CHAINS, order_errors);
    end else begin
      $display("SCAN CHECK PASS: %0d chains shift %0d bits unchanged at their listed lengths, %0d flops in listed order over %0d cycles",
               CHAINS, PATTERN, FLOPS, SNAPSHOTS);
    end
    $finish;
  end

endmodule
