// ----------------------------------------------------------------------------
// fred_xbar.sv
// Run-granular 4x4 crossbar arbiters and data select
// ----------------------------------------------------------------------------

module fred_xbar
  import fred_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   request_valid [SOURCES],
  input  logic [1:0]             request_dest  [SOURCES],
  input  logic [RECORD_BITS-1:0] request_data  [SOURCES],
  input  logic                   room          [DESTS][SOURCES],
  output logic                   grant         [SOURCES],

  output logic                   write_valid   [DESTS],
  output logic [1:0]             write_source  [DESTS],
  output logic [RECORD_BITS-1:0] write_data    [DESTS]
);

  logic [SOURCES-1:0] granted [DESTS];

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest

    // Requests for this destination
    logic [SOURCES-1:0] requesting;

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      assign requesting[source] = request_valid[source] & (request_dest[source] == 2'(dest)) & room[dest][source];
    end

    // Rotating priority from the registered first source. While a run is
    // open its owner is first, so it keeps the grant as long as it requests.
    // After its marker the source after it is first.
    logic [1:0]         first;
    logic [SOURCES-1:0] rotated;
    logic [SOURCES-1:0] rotated_grant;
    logic               taken;
    logic [1:0]         winner;
    logic               winner_marker;

    always_comb begin
      taken = 1'b0;
      for (int position = 0; position < SOURCES; position++) begin
        rotated[position]       = requesting[2'(first + 2'(position))];
        rotated_grant[position] = rotated[position] & ~taken;
        taken                  |= rotated[position];
      end
    end

    for (genvar source = 0; source < SOURCES; source++) begin : g_restore
      assign granted[dest][source] = rotated_grant[2'(2'(source) - first)];
    end

    // Record select
    always_comb begin
      winner           = 2'd0;
      winner_marker    = 1'b0;
      write_data[dest] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (granted[dest][source]) begin
          winner = 2'(source);
        end
        winner_marker    |= granted[dest][source] & request_data[source][KIND_BIT];
        write_data[dest] |= {RECORD_BITS{granted[dest][source]}} & request_data[source];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        first <= 2'd0;
      end else if (write_valid[dest]) begin
        first <= winner + {1'b0, winner_marker};
      end
    end

    assign write_valid[dest]  = |requesting;
    assign write_source[dest] = winner;
  end

  // At most one destination matches a source, so an OR is exact
  for (genvar source = 0; source < SOURCES; source++) begin : g_grant
    always_comb begin
      grant[source] = 1'b0;
      for (int dest = 0; dest < DESTS; dest++) begin
        grant[source] |= granted[dest][source];
      end
    end
  end

endmodule
