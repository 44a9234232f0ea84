// Compares each gated SRAM port with a free-running copy of the macro model.
module swe_sram_gate_check (
  input logic        clk,
  input logic        reset_n,
  input logic        scan_en,
  input logic        select0_n,
  input logic        write0_n,
  input logic [3:0]  mask0,
  input logic [8:0]  address0,
  input logic [31:0] data0,
  input logic        select1_n,
  input logic [8:0]  address1,
  input logic        macro0_clk,
  input logic        macro1_clk,
  input logic [31:0] macro_data0,
  input logic [31:0] macro_data1
);

  // FREE-RUNNING REFERENCE
  logic [31:0] reference0;
  logic [31:0] reference1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_reference (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (data0),
    .dout0  (reference0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (reference1)
  );

  // GATED EDGES
  // At each edge the counts still hold the edges up to the previous one, because the
  // gated edges of this time step update them only in the nonblocking region. A port must
  // be clocked on each selected edge, on the second idle edge after a burst and during
  // reset, and on no other edge.
  int unsigned edges0 = 0;
  int unsigned edges1 = 0;
  int unsigned seen0 = 0;
  int unsigned seen1 = 0;
  logic [1:0]  history0 = 2'b00;
  logic [1:0]  history1 = 2'b00;
  logic        selected0 = 1'b0;
  logic        selected1 = 1'b0;
  logic        closing0 = 1'b0;
  logic        closing1 = 1'b0;
  logic        resetting = 1'b0;
  logic        checking = 1'b0;
  logic        reset_seen = 1'b0;

  always @(posedge macro0_clk) edges0 <= edges0 + 1;
  always @(posedge macro1_clk) edges1 <= edges1 + 1;

  always @(posedge clk) begin
    if (checking && !scan_en) begin
      assert (!selected0 || edges0 != seen0)
        else $error("port 0 selected on an edge that its gate held closed");
      assert (!selected1 || edges1 != seen1)
        else $error("port 1 selected on an edge that its gate held closed");
      assert (!closing0 || edges0 != seen0)
        else $error("port 0 left selected after its burst");
      assert (!closing1 || edges1 != seen1)
        else $error("port 1 left selected after its burst");
      assert (selected0 || closing0 || edges0 == seen0)
        else $error("port 0 clocked on an edge without its select");
      assert (selected1 || closing1 || edges1 == seen1)
        else $error("port 1 clocked on an edge without its select");
      assert (macro_data0 === reference0)
        else $error("port 0 read data differs from the free-running macro");
      assert (macro_data1 === reference1)
        else $error("port 1 read data differs from the free-running macro");
    end
    if (resetting && !scan_en) begin
      assert (edges0 != seen0 && edges1 != seen1)
        else $error("a port not clocked during reset");
    end

    seen0 <= edges0;
    seen1 <= edges1;
    selected0 <= select0_n === 1'b0;
    selected1 <= select1_n === 1'b0;
    closing0 <= select0_n === 1'b1 && history0 == 2'b10;
    closing1 <= select1_n === 1'b1 && history1 == 2'b10;
    history0 <= reset_n === 1'b1 ? {history0[0], select0_n === 1'b0} : 2'b10;
    history1 <= reset_n === 1'b1 ? {history1[0], select1_n === 1'b0} : 2'b10;
    resetting <= reset_n === 1'b0 && reset_seen;
    reset_seen <= reset_seen || reset_n === 1'b0;
    checking <= reset_n === 1'b1;
  end

  final $display("- sram-gate-check %m edges %0d %0d", edges0, edges1);

endmodule

bind swe_bank swe_sram_gate_check u_sram_gate_check (.*);
