// ----------------------------------------------------------------------------
// fred_ticket.sv
// Ticket intake, table lookup and scoreboard broadcast
// ----------------------------------------------------------------------------

module fred_ticket
  import fred_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic                       tkt_valid,
  input  logic [TICKET_BITS-1:0]     tkt_data,
  output logic                       tkt_ready,

  input  logic                       intake_enable,
  input  logic [2*TABLE_ENTRIES-1:0] table_entries,

  output logic                       board_valid [DESTS],
  output logic [SLOT_BITS-1:0]       board_slot,
  output logic [SEQ_BITS-1:0]        board_sequence,
  input  logic                       board_ready [DESTS],

  output logic                       empty,
  output logic                       ticket_accepted,
  output logic                       ticket_stall
);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [TICKET_BITS-1:0] entry_data [2];
  logic [1:0]             fill;
  logic                   write_index;
  logic                   read_index;
  logic                   ready_q;

  logic                   push;
  logic                   pop;
  logic                   advance;
  logic [1:0]             fill_next;
  logic [TICKET_BITS-1:0] head_data;

  assign push      = tkt_valid & ready_q;
  assign pop       = advance & (fill != 2'd0);
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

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

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                   entry_clk;
    logic [TICKET_BITS-1:0] stored;

    fred_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= tkt_data;
    end

    assign entry_data[entry] = stored;
  end

  assign head_data = entry_data[read_index];

  // --------------------------------------------------------------------------
  // Lookup and broadcast register
  // --------------------------------------------------------------------------

  logic [11:0]      head_tile_y;
  logic [11:0]      head_tile_x;
  logic [1:0]       head_dest;
  logic [DESTS-1:0] held;
  logic [DESTS-1:0] taken;
  logic             broadcast_clk;

  assign head_tile_y = head_data[TKT_Y_MSB:TKT_Y_LSB];
  assign head_tile_x = head_data[TKT_X_MSB:TKT_X_LSB];
  assign head_dest   = dest_of(table_entries, head_tile_y, head_tile_x);

  // A held ticket waits for its own board only, and holds the stream behind it
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest
    assign taken[dest]       = held[dest] & board_ready[dest];
    assign board_valid[dest] = held[dest];
  end

  assign advance = ~(|held) | (|taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else if (advance) begin
      held <= (fill != 2'd0) ? DESTS'(1) << head_dest : '0;
    end
  end

  fred_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    board_slot     <= slot_of(head_tile_y, head_tile_x);
    board_sequence <= head_data[SEQ_BITS-1:0];
  end

  // Status
  assign tkt_ready       = ready_q;
  assign ticket_accepted = push;
  assign ticket_stall    = (|held) & ~(|taken);
  assign empty           = (fill == 2'd0) & ~(|held);

endmodule
