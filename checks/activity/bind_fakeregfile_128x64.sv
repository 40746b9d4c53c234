// ----------------------------------------------------------------------------
// bind_fakeregfile_128x64.sv
// Enable counter bound into every 128x64 macro
// ----------------------------------------------------------------------------

bind fakeregfile_128x64 fred_macro_activity u_activity (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);
