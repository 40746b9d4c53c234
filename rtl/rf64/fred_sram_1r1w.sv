// ----------------------------------------------------------------------------
// fred_sram_1r1w.sv
// One-read one-write SRAM wrapper of the derivative built from 64x64 macros
// ----------------------------------------------------------------------------

// DEPTH 128 (the default, a staging memory of two sources) builds one 64x64
// macro for each source: address bit 6 names the source, so a write enables
// the macro of its source and a read the macro of the queue that it picked.
// The read data of the two macros meet in a 2:1 select, driven by a register
// of the read's source bit that loads with the read, so the select has
// settled before the data leave the macros. That register is an enable flop
// on the wrapper's clock, not a flop behind a clock gate, so that scan shift
// reaches it on every edge. DEPTH 64 (a scoreboard) builds one macro.

module fred_sram_1r1w #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0]              read_data
);

  if (DEPTH == 64) begin : g_single

    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );

  end else if (DEPTH == 128) begin : g_pair

    logic [63:0] source_data_0;
    logic [63:0] source_data_1;
    logic        read_source;

    // Even source: address bit 6 low
    fakeregfile_64x64 u_macro_s0 (
      .wclk      (clk),
      .wen_in    (write_enable && !write_address[6]),
      .waddr_in  (write_address[5:0]),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rclk      (clk),
      .ren_in    (read_enable && !read_address[6]),
      .raddr_in  (read_address[5:0]),
      .rdata_out (source_data_0)
    );

    // Odd source: address bit 6 high
    fakeregfile_64x64 u_macro_s1 (
      .wclk      (clk),
      .wen_in    (write_enable && write_address[6]),
      .waddr_in  (write_address[5:0]),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rclk      (clk),
      .ren_in    (read_enable && read_address[6]),
      .raddr_in  (read_address[5:0]),
      .rdata_out (source_data_1)
    );

    // Source of the last read, held between reads as the macros hold their
    // read data
    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_source <= read_address[6];
      end
    end

    assign read_data = read_source ? source_data_1 : source_data_0;

  end else begin : g_unsupported

    // Elaboration stops on any other depth
    $error("fred_sram_1r1w: DEPTH %0d, only 64 and 128 are built", DEPTH);

  end

endmodule
