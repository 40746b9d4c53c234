// ----------------------------------------------------------------------------
// fred_tb_core_monitor.sv
// Core-domain port checks in every cycle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fred_tb_core_monitor (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [3:0]   qin_ready,
  input  logic         tkt_ready,
  input  logic [3:0]   qout_valid,
  input  logic [511:0] qout_data,
  input  bit           stopped,
  output int           violations
);

  bit           armed      = 0;
  bit           in_reset   = 1;
  int unsigned  since_fall = 0;
  int unsigned  since_rise = 0;
  logic [511:0] last_data  = '0;

  function automatic void violation(string message);
    if (stopped) begin
      return;
    end
    violations++;
    $display("ERROR %0.1f ns core ports: %s", $realtime, message);
  endfunction

  initial begin
    violations = 0;
  end

  always @(posedge clk_core) begin
    bit held_low;

    if (!rst_core_n) begin
      since_fall++;
      since_rise = 0;
    end else begin
      since_rise++;
      since_fall = 0;
    end

    // Ports are judged from the sixth edge of the first reset on
    held_low = (!rst_core_n && since_fall >= 6) || (rst_core_n && since_rise <= 4);
    in_reset = !rst_core_n || since_rise <= 4;

    if (armed) begin
      if ($isunknown({qin_ready, tkt_ready, qout_valid})) begin
        violation($sformatf("qin_ready %b tkt_ready %b qout_valid %b unknown", qin_ready, tkt_ready, qout_valid));
      end
      if (held_low && ({qin_ready, tkt_ready, qout_valid} !== '0)) begin
        violation($sformatf("qin_ready %b tkt_ready %b qout_valid %b during core reset", qin_ready, tkt_ready, qout_valid));
      end
      for (int d = 0; d < 4; d++) begin
        if (qout_valid[d] === 1'b0 && qout_data[128 * d +: 128] !== last_data[128 * d +: 128]) begin
          violation($sformatf("qout%0d_data changed from %032h to %032h while valid is low%s", d,
                              last_data[128 * d +: 128], qout_data[128 * d +: 128], in_reset ? " (core reset)" : ""));
        end
      end
    end
    if (!rst_core_n && since_fall == 6) begin
      armed = 1;
    end
    last_data = qout_data;
  end

endmodule
