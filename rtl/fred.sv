// ----------------------------------------------------------------------------
// fred.sv
// Fragment redistributor top: ports, resets, unit wiring
// ----------------------------------------------------------------------------

module fred
  import fred_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // Quad ingress
  input  logic         qin0_valid,
  input  logic [127:0] qin0_data,
  output logic         qin0_ready,
  input  logic         qin1_valid,
  input  logic [127:0] qin1_data,
  output logic         qin1_ready,
  input  logic         qin2_valid,
  input  logic [127:0] qin2_data,
  output logic         qin2_ready,
  input  logic         qin3_valid,
  input  logic [127:0] qin3_data,
  output logic         qin3_ready,

  // Ticket stream
  input  logic         tkt_valid,
  input  logic [39:0]  tkt_data,
  output logic         tkt_ready,

  // Egress
  output logic         qout0_valid,
  output logic [127:0] qout0_data,
  input  logic         qout0_credit,
  output logic         qout1_valid,
  output logic [127:0] qout1_data,
  input  logic         qout1_credit,
  output logic         qout2_valid,
  output logic [127:0] qout2_data,
  input  logic         qout2_credit,
  output logic         qout3_valid,
  output logic [127:0] qout3_data,
  input  logic         qout3_credit,

  // AHB-Lite control
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The core reset is fanned out through two stages, the last one copied per
  // destination and per group of the other units.
  logic core_running;
  logic core_reset_stage;
  logic reset_dest [DESTS];
  logic reset_source;
  logic reset_ticket;
  logic reset_control;

  fred_sync u_core_reset_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (rst_core_n),
    .q     (core_running)
  );

  always_ff @(posedge clk_core) begin
    core_reset_stage <= ~core_running;
  end

  always_ff @(posedge clk_core) begin
    for (int dest = 0; dest < DESTS; dest++) begin
      reset_dest[dest] <= core_reset_stage;
    end
    reset_source  <= core_reset_stage;
    reset_ticket  <= core_reset_stage;
    reset_control <= core_reset_stage;
  end

  logic fabric_running;
  logic fabric_reset;

  fred_sync u_fabric_reset_sync (
    .clk   (clk_fabric),
    .reset (1'b0),
    .d     (rst_fabric_n),
    .q     (fabric_running)
  );

  always_ff @(posedge clk_fabric) begin
    fabric_reset <= ~fabric_running;
  end

  // --------------------------------------------------------------------------
  // Port arrays
  // --------------------------------------------------------------------------

  logic                   qin_valid   [SOURCES];
  logic [RECORD_BITS-1:0] qin_data    [SOURCES];
  logic                   qin_ready   [SOURCES];
  logic                   qout_valid  [DESTS];
  logic [RECORD_BITS-1:0] qout_data   [DESTS];
  logic                   qout_credit [DESTS];

  assign qin_valid[0] = qin0_valid;
  assign qin_valid[1] = qin1_valid;
  assign qin_valid[2] = qin2_valid;
  assign qin_valid[3] = qin3_valid;
  assign qin_data[0]  = qin0_data;
  assign qin_data[1]  = qin1_data;
  assign qin_data[2]  = qin2_data;
  assign qin_data[3]  = qin3_data;
  assign qin0_ready   = qin_ready[0];
  assign qin1_ready   = qin_ready[1];
  assign qin2_ready   = qin_ready[2];
  assign qin3_ready   = qin_ready[3];

  assign qout0_valid    = qout_valid[0];
  assign qout1_valid    = qout_valid[1];
  assign qout2_valid    = qout_valid[2];
  assign qout3_valid    = qout_valid[3];
  assign qout0_data     = qout_data[0];
  assign qout1_data     = qout_data[1];
  assign qout2_data     = qout_data[2];
  assign qout3_data     = qout_data[3];
  assign qout_credit[0] = qout0_credit;
  assign qout_credit[1] = qout1_credit;
  assign qout_credit[2] = qout2_credit;
  assign qout_credit[3] = qout3_credit;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration and events
  // --------------------------------------------------------------------------

  logic                       intake_enable_sources [SOURCES];
  logic                       intake_enable_tickets;
  logic                       dest_enable           [DESTS];
  logic [2*TABLE_ENTRIES-1:0] table_entries;

  logic                       ingress_empty         [SOURCES];
  logic                       record_accepted       [SOURCES];
  logic                       stage_empty           [DESTS];
  logic                       release_empty         [DESTS];
  logic                       board_empty           [DESTS];
  logic                       quad_sent             [DESTS];
  logic                       marker_sent           [DESTS];
  logic                       ticket_wait           [DESTS];
  logic                       credit_wait           [DESTS];
  logic                       credit_error          [DESTS];
  logic                       ticket_empty;
  logic                       ticket_accepted;
  logic                       ticket_stall;

  // --------------------------------------------------------------------------
  // Ingress and crossbar
  // --------------------------------------------------------------------------

  logic                   request_valid [SOURCES];
  logic [1:0]             request_dest  [SOURCES];
  logic [RECORD_BITS-1:0] request_data  [SOURCES];
  logic                   grant         [SOURCES];
  logic                   room          [DESTS][SOURCES];
  logic                   write_valid   [DESTS];
  logic [1:0]             write_source  [DESTS];
  logic [RECORD_BITS-1:0] write_data    [DESTS];

  for (genvar source = 0; source < SOURCES; source++) begin : g_src
    fred_ingress u_ingress (
      .clk             (clk_core),
      .reset           (reset_source),
      .test_enable     (scan_en),
      .qin_valid       (qin_valid[source]),
      .qin_data        (qin_data[source]),
      .qin_ready       (qin_ready[source]),
      .intake_enable   (intake_enable_sources[source]),
      .table_entries   (table_entries),
      .request_valid   (request_valid[source]),
      .request_dest    (request_dest[source]),
      .request_data    (request_data[source]),
      .grant           (grant[source]),
      .empty           (ingress_empty[source]),
      .record_accepted (record_accepted[source])
    );
  end

  fred_xbar u_xbar (
    .clk           (clk_core),
    .reset         (reset_source),
    .request_valid (request_valid),
    .request_dest  (request_dest),
    .request_data  (request_data),
    .room          (room),
    .grant         (grant),
    .write_valid   (write_valid),
    .write_source  (write_source),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Tickets
  // --------------------------------------------------------------------------

  logic                 board_valid    [DESTS];
  logic [SLOT_BITS-1:0] board_slot;
  logic [SEQ_BITS-1:0]  board_sequence;
  logic                 board_ready    [DESTS];

  fred_ticket u_ticket (
    .clk             (clk_core),
    .reset           (reset_ticket),
    .test_enable     (scan_en),
    .tkt_valid       (tkt_valid),
    .tkt_data        (tkt_data),
    .tkt_ready       (tkt_ready),
    .intake_enable   (intake_enable_tickets),
    .table_entries   (table_entries),
    .board_valid     (board_valid),
    .board_slot      (board_slot),
    .board_sequence  (board_sequence),
    .board_ready     (board_ready),
    .empty           (ticket_empty),
    .ticket_accepted (ticket_accepted),
    .ticket_stall    (ticket_stall)
  );

  // --------------------------------------------------------------------------
  // Destinations
  // --------------------------------------------------------------------------

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest
    logic                      stage_room [SOURCES];
    logic                      pop        [SOURCES];
    logic                      read_valid [2];
    logic                      read_queue [2];
    logic [RECORD_BITS-1:0]    read_data  [2];

    logic                      insert_valid;
    logic [SLOT_BITS-1:0]      insert_slot;
    logic [1:0]                insert_lane;
    logic [SEQ_BITS-1:0]       insert_sequence;
    logic                      retire_valid;
    logic [SLOT_BITS-1:0]      retire_slot;
    logic                      lookup_valid;
    logic [SLOT_BITS-1:0]      lookup_slot;
    logic                      result_valid;
    logic [SLOT_BITS-1:0]      result_slot;
    logic [LANES*SEQ_BITS-1:0] result_word;
    logic [1:0]                result_ptr;
    logic [2:0]                result_count;

    logic                      credit_available;
    logic                      send_valid;
    logic [RECORD_BITS-1:0]    send_data;

    for (genvar source = 0; source < SOURCES; source++) begin : g_room
      assign room[dest][source] = stage_room[source];
    end

    fred_stage u_stage (
      .clk          (clk_core),
      .reset        (reset_dest[dest]),
      .test_enable  (scan_en),
      .write_valid  (write_valid[dest]),
      .write_source (write_source[dest]),
      .write_data   (write_data[dest]),
      .room         (stage_room),
      .pop          (pop),
      .read_valid   (read_valid),
      .read_queue   (read_queue),
      .read_data    (read_data),
      .empty        (stage_empty[dest])
    );

    fred_board u_board (
      .clk             (clk_core),
      .reset           (reset_dest[dest]),
      .ticket_valid    (board_valid[dest]),
      .ticket_slot     (board_slot),
      .ticket_sequence (board_sequence),
      .ticket_ready    (board_ready[dest]),
      .insert_valid    (insert_valid),
      .insert_slot     (insert_slot),
      .insert_lane     (insert_lane),
      .insert_sequence (insert_sequence),
      .retire_valid    (retire_valid),
      .retire_slot     (retire_slot),
      .lookup_valid    (lookup_valid),
      .lookup_slot     (lookup_slot),
      .result_valid    (result_valid),
      .result_slot     (result_slot),
      .result_word     (result_word),
      .result_ptr      (result_ptr),
      .result_count    (result_count),
      .empty           (board_empty[dest])
    );

    fred_release u_release (
      .clk              (clk_core),
      .reset            (reset_dest[dest]),
      .test_enable      (scan_en),
      .read_valid       (read_valid),
      .read_queue       (read_queue),
      .read_data        (read_data),
      .pop              (pop),
      .lookup_valid     (lookup_valid),
      .lookup_slot      (lookup_slot),
      .result_valid     (result_valid),
      .result_slot      (result_slot),
      .result_word      (result_word),
      .result_ptr       (result_ptr),
      .result_count     (result_count),
      .insert_valid     (insert_valid),
      .insert_slot      (insert_slot),
      .insert_lane      (insert_lane),
      .insert_sequence  (insert_sequence),
      .retire_valid     (retire_valid),
      .retire_slot      (retire_slot),
      .enable           (dest_enable[dest]),
      .credit_available (credit_available),
      .send_valid       (send_valid),
      .send_data        (send_data),
      .empty            (release_empty[dest]),
      .ticket_wait      (ticket_wait[dest]),
      .credit_wait      (credit_wait[dest])
    );

    fred_egress u_egress (
      .clk              (clk_core),
      .reset            (reset_dest[dest]),
      .test_enable      (scan_en),
      .send_valid       (send_valid),
      .send_data        (send_data),
      .credit_available (credit_available),
      .qout_valid       (qout_valid[dest]),
      .qout_data        (qout_data[dest]),
      .qout_credit      (qout_credit[dest]),
      .quad_sent        (quad_sent[dest]),
      .marker_sent      (marker_sent[dest]),
      .credit_error     (credit_error[dest])
    );
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic        start;
  logic        write;
  logic [11:2] address;
  logic [31:0] wdata;
  logic        done;
  logic        error;
  logic [31:0] rdata;
  logic        core_in_reset;

  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic        access_error;
  logic [31:0] access_rdata;

  fred_ahb u_ahb (
    .clk           (clk_fabric),
    .reset         (fabric_reset),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .start         (start),
    .write         (write),
    .address       (address),
    .wdata         (wdata),
    .done          (done),
    .error         (error),
    .rdata         (rdata),
    .core_in_reset (core_in_reset)
  );

  fred_bridge u_bridge (
    .test_enable    (scan_en),
    .clk_fabric     (clk_fabric),
    .fabric_reset   (fabric_reset),
    .start          (start),
    .write          (write),
    .address        (address),
    .wdata          (wdata),
    .done           (done),
    .error          (error),
    .rdata          (rdata),
    .core_in_reset  (core_in_reset),
    .clk_core       (clk_core),
    .core_reset     (reset_control),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  fred_regs u_regs (
    .clk                   (clk_core),
    .reset                 (reset_control),
    .test_enable           (scan_en),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_wdata          (access_wdata),
    .access_error          (access_error),
    .access_rdata          (access_rdata),
    .intake_enable_sources (intake_enable_sources),
    .intake_enable_tickets (intake_enable_tickets),
    .dest_enable           (dest_enable),
    .table_entries         (table_entries),
    .ingress_empty         (ingress_empty),
    .stage_empty           (stage_empty),
    .release_empty         (release_empty),
    .board_empty           (board_empty),
    .ticket_empty          (ticket_empty),
    .record_accepted       (record_accepted),
    .quad_sent             (quad_sent),
    .marker_sent           (marker_sent),
    .ticket_wait           (ticket_wait),
    .credit_wait           (credit_wait),
    .credit_error          (credit_error),
    .ticket_accepted       (ticket_accepted),
    .ticket_stall          (ticket_stall)
  );

endmodule
