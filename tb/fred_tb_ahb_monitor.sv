// ----------------------------------------------------------------------------
// fred_tb_ahb_monitor.sv
// AHB-Lite response checks in every fabric cycle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fred_tb_ahb_monitor (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        rst_core_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  bit          stopped,
  output int          violations
);

  typedef enum int {IDLE, CROSSED, IMMEDIATE, SECOND_ERROR} phase_t;

  phase_t      phase       = IDLE;
  bit          reading     = 0;
  int          waits       = 0;
  bit          armed       = 0;
  int unsigned since_fall  = 0;
  int unsigned since_rise  = 0;
  logic [31:0] last_rdata  = '0;
  bit          rdata_known = 0;
  int unsigned edge_count  = 0;

  // Longest wait of a crossed transfer, in fabric cycles, before it counts as hung
  localparam int WAIT_LIMIT = 96;

  // Fabric cycles from the address phase to the answer of a crossed transfer
  // away from any reset. Six to eight wait states or six to eight cycles in
  // all are both accepted.
  localparam int ANSWER_EARLIEST = 6;
  localparam int ANSWER_LATEST   = 9;
  localparam int RESET_SHADOW    = 64;

  logic        core_reset_seen = 1'b0;
  int unsigned quiet           = 0;

  function automatic void violation(string message);
    if (stopped) begin
      return;
    end
    violations++;
    $display("ERROR %0.1f ns ahb: %s", $realtime, message);
  endfunction

  initial begin
    violations = 0;
  end

  always @(posedge clk_fabric) begin
    bit in_reset;
    bit held_idle;
    bit completes;
    phase_t entry_phase;

    edge_count++;

    // Reset window
    if (!rst_fabric_n) begin
      since_fall++;
      since_rise = 0;
    end else begin
      since_rise++;
      since_fall = 0;
    end
    if (!rst_fabric_n && since_fall == 5) begin
      armed = 1;
    end
    in_reset  = !rst_fabric_n || since_rise <= 3;

    // Cycles since either reset last changed
    if (!rst_fabric_n || rst_core_n !== core_reset_seen) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    core_reset_seen = rst_core_n;
    held_idle = (!rst_fabric_n && since_fall >= 5) || (rst_fabric_n && since_rise <= 3);

    if (armed && ($isunknown(hreadyout) || $isunknown(hresp))) begin
      violation($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
    end

    if (armed && in_reset) begin
      // The slave is idle while its logic is in reset
      if (held_idle && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        violation($sformatf("hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
      end
      phase       = IDLE;
      waits       = 0;
      rdata_known = 0;
    end else if (armed) begin
      completes   = 0;
      entry_phase = phase;

      // Response in the cycle that ends at this edge
      case (phase)
        IDLE: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            violation($sformatf("hreadyout %b hresp %b with no transfer", hreadyout, hresp));
          end
        end
        IMMEDIATE: begin
          if (hresp !== 1'b1 || hreadyout !== 1'b0) begin
            violation($sformatf("first ERROR cycle expected, hreadyout %b hresp %b", hreadyout, hresp));
          end
          phase = SECOND_ERROR;
        end
        CROSSED: begin
          if ((hresp === 1'b1 || hreadyout === 1'b1) && quiet > RESET_SHADOW
              && (waits + 1 < ANSWER_EARLIEST || waits + 1 > ANSWER_LATEST)) begin
            violation($sformatf("crossed transfer answered after %0d cycles", waits + 1));
          end
          if (hresp === 1'b1) begin
            if (hreadyout !== 1'b0) begin
              violation("ERROR response without its first cycle");
              completes = 1;
            end else begin
              phase = SECOND_ERROR;
            end
          end else if (hreadyout === 1'b0) begin
            waits++;
            if (waits > WAIT_LIMIT) begin
              violation($sformatf("transfer held for %0d wait states", waits));
              waits = 0;
            end
          end else begin
            completes = 1;
          end
        end
        SECOND_ERROR: begin
          if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
            violation($sformatf("second ERROR cycle expected, hreadyout %b hresp %b", hreadyout, hresp));
          end
          completes = 1;
        end
      endcase

      // Read data changes only in the last cycle of a read
      if (rdata_known && !(completes && reading) && hrdata !== last_rdata) begin
        violation($sformatf("hrdata changed from %08h to %08h outside the last cycle of a read (hreadyout %b, %0s)",
                            last_rdata, hrdata, hreadyout, entry_phase.name()));
      end
      last_rdata  = hrdata;
      rdata_known = 1;

      if (completes) begin
        phase = IDLE;
        waits = 0;
      end

      // Address phase taken at this edge
      if (hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1) begin
        if (phase != IDLE) begin
          violation("address phase taken while the slave is in its data phase");
        end
        phase   = (htrans == 2'b11 || hsize != 3'b010 || haddr[1:0] != 2'b00) ? IMMEDIATE : CROSSED;
        reading = !hwrite;
        waits   = 0;
      end
    end
  end

endmodule
