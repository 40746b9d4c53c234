// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode testbench of the fred netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam time SCAN_PERIOD = 10ns;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  // Both clock ports run from one tester clock. The functional inputs stay
  // low and the resets inactive for the whole shift.
  fred dut (
    .clk_core     (clock),
    .clk_fabric   (clock),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .qin0_valid   (1'b0),
    .qin1_valid   (1'b0),
    .qin2_valid   (1'b0),
    .qin3_valid   (1'b0),
    .qin0_data    ('0),
    .qin1_data    ('0),
    .qin2_data    ('0),
    .qin3_data    ('0),
    .qout0_credit (1'b0),
    .qout1_credit (1'b0),
    .qout2_credit (1'b0),
    .qout3_credit (1'b0),
    .tkt_valid    (1'b0),
    .tkt_data     ('0),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .qin0_ready   (),
    .qin1_ready   (),
    .qin2_ready   (),
    .qin3_ready   (),
    .qout0_valid  (),
    .qout1_valid  (),
    .qout2_valid  (),
    .qout3_valid  (),
    .qout0_data   (),
    .qout1_data   (),
    .qout2_data   (),
    .qout3_data   (),
    .tkt_ready    (),
    .hreadyout    (),
    .hresp        (),
    .hrdata       ()
  );

  always #(SCAN_PERIOD / 2) clock = ~clock;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One line of the stimulus per cycle, chain 15 first. scan_in changes and
  // scan_out is recorded at the falling edge, half a period from the edge
  // that shifts.
  string             stimulus_file;
  string             capture_file;
  int                stimulus;
  int                capture;
  logic [CHAINS-1:0] word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("capture=%s", capture_file)) begin
      $fatal(1, "scan shift: +stimulus= and +capture= are required");
    end
    stimulus = $fopen(stimulus_file, "r");
    capture  = $fopen(capture_file, "w");
    if (stimulus == 0 || capture == 0) begin
      $fatal(1, "scan shift: cannot open %s or %s", stimulus_file, capture_file);
    end

    while ($fscanf(stimulus, "%b\n", word) == 1) begin
      scan_in = word;
      @(posedge clock);
      @(negedge clock);
      $fwrite(capture, "%b\n", scan_out);
    end

    $fwrite(capture, "done\n");
    $fclose(stimulus);
    $fclose(capture);
    $finish;
  end

endmodule
