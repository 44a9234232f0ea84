// Counts the clock edges on which each SRAM port is selected, by phase of the workload.
module sram_activity_monitor
  import swe_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [BANKS-1:0] select0_n,
  input logic [BANKS-1:0] write0_n,
  input logic [BANKS-1:0] select1_n,
  input logic             displacement_payload,   // ingress parser inside a displacement packet
  input logic             region_pending,
  input logic             hop_valid,
  input logic             out_valid,
  input logic             reset_n,                // synchronized reset of the banks
  input logic [BANKS-1:0] gate0_enable,
  input logic [BANKS-1:0] gate1_enable,
  input logic [BANKS-1:0][ADDRESS_WIDTH-1:0] address0,
  input logic [BANKS-1:0][ADDRESS_WIDTH-1:0] address1,
  input logic [BANKS-1:0][31:0] data0,
  input logic [BANKS-1:0][3:0]  mask0
);

  localparam int PHASES = 5;
  localparam int PORTS = 2;

  typedef enum int {
    INGRESS,
    WAIT,
    PROCESSING,
    OUTPUT,
    IDLE
  } phase_t;

  string phase_name [PHASES] = '{"ingress", "wait", "processing", "output", "idle"};

  longint total_edges = 0;
  longint phase_edges [PHASES];
  longint active [BANKS][PORTS][PHASES];
  longint writes [BANKS][PHASES];
  longint toggles [BANKS][PORTS][PHASES];
  longint output_in_ingress = 0;

  logic       read_issued = 1'b0;   // hop stage held a line on the previous edge
  logic       region_reading = 1'b0;
  logic [1:0] last_select [BANKS];

  // EDGE TRACE
  // With +sram_trace=FILE every edge from time 0 is written to FILE, one line an edge with
  // the pin register values the macro samples on it.
  int trace_file = 0;
  longint trace_edge = 0;

  initial begin
    string trace_name;
    if ($value$plusargs("sram_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $error("sram-activity: cannot open trace file %s", trace_name);
      end
    end
  end

  initial begin
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_edges[phase] = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        writes[bank][phase] = 0;
        for (int port = 0; port < PORTS; port++) begin
          active[bank][port][phase] = 0;
          toggles[bank][port][phase] = 0;
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      last_select[bank] = 2'b11;
    end
  end

  // EDGE COUNT
  // Every value here is the one from before the edge, which is what the macro samples on
  // csb. A line on the hop stage reaches the pin registers on the next edge, so the macro
  // sees the region's first read one edge after hop_valid is first high.
  always @(posedge clk) begin
    phase_t phase;
    logic [1:0] select;

    phase = IDLE;

    if (rst_n === 1'b1) begin
      if (!region_pending) begin
        region_reading = 1'b0;
      end else if (read_issued) begin
        region_reading = 1'b1;
      end

      if (region_pending && region_reading) begin
        phase = PROCESSING;
      end else if (region_pending) begin
        phase = WAIT;
      end else if (displacement_payload) begin
        phase = INGRESS;
      end else if (out_valid) begin
        phase = OUTPUT;
      end else begin
        phase = IDLE;
      end

      if (displacement_payload && out_valid) begin
        output_in_ingress++;
      end

      total_edges++;
      phase_edges[phase]++;

      for (int bank = 0; bank < BANKS; bank++) begin
        select = {select1_n[bank], select0_n[bank]};
        for (int port = 0; port < PORTS; port++) begin
          if (select[port] === 1'b0) begin
            active[bank][port][phase]++;
          end
          if (select[port] !== last_select[bank][port]) begin
            toggles[bank][port][phase]++;
          end
        end
        if (select0_n[bank] === 1'b0 && write0_n[bank] === 1'b0) begin
          writes[bank][phase]++;
        end
        last_select[bank] = select;
      end
    end else begin
      region_reading = 1'b0;
    end

    read_issued = hop_valid === 1'b1;

    if (trace_file != 0) begin
      $fwrite(trace_file, "%0d %s %b %b %h %h %h %h %h", trace_edge,
              rst_n === 1'b1 ? phase_name[phase] : "reset", rst_n, reset_n,
              select0_n, write0_n, select1_n, gate0_enable, gate1_enable);
      for (int bank = 0; bank < BANKS; bank++) begin
        $fwrite(trace_file, " %h %h %h %h", address0[bank], address1[bank], data0[bank], mask0[bank]);
      end
      $fwrite(trace_file, "\n");
      trace_edge++;
    end
  end

  // REPORT
  final begin
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    $display("sram-activity total edges=%0d output_in_ingress=%0d", total_edges, output_in_ingress);
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("sram-activity phase=%s edges=%0d", phase_name[phase], phase_edges[phase]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          $display("sram-activity bank=%0d port=%0d phase=%s edges=%0d active=%0d writes=%0d toggles=%0d",
                   bank, port, phase_name[phase], phase_edges[phase], active[bank][port][phase],
                   port == 0 ? writes[bank][phase] : 0, toggles[bank][port][phase]);
        end
      end
    end
  end

endmodule

bind swe_radon sram_activity_monitor u_sram_activity_monitor (
  .clk                  (clk),
  .rst_n                (rst_n),
  .select0_n            ({g_bank[7].u_bank.select0_n, g_bank[6].u_bank.select0_n,
                          g_bank[5].u_bank.select0_n, g_bank[4].u_bank.select0_n,
                          g_bank[3].u_bank.select0_n, g_bank[2].u_bank.select0_n,
                          g_bank[1].u_bank.select0_n, g_bank[0].u_bank.select0_n}),
  .write0_n             ({g_bank[7].u_bank.write0_n, g_bank[6].u_bank.write0_n,
                          g_bank[5].u_bank.write0_n, g_bank[4].u_bank.write0_n,
                          g_bank[3].u_bank.write0_n, g_bank[2].u_bank.write0_n,
                          g_bank[1].u_bank.write0_n, g_bank[0].u_bank.write0_n}),
  .select1_n            ({g_bank[7].u_bank.select1_n, g_bank[6].u_bank.select1_n,
                          g_bank[5].u_bank.select1_n, g_bank[4].u_bank.select1_n,
                          g_bank[3].u_bank.select1_n, g_bank[2].u_bank.select1_n,
                          g_bank[1].u_bank.select1_n, g_bank[0].u_bank.select1_n}),
  .displacement_payload (u_ingress.state == 2'd1 && u_ingress.is_displacement),
  .region_pending       (region_pending),
  .hop_valid            (u_addr_gen.hop_valid[0]),
  .out_valid            (out_valid),
  .reset_n              (reset_n),
  .gate0_enable         ({g_bank[7].u_bank.g_macro_gates.u_gate0.enable, g_bank[6].u_bank.g_macro_gates.u_gate0.enable,
                          g_bank[5].u_bank.g_macro_gates.u_gate0.enable, g_bank[4].u_bank.g_macro_gates.u_gate0.enable,
                          g_bank[3].u_bank.g_macro_gates.u_gate0.enable, g_bank[2].u_bank.g_macro_gates.u_gate0.enable,
                          g_bank[1].u_bank.g_macro_gates.u_gate0.enable, g_bank[0].u_bank.g_macro_gates.u_gate0.enable}),
  .gate1_enable         ({g_bank[7].u_bank.g_macro_gates.u_gate1.enable, g_bank[6].u_bank.g_macro_gates.u_gate1.enable,
                          g_bank[5].u_bank.g_macro_gates.u_gate1.enable, g_bank[4].u_bank.g_macro_gates.u_gate1.enable,
                          g_bank[3].u_bank.g_macro_gates.u_gate1.enable, g_bank[2].u_bank.g_macro_gates.u_gate1.enable,
                          g_bank[1].u_bank.g_macro_gates.u_gate1.enable, g_bank[0].u_bank.g_macro_gates.u_gate1.enable}),
  .address0             ({g_bank[7].u_bank.address0, g_bank[6].u_bank.address0,
                          g_bank[5].u_bank.address0, g_bank[4].u_bank.address0,
                          g_bank[3].u_bank.address0, g_bank[2].u_bank.address0,
                          g_bank[1].u_bank.address0, g_bank[0].u_bank.address0}),
  .address1             ({g_bank[7].u_bank.address1, g_bank[6].u_bank.address1,
                          g_bank[5].u_bank.address1, g_bank[4].u_bank.address1,
                          g_bank[3].u_bank.address1, g_bank[2].u_bank.address1,
                          g_bank[1].u_bank.address1, g_bank[0].u_bank.address1}),
  .data0                ({g_bank[7].u_bank.data0, g_bank[6].u_bank.data0,
                          g_bank[5].u_bank.data0, g_bank[4].u_bank.data0,
                          g_bank[3].u_bank.data0, g_bank[2].u_bank.data0,
                          g_bank[1].u_bank.data0, g_bank[0].u_bank.data0}),
  .mask0                ({g_bank[7].u_bank.mask0, g_bank[6].u_bank.mask0,
                          g_bank[5].u_bank.mask0, g_bank[4].u_bank.mask0,
                          g_bank[3].u_bank.mask0, g_bank[2].u_bank.mask0,
                          g_bank[1].u_bank.mask0, g_bank[0].u_bank.mask0})
);
