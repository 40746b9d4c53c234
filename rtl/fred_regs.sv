// ----------------------------------------------------------------------------
// fred_regs.sv
// Control, status, interleave table and event counters
// ----------------------------------------------------------------------------

module fred_regs
  import fred_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [11:2]                access_address,
  input  logic [31:0]                access_wdata,
  output logic                       access_error,
  output logic [31:0]                access_rdata,

  output logic                       intake_enable_sources [SOURCES],
  output logic                       intake_enable_tickets,
  output logic                       dest_enable           [DESTS],
  output logic [2*TABLE_ENTRIES-1:0] table_entries,

  input  logic                       ingress_empty         [SOURCES],
  input  logic                       stage_empty           [DESTS],
  input  logic                       release_empty         [DESTS],
  input  logic                       board_empty           [DESTS],
  input  logic                       ticket_empty,

  input  logic                       record_accepted       [SOURCES],
  input  logic                       quad_sent             [DESTS],
  input  logic                       marker_sent           [DESTS],
  input  logic                       ticket_wait           [DESTS],
  input  logic                       credit_wait           [DESTS],
  input  logic                       credit_error          [DESTS],
  input  logic                       ticket_accepted,
  input  logic                       ticket_stall
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Word addresses
  localparam logic [9:0]  WORD_ID       = 10'h000;
  localparam logic [9:0]  WORD_CTRL     = 10'h001;
  localparam logic [9:0]  WORD_STATUS   = 10'h002;
  localparam logic [7:0]  BLOCK_TABLE   = 8'h04;
  localparam logic [4:0]  BLOCK_COUNT   = 5'h01;

  localparam logic [31:0] ID_VALUE      = 32'h4652_4544;
  localparam logic [31:0] TABLE_RESET   = 32'hE4E4_E4E4;
  localparam int          TABLE_WORDS   = 2 * TABLE_ENTRIES / 32;

  // Counter index is the word address minus 0x20
  localparam int          COUNTER_SLOTS = 32;

  function automatic logic counter_mapped(input int index);
    return (index < 28) && (index != 22) && (index != 23);
  endfunction

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_table;
  logic       select_counter;
  logic       write_ctrl;
  logic       write_table;
  logic       idle;

  assign word           = access_address;
  assign select_id      = word == WORD_ID;
  assign select_ctrl    = word == WORD_CTRL;
  assign select_status  = word == WORD_STATUS;
  assign select_table   = word[9:2] == BLOCK_TABLE;
  assign select_counter = (word[9:5] == BLOCK_COUNT) & counter_mapped(int'(word[4:0]));

  assign write_ctrl     = access_valid & access_write & select_ctrl;
  assign write_table    = access_valid & access_write & select_table & idle;

  // Writes land only in CTRL and, while idle, in the table
  assign access_error   = access_write & ~select_ctrl & ~(select_table & idle);

  // --------------------------------------------------------------------------
  // CTRL
  // --------------------------------------------------------------------------

  logic       enable_q;
  logic [3:0] source_enable_q;
  logic [3:0] dest_enable_q;
  logic       ctrl_clk;
  logic       clear;

  fred_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (reset | write_ctrl),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      enable_q        <= 1'b0;
      source_enable_q <= 4'hF;
      dest_enable_q   <= 4'hF;
    end else begin
      enable_q        <= access_wdata[0];
      source_enable_q <= access_wdata[7:4];
      dest_enable_q   <= access_wdata[11:8];
    end
  end

  assign clear = write_ctrl & access_wdata[16];

  for (genvar source = 0; source < SOURCES; source++) begin : g_source_enable
    assign intake_enable_sources[source] = enable_q & source_enable_q[source];
  end

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest_enable
    assign dest_enable[dest] = dest_enable_q[dest];
  end

  assign intake_enable_tickets = enable_q;

  // --------------------------------------------------------------------------
  // STATUS
  // --------------------------------------------------------------------------

  // Empty flags are registered once, to keep the far units off the read path
  logic [SOURCES-1:0] ingress_empty_q;
  logic [DESTS-1:0]   queue_empty_q;
  logic [DESTS-1:0]   board_empty_q;
  logic               ticket_empty_q;
  logic [31:0]        status_value;

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      ingress_empty_q[source] <= ingress_empty[source];
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      queue_empty_q[dest] <= stage_empty[dest] & release_empty[dest];
      board_empty_q[dest] <= board_empty[dest];
    end
    ticket_empty_q <= ticket_empty;
  end

  assign idle         = ~enable_q & (&ingress_empty_q) & (&queue_empty_q) & (&board_empty_q) & ticket_empty_q;
  assign status_value = {15'd0, idle, 3'd0, ticket_empty_q, board_empty_q, queue_empty_q, ingress_empty_q};

  // --------------------------------------------------------------------------
  // Interleave table
  // --------------------------------------------------------------------------

  logic [31:0] table_q [TABLE_WORDS];

  for (genvar index = 0; index < TABLE_WORDS; index++) begin : g_table
    logic        table_clk;
    logic [31:0] stored;

    fred_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (write_table & (word[1:0] == 2'(index)))),
      .test_enable (test_enable),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (reset) begin
        stored <= TABLE_RESET;
      end else begin
        stored <= access_wdata;
      end
    end

    assign table_q[index]                = stored;
    assign table_entries[32*index +: 32] = stored;
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic        event_in    [COUNTER_SLOTS];
  logic [31:0] count_value [COUNTER_SLOTS];

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest_events
    assign event_in[4*dest+0] = quad_sent[dest];
    assign event_in[4*dest+1] = marker_sent[dest];
    assign event_in[4*dest+2] = ticket_wait[dest];
    assign event_in[4*dest+3] = credit_wait[dest];
    assign event_in[24+dest]  = credit_error[dest];
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_source_events
    assign event_in[16+source] = record_accepted[source];
  end

  assign event_in[20] = ticket_accepted;
  assign event_in[21] = ticket_stall;

  for (genvar index = 0; index < COUNTER_SLOTS; index++) begin : g_no_events
    if (!counter_mapped(index)) begin : g_hole
      assign event_in[index] = 1'b0;
    end
  end

  // Events are registered first, so every counter lags its event by one cycle
  for (genvar index = 0; index < COUNTER_SLOTS; index++) begin : g_counter
    if (counter_mapped(index)) begin : g_mapped
      logic        event_q;
      logic [31:0] count_q;
      logic        count_clk;

      always_ff @(posedge clk) begin
        if (reset) begin
          event_q <= 1'b0;
        end else begin
          event_q <= event_in[index];
        end
      end

      fred_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | clear | event_q),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (reset | clear) begin
          count_q <= '0;
        end else begin
          count_q <= count_q + 32'd1;
        end
      end

      assign count_value[index] = count_q;
    end else begin : g_hole
      assign count_value[index] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    access_rdata = '0;
    if (select_id) begin
      access_rdata = ID_VALUE;
    end
    if (select_ctrl) begin
      access_rdata = {20'd0, dest_enable_q, source_enable_q, 3'd0, enable_q};
    end
    if (select_status) begin
      access_rdata = status_value;
    end
    if (select_table) begin
      access_rdata = table_q[word[1:0]];
    end
    if (select_counter) begin
      access_rdata = count_value[word[4:0]];
    end
  end

endmodule
