// =====================================================================
// reset_tile_tb.sv
// Four-state reset of a tile netlist
// =====================================================================

`timescale 1ns / 1ps

module reset_tile_tb;

  localparam realtime PERIOD       = 0.9434;
  localparam int      CHECK_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic [2:0]  tile_id;
  logic        rt_peak_valid;
  logic [31:0] rt_peak_mag;
  logic [7:0]  rt_peak_hyp;
  logic        rt_res_valid;
  logic [7:0]  rt_res_hyp;
  logic [31:0] rt_res_mag;
  logic [2:0]  scan_out;

  tfo_tile u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_id        (tile_id),
    .scan_en        (1'b0),
    .scan_in        (3'b000),
    .bc_valid       (1'b0),
    .bc_first       (1'b0),
    .bc_last        (1'b0),
    .bc_sample      (24'h0),
    .bc_chip        (4'h0),
    .bc_chip_valid  (1'b0),
    .bc_param_valid (1'b0),
    .bc_param_sel   (2'b00),
    .bc_param_data  (16'h0),
    .bc_unload      (1'b0),
    .rt_peak_valid  (rt_peak_valid),
    .rt_peak_mag    (rt_peak_mag),
    .rt_peak_hyp    (rt_peak_hyp),
    .rt_res_valid   (rt_res_valid),
    .rt_res_hyp     (rt_res_hyp),
    .rt_res_mag     (rt_res_mag),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ===================================================================
  // Reset at its minimum length, then idle
  // ===================================================================

  int peak_errors;
  int result_errors;
  int first_error_cycle;

  // A valid strobe must be known, and its data 0 while it is low.
  function automatic bit bad_port(logic valid, logic [39:0] data);
    if ($isunknown(valid) || $isunknown(data)) begin
      return 1'b1;
    end
    return !valid && (data != '0);
  endfunction

  int reset_cycles;

  initial begin
    int tile;

    tile         = 5;
    reset_cycles = 8;
    void'($value$plusargs("tile_id=%d", tile));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    tile_id = 3'(tile);

    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    peak_errors       = 0;
    result_errors     = 0;
    first_error_cycle = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if (bad_port(rt_peak_valid, {rt_peak_hyp, rt_peak_mag})) begin
        if (peak_errors == 0) begin
          $display("reset: cycle %0d after reset, rt_peak_valid %b hyp %h mag %h",
                   cycle, rt_peak_valid, rt_peak_hyp, rt_peak_mag);
        end
        peak_errors++;
      end
      if (bad_port(rt_res_valid, {rt_res_hyp, rt_res_mag})) begin
        if (result_errors == 0) begin
          $display("reset: cycle %0d after reset, rt_res_valid %b hyp %h mag %h",
                   cycle, rt_res_valid, rt_res_hyp, rt_res_mag);
        end
        result_errors++;
      end
      if (first_error_cycle < 0 && (peak_errors + result_errors) > 0) begin
        first_error_cycle = cycle;
      end
      @(negedge clk);
    end

    // =================================================================
    // Verdict
    // =================================================================

    $display("reset: rt_peak_ outputs bad in %0d of %0d cycles", peak_errors, CHECK_CYCLES);
    $display("reset: rt_res_ outputs bad in %0d of %0d cycles", result_errors, CHECK_CYCLES);
    if (peak_errors + result_errors != 0) begin
      $error("reset: FAIL, tfo_tile outputs unknown or not 0 from cycle %0d after a reset of %0d cycles",
             first_error_cycle, reset_cycles);
    end else begin
      $display("reset: PASS, tfo_tile outputs known for %0d cycles after a reset of %0d cycles",
               CHECK_CYCLES, reset_cycles);
    end
    $finish;
  end

endmodule
