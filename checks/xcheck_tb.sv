`timescale 1ns / 1ps

module xcheck_tb;

  localparam real FUNCTION_PERIOD = 12.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int AFTER_PACKET_CYCLES = 100;
  localparam int SHIFT_CHECK_CYCLES = 64;
  localparam logic [31:0] RANGE_HEADER = 32'h20A5_3C96;

  real         period = FUNCTION_PERIOD;
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;
  logic        out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bit          checking = 1'b0;
  bit          shifting = 1'b0;
  string       phase = "reset";
  int          cycle = 0;
  int          checked = 0;
  int          unknown = 0;
  int          flush_cycles = 0;

  swe_radon dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always begin
    #(period / 2) clk = 1'b1;
    #(period / 2) clk = 1'b0;
  end

`ifdef XCHECK_PROBE
  wire probe = `XCHECK_PROBE;
  bit  probing = 1'b1;
`else
  wire probe = 1'b0;
  bit  probing = 1'b0;
`endif

  // OUTPUT CHECK
  // The probe is checked until the chains shift, which carries unknown values through it.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if ($isunknown({in_ready, out_valid, out_last}) || (shifting && $isunknown(scan_out))
          || (!shifting && $isunknown(probe))) begin
        unknown++;
        if (unknown <= 10)
          $display("%s, cycle %0d: in_ready %b, out_valid %b, out_last %b, scan_out %b, probe %b",
                   phase, cycle, in_ready, out_valid, out_last, scan_out, probe);
      end
    end
  end

  // Called at a falling edge. The beat is taken at the next rising edge on which in_ready is high.
  task automatic send(input logic [31:0] data, input logic last);
    bit accepted;
    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    for (int wait_cycles = 0; wait_cycles < 1000 && !accepted; wait_cycles++) begin
      accepted = in_ready === 1'b1;
      @(negedge clk);
    end
    if (!accepted)
      $error("X CHECK FAIL: beat %h never accepted", data);
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("flush=%d", flush_cycles));

    // RESET FROM UNKNOWN STATE
    // rst_n falls at a falling edge, so the internal reset asserts on the second rising
    // edge after it. Outputs are checked from the falling edge after that one.
    @(negedge clk);
    if (!$isunknown(in_ready) || !$isunknown(out_valid) || !$isunknown(out_last))
      $error("X CHECK FAIL: outputs known before reset, so the run did not start from X");
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge clk);
    rst_n = 1'b1;

    // IDLE
    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge clk);

    // RANGE PACKET
    phase = "range packet";
    send(RANGE_HEADER, 1'b0);
    send({9'b0, 7'd100, 9'b0, 7'd20}, 1'b1);
    phase = "after packet";
    repeat (AFTER_PACKET_CYCLES) @(negedge clk);

    // SCAN SHIFT
    // Flops without a reset still hold X, and shifting carries them through every chain
    // and the output registers, so the check pauses until the chains have been flushed.
    phase = "shift";
    checking = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    period = SHIFT_PERIOD;
    for (int shift = 0; shift < flush_cycles + SHIFT_CHECK_CYCLES; shift++) begin
      if (shift == flush_cycles) begin
        checking = 1'b1;
        shifting = 1'b1;
      end
      scan_in = 8'($urandom);
      @(negedge clk);
    end

    if (unknown > 0)
      $error("X CHECK FAIL: a control output unknown on %0d of %0d checked cycles", unknown, checked);
    else
      $display("X CHECK PASS: in_ready, out_valid, out_last%s known on %0d cycles from reset, scan_out on %0d shift cycles after %0d to flush",
               probing ? ", probe" : "", checked, SHIFT_CHECK_CYCLES, flush_cycles);
    $finish;
  end

endmodule
