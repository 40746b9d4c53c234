// ----------------------------------------------------------------------------
// fred_pkg.sv
// Sizes and record fields of the redistributor
// ----------------------------------------------------------------------------

package fred_pkg;

  // Sizes
  localparam int SOURCES         = 4;
  localparam int DESTS           = 4;
  localparam int RECORD_BITS     = 128;
  localparam int TICKET_BITS     = 40;
  localparam int SEQ_BITS        = 16;
  localparam int QUEUE_DEPTH     = 64;
  localparam int QUEUE_ADDR_BITS = 6;
  localparam int HEAD_DEPTH      = 3;
  localparam int LANES           = 4;
  localparam int TABLE_ENTRIES   = 64;
  localparam int EGRESS_CREDITS  = 8;
  localparam int RESIDENT_TILES  = 64;
  localparam int SLOT_BITS       = $clog2(RESIDENT_TILES);

  // Record fields
  localparam int KIND_BIT        = 127;
  localparam int TILE_Y_MSB      = 126;
  localparam int TILE_Y_LSB      = 115;
  localparam int TILE_X_MSB      = 114;
  localparam int TILE_X_LSB      = 103;
  localparam int SEQ_MSB         = 78;
  localparam int SEQ_LSB         = 63;

  // Ticket fields
  localparam int TKT_Y_MSB       = 39;
  localparam int TKT_Y_LSB       = 28;
  localparam int TKT_X_MSB       = 27;
  localparam int TKT_X_LSB       = 16;

  // Interleave table index: {tile_y[2:0], tile_x[2:0]}
  function automatic logic [5:0] table_index(input logic [11:0] tile_y, input logic [11:0] tile_x);
    return {tile_y[2:0], tile_x[2:0]};
  endfunction

  // Resident slot: the low tile bits, with every higher bit folded in by XOR.
  // Tiles of one aligned window (2^(SLOT_BITS-3) rows by 8 columns) get distinct slots.
  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [11:0] tile_y, input logic [11:0] tile_x);
    localparam int YLOW  = SLOT_BITS - 3;
    localparam int HIGH  = (12 - YLOW) + 9;
    logic [HIGH-1:0]      upper;
    logic [SLOT_BITS-1:0] folded;
    upper  = {tile_y[11:YLOW], tile_x[11:3]};
    folded = '0;
    for (int bit_index = 0; bit_index < HIGH; bit_index++) begin
      folded[bit_index % SLOT_BITS] ^= upper[bit_index];
    end
    return {tile_y[YLOW-1:0], tile_x[2:0]} ^ folded;
  endfunction

  // Owning destination of a tile, from the interleave table
  function automatic logic [1:0] dest_of(input logic [2*TABLE_ENTRIES-1:0] table_entries, input logic [11:0] tile_y, input logic [11:0] tile_x);
    return table_entries[2*table_index(tile_y, tile_x) +: 2];
  endfunction

endpackage
