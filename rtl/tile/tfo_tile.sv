// =====================================================================
// tfo_tile.sv
// Correlator tile: two frequencies by LANES delays
// =====================================================================

module tfo_tile #(parameter int LANES = tfo_pkg::LANES) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  input  logic        bc_valid,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic [23:0] bc_sample,
  input  logic [3:0]  bc_chip,
  input  logic        bc_chip_valid,
  input  logic        bc_param_valid,
  input  logic [1:0]  bc_param_sel,
  input  logic [15:0] bc_param_data,
  input  logic        bc_unload,
  output logic        rt_peak_valid,
  output logic [31:0] rt_peak_mag,
  output logic [7:0]  rt_peak_hyp,
  output logic        rt_res_valid,
  output logic [7:0]  rt_res_hyp,
  output logic [31:0] rt_res_mag,
  output logic [2:0]  scan_out
);

  localparam int RESULTS = 2 * LANES;
  localparam int GROUPS  = (RESULTS + 3) / 4;
  localparam int INDEX_W = (GROUPS > 4) ? 5 : 4;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // =================================================================
  // Input registers
  // =================================================================

  // Strobes are cleared by the port reset itself, so that no transfer is
  // taken while the registered reset is still low.
  logic        reset_n;
  logic [2:0]  tile_id_q;
  logic        valid_q;
  logic        first_q;
  logic        last_q;
  logic [23:0] sample_q;
  logic [3:0]  chip_q;
  logic        chip_valid_q;
  logic        param_valid_q;
  logic [1:0]  param_sel_q;
  logic [15:0] param_data_q;
  logic        unload_q;

  always_ff @(posedge clk) begin
    reset_n       <= rst_n;
    tile_id_q     <= tile_id;
    valid_q       <= rst_n && bc_valid;
    first_q       <= bc_first;
    last_q        <= bc_last;
    sample_q      <= bc_sample;
    chip_q        <= bc_chip;
    chip_valid_q  <= bc_chip_valid;
    param_valid_q <= rst_n && bc_param_valid;
    param_sel_q   <= bc_param_sel;
    param_data_q  <= bc_param_data;
    unload_q      <= rst_n && bc_unload;
  end

  // =================================================================
  // Control and datapath clock
  // =================================================================

  logic [15:0]        f0_next;
  logic [15:0]        fs_next;
  logic [1:0]         code_next;
`ifdef TFO_GRADE_FAST
  logic [1:0][15:0]   fs_scaled;
`endif
  logic [5:0]         stage_valid;
  logic [2:0]         stage_first;
  logic               lane_first;
  logic               lane_last;
  logic [GROUPS-1:0]  square_select;
  logic               sum_load;
  logic [GROUPS-1:0]  rank_select;
  logic               rank_merge;
  logic               rank_update;
  logic               rank_restart;
  logic               peak_strobe;
  logic               unload_strobe;
  logic [INDEX_W-1:0] unload_index;
  logic               tile_enable;
  logic               datapath_clk;

  tfo_tile_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .port_valid    (bc_valid),
    .valid         (valid_q),
    .first         (first_q),
    .last          (last_q),
    .param_valid   (param_valid_q),
    .param_sel     (param_sel_q),
    .param_data    (param_data_q),
    .unload        (unload_q),
    .tile_id       (tile_id_q),
    .f0_next       (f0_next),
    .fs_next       (fs_next),
    .code_next     (code_next),
`ifdef TFO_GRADE_FAST
    .fs_scaled     (fs_scaled),
`endif
    .stage_valid   (stage_valid),
    .stage_first   (stage_first),
    .lane_first    (lane_first),
    .lane_last     (lane_last),
    .square_select (square_select),
    .sum_load      (sum_load),
    .rank_select   (rank_select),
    .rank_merge    (rank_merge),
    .rank_update   (rank_update),
    .rank_restart  (rank_restart),
    .peak_strobe   (peak_strobe),
    .unload_strobe (unload_strobe),
    .unload_index  (unload_index),
    .tile_enable   (tile_enable)
  );

  tfo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (tile_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // =================================================================
  // Rotators and chip delay line
  // =================================================================

  logic [1:0][12:0] rotated_i;
  logic [1:0][12:0] rotated_q;
  logic [1:0][14:0] tripled_i;
  logic [1:0][14:0] tripled_q;

  for (genvar k = 0; k < 2; k++) begin : g_rotator
    tfo_rotator #(
      .INDEX (k)
    ) u_rotator (
      .clk         (datapath_clk),
      .tile_id     (tile_id_q),
      .stage_valid (stage_valid[3:0]),
      .start       (stage_first[0]),
      .f0_next     (f0_next),
      .fs_next     (fs_next),
`ifdef TFO_GRADE_FAST
      .fs_scaled   (fs_scaled[k]),
`endif
      .sample      (sample_q),
      .rotated_i   (rotated_i[k]),
      .rotated_q   (rotated_q[k]),
      .tripled_i   (tripled_i[k]),
      .tripled_q   (tripled_q[k])
    );
  end

  logic [LANES-1:0][3:0] tap_level;
  logic [LANES-1:0]      tap_present;
`ifdef TFO_GRADE_FAST
  logic [1:0][LANES-1:0][3:0] lane_level;
  logic [1:0][LANES-1:0]      lane_present;
`endif

  tfo_chip_delay #(
    .LANES (LANES)
  ) u_chip_delay (
    .clk          (datapath_clk),
    .stage_valid  (stage_valid[3:0]),
    .stage_first  (stage_first),
    .code_next    (code_next),
    .chip         (chip_q),
    .chip_present (chip_valid_q),
    .tap_level    (tap_level),
    .tap_present  (tap_present)
`ifdef TFO_GRADE_FAST
    ,
    .tap_level_copy   (lane_level[1]),
    .tap_present_copy (lane_present[1])
`endif
  );

`ifdef TFO_GRADE_FAST
  assign lane_level[0]   = tap_level;
  assign lane_present[0] = tap_present;
`endif

  // =================================================================
  // Lanes, result i = k x LANES + d
  // =================================================================

  logic [RESULTS-1:0][15:0] snapshot_i;
  logic [RESULTS-1:0][15:0] snapshot_q;

  for (genvar k = 0; k < 2; k++) begin : g_frequency
    for (genvar d = 0; d < LANES; d++) begin : g_lane
      tfo_lane u_lane (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid[5:3]),
        .stage_first  (lane_first),
        .stage_last   (lane_last),
        .rotated_i    (rotated_i[k]),
        .rotated_q    (rotated_q[k]),
        .tripled_i    (tripled_i[k]),
        .tripled_q    (tripled_q[k]),
`ifdef TFO_GRADE_FAST
        .level        (lane_level[k][d]),
        .chip_present (lane_present[k][d]),
`else
        .level        (tap_level[d]),
        .chip_present (tap_present[d]),
`endif
        .snapshot_i   (snapshot_i[k*LANES+d]),
        .snapshot_q   (snapshot_q[k*LANES+d])
      );
    end
  end

  // =================================================================
  // Squares and ranking
  // =================================================================

  logic [3:0][31:0]   magnitude;
  logic [31:0]        best_magnitude;
  logic [INDEX_W-1:0] best_index;
  logic [31:0]        read_magnitude;

  tfo_magnitude #(
    .LANES (LANES)
  ) u_magnitude (
    .clk           (datapath_clk),
    .square_select (square_select),
    .sum_load      (sum_load),
    .snapshot_i    (snapshot_i),
    .snapshot_q    (snapshot_q),
    .magnitude     (magnitude)
  );

  tfo_ranker #(
    .LANES (LANES)
  ) u_ranker (
    .clk            (datapath_clk),
    .rank_select    (rank_select),
    .rank_merge     (rank_merge),
    .rank_update    (rank_update),
    .rank_restart   (rank_restart),
    .magnitude      (magnitude),
    .best_magnitude (best_magnitude),
    .best_index     (best_index),
    .read_index     (unload_index),
    .read_magnitude (read_magnitude)
  );

  // =================================================================
  // Output registers
  // =================================================================

  // Hypothesis field {tile, k, d}
  // The delay field is 4 bits wide, but only as many bits as LANES needs
  // are registered.
  localparam int DELAY_W = (LANES > 8) ? 4 : 3;

  function automatic logic [DELAY_W:0] lane_of(input logic [INDEX_W-1:0] index);
    logic               upper;
    logic [DELAY_W-1:0] delay;
    upper = 32'(index) >= LANES;
    delay = upper ? DELAY_W'(32'(index) - LANES) : DELAY_W'(index);
    return {upper, delay};
  endfunction

  logic [2:0]       peak_tile;
  logic [DELAY_W:0] peak_lane;
  logic [2:0]       result_tile;
  logic [DELAY_W:0] result_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rt_peak_valid <= 1'b0;
      rt_res_valid  <= 1'b0;
    end else begin
      rt_peak_valid <= peak_strobe;
      rt_res_valid  <= unload_strobe;
    end
  end

  // Zero while not valid, so that the spine can merge tiles by OR
  always_ff @(posedge clk) begin
    rt_peak_mag <= peak_strobe ? best_magnitude : 32'd0;
    peak_tile   <= peak_strobe ? tile_id_q : 3'd0;
    peak_lane   <= peak_strobe ? lane_of(best_index) : '0;
    rt_res_mag  <= unload_strobe ? read_magnitude : 32'd0;
    result_tile <= unload_strobe ? tile_id_q : 3'd0;
    result_lane <= unload_strobe ? lane_of(unload_index) : '0;
  end

  assign rt_peak_hyp = {peak_tile, peak_lane[DELAY_W], 4'(peak_lane[DELAY_W-1:0])};
  assign rt_res_hyp  = {result_tile, result_lane[DELAY_W], 4'(result_lane[DELAY_W-1:0])};

endmodule
