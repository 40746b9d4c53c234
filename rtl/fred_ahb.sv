// ----------------------------------------------------------------------------
// fred_ahb.sv
// AHB-Lite slave for single 32-bit register transfers
// ----------------------------------------------------------------------------

module fred_ahb (
  input  logic        clk,
  input  logic        reset,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Bridge, fabric side
  output logic        start,
  output logic        write,
  output logic [11:2] address,
  output logic [31:0] wdata,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] rdata,
  input  logic        core_in_reset
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  // Response state {hreadyout, hresp}
  //   1 0   idle, or last cycle of OKAY
  //   0 0   waiting for the bridge
  //   0 1   first cycle of ERROR
  //   1 1   second cycle of ERROR
  logic ready_q;
  logic resp_q;

  logic addressed;
  logic refused;

  assign addressed = hsel & hready & htrans[1] & ready_q;

  // Refused transfers get ERROR without crossing to the core
  assign refused   = (htrans != TRANS_NONSEQ) | (hsize != SIZE_WORD) | (haddr[1:0] != 2'b00) | core_in_reset;

  // hreadyout stays high through a reset, as the bus expects, so the reset
  // blocks the start instead
  assign start     = addressed & ~refused & ~reset;
  assign write     = hwrite;
  assign address   = haddr[11:2];
  assign wdata     = hwdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      resp_q  <= 1'b0;
    end else if (ready_q) begin
      ready_q <= ~addressed;
      resp_q  <= addressed & refused;
    end else if (resp_q) begin
      ready_q <= 1'b1;
    end else if (done) begin
      ready_q <= ~error;
      resp_q  <= error;
    end
  end

  assign hreadyout = ready_q;
  assign hresp     = resp_q;
  assign hrdata    = rdata;

endmodule
