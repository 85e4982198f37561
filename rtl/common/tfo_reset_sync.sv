// =====================================================================
// tfo_reset_sync.sv
// Two-stage reset synchronizer with test bypass
// =====================================================================

module tfo_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // No scan flop has an asynchronous reset, so both edges are synchronized
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Test mode hands the port straight to the domain so that scan controls it
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
