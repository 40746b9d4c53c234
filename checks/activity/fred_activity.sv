// ----------------------------------------------------------------------------
// fred_activity.sv
// Memory macro enable counters bound into fred
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Shared counts
// ============================================================================

package fred_activity_pkg;

  localparam int MACROS_MAX = 64;

  // High from the edge after the throughput window opens to the edge that
  // closes it, loaded like a flop so that every counter sees the same value
  bit counting = 1'b0;

  int          macros = 0;
  string       macro_names   [MACROS_MAX];
  int unsigned run_reads     [MACROS_MAX];
  int unsigned run_writes    [MACROS_MAX];
  int unsigned window_reads  [MACROS_MAX];
  int unsigned window_writes [MACROS_MAX];

  function automatic int add_macro(string name);
    if (macros == MACROS_MAX) begin
      $display("ACTIVITY ERROR: more than %0d macros, %s not counted", MACROS_MAX, name);
      return -1;
    end
    macro_names[macros] = name;
    macros++;
    return macros - 1;
  endfunction

endpackage

// ============================================================================
// Counter of one macro
// ============================================================================

module fred_macro_activity (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  int id = -1;

  initial begin
    id = fred_activity_pkg::add_macro($sformatf("%m"));
  end

  always @(posedge rclk) begin
    if (id >= 0 && ren_in === 1'b1) begin
      fred_activity_pkg::run_reads[id]++;
      if (fred_activity_pkg::counting) begin
        fred_activity_pkg::window_reads[id]++;
      end
    end
  end

  always @(posedge wclk) begin
    if (id >= 0 && wen_in === 1'b1) begin
      fred_activity_pkg::run_writes[id]++;
      if (fred_activity_pkg::counting) begin
        fred_activity_pkg::window_writes[id]++;
      end
    end
  end

endmodule

// ============================================================================
// Window and output, bound into fred
// ============================================================================

module fred_activity (
  input logic clk_core,
  input logic qin0_valid,
  input logic qin0_ready,
  input logic qin1_valid,
  input logic qin1_ready,
  input logic qin2_valid,
  input logic qin2_ready,
  input logic qin3_valid,
  input logic qin3_ready,
  input logic qout0_valid,
  input logic qout0_marker,
  input logic qout1_valid,
  input logic qout1_marker,
  input logic qout2_valid,
  input logic qout2_marker,
  input logic qout3_valid,
  input logic qout3_marker
);

  string       path;
  int          file = 0;
  int unsigned quads = 0;
  int unsigned low_mark;
  int unsigned high_mark;

  int unsigned edges        = 0;
  int unsigned records      = 0;
  int unsigned quads_sent   = 0;
  int unsigned window_edges = 0;
  int unsigned window_quads = 0;
  int unsigned window_first = 0;
  int unsigned window_last  = 0;
  real         window_first_ns;
  real         window_last_ns;

  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("ACTIVITY ERROR: cannot open %s", path);
      end
    end
    if (!$value$plusargs("activity_quads=%d", quads)) begin
      $display("ACTIVITY ERROR: no +activity_quads, the window stays closed");
    end

    // Window marks as the bench sets them, ceil(Q / 10) and ceil(9Q / 10)
    low_mark  = (quads + 9) / 10;
    high_mark = (9 * quads + 9) / 10;
    if (file != 0) begin
      $fdisplay(file, "quads %0d", quads);
    end
  end

  // Edges c10 + 1 to c90 form the window, as in the bench's figure
  always @(posedge clk_core) begin
    int unsigned sent;

    edges++;
    records += (qin0_valid && qin0_ready) + (qin1_valid && qin1_ready)
             + (qin2_valid && qin2_ready) + (qin3_valid && qin3_ready);
    sent = (qout0_valid && !qout0_marker) + (qout1_valid && !qout1_marker)
         + (qout2_valid && !qout2_marker) + (qout3_valid && !qout3_marker);

    if (fred_activity_pkg::counting) begin
      window_edges++;
      window_quads += sent;
    end
    if (quads > 0 && quads_sent < low_mark && quads_sent + sent >= low_mark) begin
      window_first    = edges;
      window_first_ns = $realtime;
      fred_activity_pkg::counting <= 1'b1;
    end
    if (quads > 0 && quads_sent < high_mark && quads_sent + sent >= high_mark) begin
      window_last    = edges;
      window_last_ns = $realtime;
      fred_activity_pkg::counting <= 1'b0;
    end
    quads_sent += sent;
  end

  // Counts are written once the bench has finished, closing with the end line
  final begin
    if (file != 0) begin
      $fdisplay(file, "edges %0d", edges);
      $fdisplay(file, "records %0d", records);
      $fdisplay(file, "quads_sent %0d", quads_sent);
      if (window_last > window_first) begin
        $fdisplay(file, "window %0d %0d %0.1f %0.1f %0d %0d %0d", window_first, window_last,
                  window_first_ns, window_last_ns, window_edges, high_mark - low_mark, window_quads);
      end
      $fdisplay(file, "# macro run_reads run_writes window_reads window_writes");
      for (int index = 0; index < fred_activity_pkg::macros; index++) begin
        $fdisplay(file, "macro %s %0d %0d %0d %0d", fred_activity_pkg::macro_names[index],
                  fred_activity_pkg::run_reads[index], fred_activity_pkg::run_writes[index],
                  fred_activity_pkg::window_reads[index], fred_activity_pkg::window_writes[index]);
      end
      $fdisplay(file, "end");
      $fclose(file);
    end
  end

endmodule

bind fred fred_activity u_activity (
  .clk_core     (clk_core),
  .qin0_valid   (qin0_valid),
  .qin0_ready   (qin0_ready),
  .qin1_valid   (qin1_valid),
  .qin1_ready   (qin1_ready),
  .qin2_valid   (qin2_valid),
  .qin2_ready   (qin2_ready),
  .qin3_valid   (qin3_valid),
  .qin3_ready   (qin3_ready),
  .qout0_valid  (qout0_valid),
  .qout0_marker (qout0_data[127]),
  .qout1_valid  (qout1_valid),
  .qout1_marker (qout1_data[127]),
  .qout2_valid  (qout2_valid),
  .qout2_marker (qout2_data[127]),
  .qout3_valid  (qout3_valid),
  .qout3_marker (qout3_data[127])
);
