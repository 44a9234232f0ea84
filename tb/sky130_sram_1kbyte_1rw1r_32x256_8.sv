// Quiet behavioural model of the sky130 256 x 32 SRAM with one read-write and one read port.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  // INPUT REGISTERS
  logic        select0_n;
  logic        write0_n;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1_n;
  logic [7:0]  address1;

  always_ff @(posedge clk0) begin
    select0_n <= csb0;
    write0_n <= web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always_ff @(posedge clk1) begin
    select1_n <= csb1;
    address1 <= addr1;
  end

  // ACCESS AT THE FALLING EDGE
  // Both ports read the word as it was before a write on the same falling edge.
  always @(negedge clk0) begin
    if (!select0_n && !write0_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0[lane]) begin
          memory[address0][8 * lane +: 8] <= data0[8 * lane +: 8];
        end
      end
    end
    if (!select0_n && write0_n) begin
      dout0 <= memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (!select1_n) begin
      dout1 <= memory[address1];
    end
  end

endmodule
