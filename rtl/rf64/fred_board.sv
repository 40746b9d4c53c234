// ----------------------------------------------------------------------------
// fred_board.sv
// Order scoreboard of one destination
// ----------------------------------------------------------------------------

module fred_board
  import fred_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Ticket intake
  input  logic                 ticket_valid,
  input  logic [SLOT_BITS-1:0] ticket_slot,
  input  logic [SEQ_BITS-1:0]  ticket_sequence,
  output logic                 ticket_ready,

  // Insert broadcast
  output logic                 insert_valid,
  output logic [SLOT_BITS-1:0] insert_slot,
  output logic [1:0]           insert_lane,
  output logic [SEQ_BITS-1:0]  insert_sequence,

  // Retire
  input  logic                 retire_valid,
  input  logic [SLOT_BITS-1:0] retire_slot,

  // Lookup
  input  logic                 lookup_valid,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  output logic                 result_valid,
  output logic [SLOT_BITS-1:0] result_slot,
  output logic [63:0]          result_word,
  output logic [1:0]           result_ptr,
  output logic [2:0]           result_count,

  output logic                 empty
);

  localparam int ADDRESS_BITS = SLOT_BITS;

  logic [1:0]           slot_ptr   [RESIDENT_TILES];
  logic [2:0]           slot_count [RESIDENT_TILES];
  logic                 insert_hit [RESIDENT_TILES];
  logic                 retire_hit [RESIDENT_TILES];

  logic                 held_valid;
  logic [SLOT_BITS-1:0] held_slot;
  logic [SEQ_BITS-1:0]  held_sequence;
  logic [1:0]           held_ptr;
  logic [2:0]           held_count;
  logic [1:0]           held_ptr_next;
  logic [2:0]           held_count_next;

  logic                 collision;
  logic [63:0]          write_mask;

  logic                 any_count;

  // Held ticket
  assign ticket_ready = ~held_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (ticket_valid && ticket_ready) begin
      held_valid <= 1'b1;
    end else if (insert_valid) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ticket_valid && ticket_ready) begin
      held_slot     <= ticket_slot;
      held_sequence <= ticket_sequence;
    end
  end

  // Pointer and count of the held slot, kept beside the ticket so that the
  // insert does not wait for a read of the slot registers
  always_comb begin
    logic retire_on_ticket;
    logic retire_on_held;
    retire_on_ticket = retire_valid && (retire_slot == ticket_slot);
    retire_on_held   = retire_valid && (retire_slot == held_slot);
    if (ticket_valid && ticket_ready) begin
      held_ptr_next   = slot_ptr[ticket_slot] + 2'(retire_on_ticket);
      held_count_next = slot_count[ticket_slot] - 3'(retire_on_ticket);
    end else begin
      held_ptr_next   = held_ptr + 2'(retire_on_held);
      held_count_next = held_count - 3'(retire_on_held);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_ptr   <= '0;
      held_count <= '0;
    end else begin
      held_ptr   <= held_ptr_next;
      held_count <= held_count_next;
    end
  end

  // Insert into the ring of the held slot
  assign insert_valid    = held_valid && (held_count < 3'(LANES));
  assign insert_slot     = held_slot;
  assign insert_lane     = held_ptr + held_count[1:0];
  assign insert_sequence = held_sequence;

  // Slot pointer and count registers
  always_comb begin
    for (int slot = 0; slot < RESIDENT_TILES; slot++) begin
      insert_hit[slot] = insert_valid && (insert_slot == SLOT_BITS'(slot));
      retire_hit[slot] = retire_valid && (retire_slot == SLOT_BITS'(slot));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RESIDENT_TILES; slot++) begin
      if (reset) begin
        slot_ptr[slot]   <= '0;
        slot_count[slot] <= '0;
      end else begin
        if (retire_hit[slot]) begin
          slot_ptr[slot]   <= slot_ptr[slot] + 2'd1;
          slot_count[slot] <= slot_count[slot] + 3'(insert_hit[slot]) - 3'd1;
        end else begin
          slot_count[slot] <= slot_count[slot] + 3'(insert_hit[slot]);
        end
      end
    end
  end

  // Scoreboard macro
  assign write_mask = 64'hFFFF << (insert_lane * SEQ_BITS);

  fred_sram_1r1w #(.DEPTH(RESIDENT_TILES)) u_ram (
    .clk           (clk),
    .write_enable  (insert_valid),
    .write_address (ADDRESS_BITS'(insert_slot)),
    .write_data    ({LANES{insert_sequence}}),
    .write_mask    (write_mask),
    .read_enable   (lookup_valid),
    .read_address  (ADDRESS_BITS'(lookup_slot)),
    .read_data     (result_word)
  );

  // Lookup result
  // A lookup of the slot that an insert writes at the same edge gets no
  // result, because the macro gives no data on a read during a write of the
  // same word. The entries waiting for that slot issue it again.
  assign collision = lookup_valid && insert_valid && (lookup_slot == insert_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_valid && !collision;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= lookup_slot;
  end

  assign result_ptr   = slot_ptr[result_slot];
  assign result_count = slot_count[result_slot];

  // Status
  always_comb begin
    any_count = 1'b0;
    for (int slot = 0; slot < RESIDENT_TILES; slot++) begin
      any_count = any_count | (slot_count[slot] != 3'd0);
    end
  end

  assign empty = !any_count && !held_valid;

endmodule
