// ----------------------------------------------------------------------------
// fred_bridge.sv
// Register access handshake from clk_fabric to clk_core
// ----------------------------------------------------------------------------

module fred_bridge (
  input  logic        test_enable,

  // Fabric side
  input  logic        clk_fabric,
  input  logic        fabric_reset,
  input  logic        start,
  input  logic        write,
  input  logic [11:2] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  output logic        core_in_reset,

  // Core side
  input  logic        clk_core,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // Fabric-domain flops read by the core side
  logic        request_q;
  logic        held_write;
  logic [11:2] held_address;
  logic [31:0] held_wdata;

  // Core-domain flops read by the fabric side
  logic        acknowledge_q;
  logic        core_in_reset_q;
  logic        held_error;
  logic [31:0] held_rdata;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  logic acknowledge_seen;
  logic core_in_reset_seen;

  // The handshake synchronizers have no reset, so that after a reset of one
  // side they already show the true state of the other.
  fred_sync u_acknowledge_sync (
    .clk   (clk_fabric),
    .reset (1'b0),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  fred_sync u_core_reset_sync (
    .clk   (clk_fabric),
    .reset (1'b0),
    .d     (core_in_reset_q),
    .q     (core_in_reset_seen)
  );

  // Held request: direction and address at start, write data a cycle later
  logic data_phase_q;
  logic held_clk;
  logic held_wdata_clk;

  fred_clock_gate u_held_gate (
    .clk         (clk_fabric),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write   <= write;
    held_address <= address;
  end

  fred_clock_gate u_held_wdata_gate (
    .clk         (clk_fabric),
    .enable      (data_phase_q),
    .test_enable (test_enable),
    .gated_clk   (held_wdata_clk)
  );

  always_ff @(posedge held_wdata_clk) begin
    held_wdata <= wdata;
  end

  // Request and answer
  logic busy_q;
  logic returning_q;
  logic done_q;
  logic error_q;
  logic answer;
  logic answer_read;
  logic answer_read_q;
  logic rdata_clk;

  // While the core is seen in reset a transfer is answered at once with ERROR
  assign answer      = busy_q & (core_in_reset_seen | (request_q & acknowledge_seen));
  assign answer_read = answer & ~core_in_reset_seen & ~held_write;

  // A new request waits in returning_q until the last acknowledge is seen
  // low. The core may still hold it after a fabric reset, so returning_q is
  // set by the reset.
  always_ff @(posedge clk_fabric) begin
    if (fabric_reset) begin
      data_phase_q <= 1'b0;
      busy_q       <= 1'b0;
      request_q    <= 1'b0;
      returning_q  <= 1'b1;
      done_q       <= 1'b0;
      answer_read_q <= 1'b0;
    end else begin
      data_phase_q <= start;
      busy_q       <= start | (busy_q & ~answer);
      request_q    <= busy_q & ~answer & (request_q | ~returning_q);
      returning_q  <= answer | (returning_q & acknowledge_seen);
      done_q       <= answer;
      answer_read_q <= answer_read;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (answer) begin
      error_q <= core_in_reset_seen | held_error;
    end
  end

  // Read data loads with the edge that raises hreadyout, so hrdata holds its
  // old value through the wait states of a read.
  fred_clock_gate u_rdata_gate (
    .clk         (clk_fabric),
    .enable      (answer_read_q),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= held_rdata;
  end

  assign done          = done_q;
  assign error         = error_q;
  assign core_in_reset = core_in_reset_seen;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_seen;
  logic armed_q;
  logic access_valid_q;
  logic capture;
  logic capture_clk;
  logic held_result_clk;

  fred_sync u_request_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (request_q),
    .q     (request_seen)
  );

  always_ff @(posedge clk_core) begin
    core_in_reset_q <= core_reset;
  end

  // A request still high from before the reset is ignored until it falls
  assign capture = request_seen & armed_q & ~access_valid_q & ~acknowledge_q;

  // The acknowledge rises only while the request is still seen, so a request
  // cut short by a fabric reset leaves no late acknowledge behind.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      armed_q        <= 1'b0;
      access_valid_q <= 1'b0;
      acknowledge_q  <= 1'b0;
    end else begin
      armed_q        <= armed_q | ~request_seen;
      access_valid_q <= capture;
      acknowledge_q  <= request_seen & (acknowledge_q | access_valid_q);
    end
  end

  fred_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= held_write;
    access_address <= held_address;
    access_wdata   <= held_wdata;
  end

  fred_clock_gate u_held_result_gate (
    .clk         (clk_core),
    .enable      (access_valid_q),
    .test_enable (test_enable),
    .gated_clk   (held_result_clk)
  );

  always_ff @(posedge held_result_clk) begin
    held_error <= access_error;
    held_rdata <= access_rdata;
  end

  assign access_valid = access_valid_q;

endmodule
