// One sample bank: the SRAM macro, its pin registers and its read capture registers.
module swe_bank
  import swe_pkg::*;
#(
  parameter bit PORT0_READS = 1'b1,
  parameter bit LOW_POWER = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     capture0_clk,     // channel east of the bank
  input  logic                     capture1_clk,     // channel west of the bank

  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [31:0]              write_data,
  input  logic [3:0]               write_mask,

  input  logic                     read0_enable,
  input  logic [ADDRESS_WIDTH-1:0] read0_address,
  input  logic                     read1_enable,
  input  logic [ADDRESS_WIDTH-1:0] read1_address,

  output logic [31:0]              read0_data,
  output logic [31:0]              read1_data
);

  logic                     select0_n;
  logic                     write0_n;
  logic [ADDRESS_WIDTH-1:0] address0;
  logic [31:0]              data0;
  logic [3:0]               mask0;
  logic                     select1_n;
  logic [ADDRESS_WIDTH-1:0] address1;
  logic [31:0]              macro_data0;
  logic [31:0]              macro_data1;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select0_n <= 1'b1;
      write0_n <= 1'b1;
      select1_n <= 1'b1;
    end else begin
      select0_n <= !(write_enable || read0_enable);
      write0_n <= !write_enable;
      select1_n <= !read1_enable;
    end
  end

  always_ff @(posedge clk) begin
    address0 <= write_enable ? write_address : read0_address;
    address1 <= read1_address;
  end

  // The low-power revision loads the write data and mask only for a write, because the
  // macro ignores them on a read.
  logic write_clk;

  if (LOW_POWER) begin : g_write_gate
    swe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    assert property (@(posedge clk) disable iff (!reset_n)
      !select0_n && !write0_n |-> data0 == $past(write_data) && mask0 == $past(write_mask));
  end else begin : g_write_clock
    assign write_clk = clk;
  end

  always_ff @(posedge write_clk) begin
    data0 <= write_data;
    mask0 <= write_mask;
  end

  // MACRO CLOCKS
  // The low-power revision clocks each port on the edges that access it and on the second
  // idle edge after them. A selected macro holds its word line while its clock is low, so
  // each burst ends with an edge that samples the deselect, and no low phase lasts longer
  // than the 20 ns of scan shift. The reset opens both gates, as the base's free clock
  // deselects the macro during reset.
  logic macro0_clk;
  logic macro1_clk;

  if (LOW_POWER) begin : g_macro_gates
    logic [1:0] history0;    // selects of the two edges before
    logic [1:0] history1;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        history0 <= 2'b10;
        history1 <= 2'b10;
      end else begin
        history0 <= {history0[0], !select0_n};
        history1 <= {history1[0], !select1_n};
      end
    end

    swe_clock_gate u_gate0 (
      .clk       (clk),
      .enable    (!select0_n || (history0 == 2'b10)),
      .scan_en   (scan_en),
      .gated_clk (macro0_clk)
    );

    swe_clock_gate u_gate1 (
      .clk       (clk),
      .enable    (!select1_n || (history1 == 2'b10)),
      .scan_en   (scan_en),
      .gated_clk (macro1_clk)
    );
  end else begin : g_macro_clocks
    assign macro0_clk = clk;
    assign macro1_clk = clk;
  end

  // MACRO
`ifdef SWE_DOUBLE_RATE
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`else
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
`endif
    .clk0   (macro0_clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (data0),
    .dout0  (macro_data0),
    .clk1   (macro1_clk),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (macro_data1)
  );

  // CAPTURE REGISTERS
  // Read data leaves the macro after the falling edge and is taken on the next rising edge.
  if (PORT0_READS) begin : g_capture0
    always_ff @(posedge capture0_clk) begin
      read0_data <= macro_data0;
    end
  end else begin : g_no_capture0
    assign read0_data = '0;
  end

  always_ff @(posedge capture1_clk) begin
    read1_data <= macro_data1;
  end

  // ACCESS CHECK
  // No port may read in a cycle in which port 0 writes.
  always @(posedge clk) begin
    if (write_enable) begin
      assert (!(read0_enable || read1_enable));
    end
  end

endmodule
