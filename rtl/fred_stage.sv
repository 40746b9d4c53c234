// ----------------------------------------------------------------------------
// fred_stage.sv
// Staging queues of one destination in two macro pairs
// ----------------------------------------------------------------------------

module fred_stage
  import fred_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Crossbar
  input  logic                   write_valid,
  input  logic [1:0]             write_source,
  input  logic [RECORD_BITS-1:0] write_data,
  output logic                   room       [4],

  // Head buffers
  input  logic                   pop        [4],
  output logic                   read_valid [2],
  output logic                   read_queue [2],
  output logic [RECORD_BITS-1:0] read_data  [2],

  output logic                   empty
);

  localparam int QUEUES       = SOURCES;
  localparam int PAIRS        = SOURCES / 2;
  localparam int POINTER_BITS = QUEUE_ADDR_BITS + 1;

  logic                    held_valid;
  logic [1:0]              held_source;
  logic [RECORD_BITS-1:0]  held_data;
  logic                    write_clk;

  logic [POINTER_BITS-1:0] write_pointer [QUEUES];
  logic [POINTER_BITS-1:0] read_pointer  [QUEUES];
  logic [1:0]              outstanding   [QUEUES];
  logic                    pair_last     [PAIRS];

  logic                    written       [QUEUES];
  logic                    granted       [QUEUES];
  logic                    request       [QUEUES];
  logic [POINTER_BITS-1:0] level_next    [QUEUES];
  logic                    issue         [QUEUES];
  logic                    pair_issue    [PAIRS];
  logic                    pair_queue    [PAIRS];

  logic                    pair_write    [PAIRS];
  logic [6:0]              write_address;
  logic [6:0]              read_address  [PAIRS];

  // Write register
  fred_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    held_source <= write_source;
    held_data   <= write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= write_valid;
    end
  end

  // Queue pointers
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      written[q] = held_valid && (held_source == 2'(q));
      granted[q] = write_valid && (write_source == 2'(q));
      request[q] = (outstanding[q] != 2'(HEAD_DEPTH)) && (write_pointer[q] != read_pointer[q]);
    end
  end

  // Room counts the record granted this cycle, so a grant never overflows
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      level_next[q] = (write_pointer[q] + POINTER_BITS'(written[q])) - (read_pointer[q] + POINTER_BITS'(issue[q]))
                    + POINTER_BITS'(granted[q]);
    end
  end

  // Read arbitration per pair, from registered state only
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_queue[p]  = request[2*p+1] && (!request[2*p] || !pair_last[p]);
      pair_issue[p]  = request[2*p] || request[2*p+1];
      issue[2*p]     = pair_issue[p] && !pair_queue[p];
      issue[2*p+1]   = pair_issue[p] && pair_queue[p];
      read_address[p] = {pair_queue[p], pair_queue[p] ? read_pointer[2*p+1][QUEUE_ADDR_BITS-1:0]
                                                      : read_pointer[2*p][QUEUE_ADDR_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < QUEUES; q++) begin
        write_pointer[q] <= '0;
        read_pointer[q]  <= '0;
        outstanding[q]   <= '0;
        room[q]          <= 1'b0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_last[p]  <= 1'b0;
        read_valid[p] <= 1'b0;
        read_queue[p] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        write_pointer[q] <= write_pointer[q] + POINTER_BITS'(written[q]);
        read_pointer[q]  <= read_pointer[q] + POINTER_BITS'(issue[q]);
        outstanding[q]   <= outstanding[q] + 2'(issue[q]) - 2'(pop[q]);
        room[q]          <= (level_next[q] < POINTER_BITS'(QUEUE_DEPTH));
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_issue[p]) begin
          pair_last[p] <= pair_queue[p];
        end
        read_valid[p] <= pair_issue[p];
        read_queue[p] <= pair_queue[p];
      end
    end
  end

  // Staging macros
  assign pair_write[0] = held_valid && !held_source[1];
  assign pair_write[1] = held_valid && held_source[1];
  assign write_address = {held_source[0], write_pointer[held_source][QUEUE_ADDR_BITS-1:0]};

  fred_sram_1r1w u_ram_p0_lo (
    .clk           (clk),
    .write_enable  (pair_write[0]),
    .write_address (write_address),
    .write_data    (held_data[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (pair_issue[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][63:0])
  );

  fred_sram_1r1w u_ram_p0_hi (
    .clk           (clk),
    .write_enable  (pair_write[0]),
    .write_address (write_address),
    .write_data    (held_data[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (pair_issue[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][127:64])
  );

  fred_sram_1r1w u_ram_p1_lo (
    .clk           (clk),
    .write_enable  (pair_write[1]),
    .write_address (write_address),
    .write_data    (held_data[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (pair_issue[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][63:0])
  );

  fred_sram_1r1w u_ram_p1_hi (
    .clk           (clk),
    .write_enable  (pair_write[1]),
    .write_address (write_address),
    .write_data    (held_data[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (pair_issue[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][127:64])
  );

  // Status
  always_comb begin
    empty = !held_valid;
    for (int q = 0; q < QUEUES; q++) begin
      empty = empty && (write_pointer[q] == read_pointer[q]) && (outstanding[q] == 2'd0);
    end
  end

endmodule
