// =====================================================================
// tfo_sync.sv
// Two-stage synchronizer for level signals
// =====================================================================

module tfo_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // No reset, so that only the foreign signal enters the first stage
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
