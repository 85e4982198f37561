// =====================================================================
// tfo_reset_sync.sv
// Two-stage reset synchronizer
// =====================================================================

module tfo_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // No scan flop has an asynchronous reset, so both edges are synchronized.
  // There is no test bypass, because the second stage is a scan flop that
  // scan already controls, and a mux here would put the port in front of
  // every reset endpoint.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
