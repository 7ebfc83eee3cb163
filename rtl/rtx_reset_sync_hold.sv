// Reset synchronizer with synchronous assertion and release.
module rtx_reset_sync_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // No reset on these two flops: they are the synchronizer of the reset itself,
  // so that kept state downstream never sees an assertion between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan_mode hands the raw pin to the flops so that test can drive resets directly
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
