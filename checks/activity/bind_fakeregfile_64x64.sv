// ----------------------------------------------------------------------------
// bind_fakeregfile_64x64.sv
// Enable counter bound into every 64x64 macro
// ----------------------------------------------------------------------------

bind fakeregfile_64x64 fred_macro_activity u_activity (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);
