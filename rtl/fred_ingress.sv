// ----------------------------------------------------------------------------
// fred_ingress.sv
// Quad ingress skid buffer and crossbar request
// ----------------------------------------------------------------------------

module fred_ingress
  import fred_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic                       qin_valid,
  input  logic [RECORD_BITS-1:0]     qin_data,
  output logic                       qin_ready,

  input  logic                       intake_enable,
  input  logic [2*TABLE_ENTRIES-1:0] table_entries,

  output logic                       request_valid,
  output logic [1:0]                 request_dest,
  output logic [RECORD_BITS-1:0]     request_data,
  input  logic                       grant,

  output logic                       empty,
  output logic                       record_accepted
);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [RECORD_BITS-1:0] entry_data [2];
  logic [1:0]             fill;
  logic                   write_index;
  logic                   read_index;
  logic                   ready_q;

  logic                   push;
  logic                   pop;
  logic                   request_load;
  logic [1:0]             fill_next;
  logic [RECORD_BITS-1:0] head_data;

  assign push         = qin_valid & ready_q;
  assign request_load = ~request_valid | grant;
  assign pop          = request_load & (fill != 2'd0);
  assign fill_next    = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill        <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      fill        <= fill_next;
      write_index <= write_index ^ push;
      read_index  <= read_index ^ pop;
      ready_q     <= intake_enable & (fill_next != 2'd2);
    end
  end

  // Entry registers take the pins directly, one clock gate each
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] stored;

    fred_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= qin_data;
    end

    assign entry_data[entry] = stored;
  end

  assign head_data = entry_data[read_index];

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic request_clk;

  fred_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_data <= head_data;
    request_dest <= dest_of(table_entries, head_data[TILE_Y_MSB:TILE_Y_LSB], head_data[TILE_X_MSB:TILE_X_LSB]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= fill != 2'd0;
    end
  end

  // Status
  assign qin_ready       = ready_q;
  assign record_accepted = push;
  assign empty           = (fill == 2'd0) & ~request_valid;

endmodule
