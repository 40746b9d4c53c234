// ----------------------------------------------------------------------------
// fred_egress.sv
// Egress register and credit counter of one port
// ----------------------------------------------------------------------------

module fred_egress
  import fred_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Release
  input  logic                   send_valid,
  input  logic [RECORD_BITS-1:0] send_data,
  output logic                   credit_available,

  // Port
  output logic                   qout_valid,
  output logic [RECORD_BITS-1:0] qout_data,
  input  logic                   qout_credit,

  // Events
  output logic                   quad_sent,
  output logic                   marker_sent,
  output logic                   credit_error
);

  localparam int CREDIT_BITS = $clog2(EGRESS_CREDITS + 1);

  logic                   data_clk;
  logic                   credit_returned;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_taken;

  // Egress register
  // The data register is held at the edge where a reset acts, so qout_data
  // keeps the last flit while qout_valid is low.
  fred_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send_valid & ~reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    qout_data <= send_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      qout_valid <= 1'b0;
    end else begin
      qout_valid <= send_valid;
    end
  end

  // Credit counter
  // A return that finds every credit at home is an over-return. It is
  // counted as an error and dropped, even when a flit leaves in the same
  // cycle, because that flit cannot have been received yet.
  assign credit_error = credit_returned && (credits == CREDIT_BITS'(EGRESS_CREDITS));
  assign credit_taken = credit_returned && !credit_error;
  assign credits_next = credits + CREDIT_BITS'(credit_taken) - CREDIT_BITS'(send_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned  <= 1'b0;
      credits          <= CREDIT_BITS'(EGRESS_CREDITS);
      credit_available <= 1'b0;
    end else begin
      credit_returned  <= qout_credit;
      credits          <= credits_next;
      credit_available <= (credits_next != '0);
    end
  end

  // Events
  assign quad_sent   = qout_valid && !qout_data[KIND_BIT];
  assign marker_sent = qout_valid && qout_data[KIND_BIT];

endmodule
