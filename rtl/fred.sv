// ----------------------------------------------------------------------------
// fred.sv
// Fragment redistributor top: ports, resets, unit wiring
// ----------------------------------------------------------------------------

module fred
  import fred_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // Quad ingress
  input  logic         qin0_valid,
  input  logic [127:0] qin0_data,
  output logic         qin0_ready,
  input  logic         qin1_valid,
  input  logic [127:0] qin1_data,
  output logic         qin1_ready,
  input  logic         qin2_valid,
  input  logic [127:0] qin2_data,
  output logic         qin2_ready,
  input  logic         qin3_valid,
  input  logic [127:0] qin3_data,
  output logic         qin3_ready,

  // Ticket stream
  input  logic         tkt_valid,
  input  logic [39:0]  tkt_data,
  output logic         tkt_ready,

  // Egress
  output logic         qout0_valid,
  output logic [127:0] qout0_data,
  input  logic         qout0_credit,
  output logic         qout1_valid,
  output logic [127:0] qout1_data,
  input  logic         qout1_credit,
  output logic         qout2_valid,
  output logic [127:0] qout2_data,
  input  logic         qout2_credit,
  output logic         qout3_valid,
  output logic [127:0] qout3_data,
  input  logic         qout3_credit,

  // AHB-Lite control
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
