// ----------------------------------------------------------------------------
// fred_trace.sv
// Output port recorder bound into fred
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fred_trace (
  input logic         clk_core,
  input logic         clk_fabric,
  input logic         qin0_ready,
  input logic         qin1_ready,
  input logic         qin2_ready,
  input logic         qin3_ready,
  input logic         tkt_ready,
  input logic         qout0_valid,
  input logic [127:0] qout0_data,
  input logic         qout1_valid,
  input logic [127:0] qout1_data,
  input logic         qout2_valid,
  input logic [127:0] qout2_data,
  input logic         qout3_valid,
  input logic [127:0] qout3_data,
  input logic [15:0]  scan_out,
  input logic         hreadyout,
  input logic         hresp,
  input logic [31:0]  hrdata
);

  localparam int CORE_PORTS   = 14;
  localparam int FABRIC_PORTS = 3;

  string       prefix;
  int          core_file;
  int          fabric_file;
  int unsigned core_edge;
  int unsigned fabric_edge;

  logic [127:0] core_now    [CORE_PORTS];
  logic [127:0] core_last   [CORE_PORTS];
  logic [127:0] fabric_now  [FABRIC_PORTS];
  logic [127:0] fabric_last [FABRIC_PORTS];

  string core_names [CORE_PORTS] = '{
    "qin0_ready", "qin1_ready", "qin2_ready", "qin3_ready", "tkt_ready",
    "qout0_valid", "qout0_data", "qout1_valid", "qout1_data",
    "qout2_valid", "qout2_data", "qout3_valid", "qout3_data", "scan_out"
  };
  string fabric_names [FABRIC_PORTS] = '{"hreadyout", "hresp", "hrdata"};

  initial begin
    core_file   = 0;
    fabric_file = 0;
    if ($value$plusargs("port_trace=%s", prefix)) begin
      core_file   = $fopen({prefix, "/core.trace"}, "w");
      fabric_file = $fopen({prefix, "/fabric.trace"}, "w");
      if (core_file == 0 || fabric_file == 0) begin
        $display("TRACE ERROR: cannot open the trace files under %s", prefix);
      end
    end
  end

  // Core side: every output that a clk_core flop drives, and scan_out
  always @(posedge clk_core) begin
    core_now = '{128'(qin0_ready), 128'(qin1_ready), 128'(qin2_ready), 128'(qin3_ready),
                 128'(tkt_ready), 128'(qout0_valid), qout0_data, 128'(qout1_valid),
                 qout1_data, 128'(qout2_valid), qout2_data, 128'(qout3_valid),
                 qout3_data, 128'(scan_out)};
    core_edge++;
    if (core_file != 0) begin
      for (int port = 0; port < CORE_PORTS; port++) begin
        if (core_edge == 1 || core_now[port] !== core_last[port]) begin
          $fdisplay(core_file, "%0d %s %h", core_edge, core_names[port], core_now[port]);
        end
      end
    end
    core_last = core_now;
  end

  // Fabric side: the AHB-Lite outputs at their own clock
  always @(posedge clk_fabric) begin
    fabric_now = '{128'(hreadyout), 128'(hresp), 128'(hrdata)};
    fabric_edge++;
    if (fabric_file != 0) begin
      for (int port = 0; port < FABRIC_PORTS; port++) begin
        if (fabric_edge == 1 || fabric_now[port] !== fabric_last[port]) begin
          $fdisplay(fabric_file, "%0d %s %h", fabric_edge, fabric_names[port], fabric_now[port]);
        end
      end
    end
    fabric_last = fabric_now;
  end

  // The closing line marks a trace as complete
  final begin
    if (core_file != 0) begin
      $fdisplay(core_file, "end %0d", core_edge);
      $fclose(core_file);
    end
    if (fabric_file != 0) begin
      $fdisplay(fabric_file, "end %0d", fabric_edge);
      $fclose(fabric_file);
    end
  end

endmodule

bind fred fred_trace u_trace (
  .clk_core    (clk_core),
  .clk_fabric  (clk_fabric),
  .qin0_ready  (qin0_ready),
  .qin1_ready  (qin1_ready),
  .qin2_ready  (qin2_ready),
  .qin3_ready  (qin3_ready),
  .tkt_ready   (tkt_ready),
  .qout0_valid (qout0_valid),
  .qout0_data  (qout0_data),
  .qout1_valid (qout1_valid),
  .qout1_data  (qout1_data),
  .qout2_valid (qout2_valid),
  .qout2_data  (qout2_data),
  .qout3_valid (qout3_valid),
  .qout3_data  (qout3_data),
  .scan_out    (scan_out),
  .hreadyout   (hreadyout),
  .hresp       (hresp),
  .hrdata      (hrdata)
);
