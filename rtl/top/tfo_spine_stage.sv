// =====================================================================
// tfo_spine_stage.sv
// One spine column: broadcast, compare, return, BIST relay
// =====================================================================

module tfo_spine_stage
  import tfo_pkg::*;
#(
  parameter int STATUS_W = 3,
  parameter bit EAST_END = 1'b0
) (
  input  logic                  clk,

  // Reset pipeline
  input  logic                  rst_in_n,
  output logic                  rst_out_n,

  // Test controls, buffered only
  input  logic                  scan_en_in,
  output logic                  scan_en_out,

  // Broadcast from the west
  input  logic                  in_bc_valid,
  input  logic                  in_bc_first,
  input  logic                  in_bc_last,
  input  logic [2*SAMPLE_W-1:0] in_bc_sample,
  input  logic [3:0]            in_bc_chip,
  input  logic                  in_bc_chip_valid,
  input  logic                  in_bc_param_valid,
  input  logic [1:0]            in_bc_param_sel,
  input  logic [FREQ_W-1:0]     in_bc_param_data,
  input  logic                  in_bc_unload,

  // Broadcast to this column and the next stage
  output logic                  bc_valid,
  output logic                  bc_first,
  output logic                  bc_last,
  output logic [2*SAMPLE_W-1:0] bc_sample,
  output logic [3:0]            bc_chip,
  output logic                  bc_chip_valid,
  output logic                  bc_param_valid,
  output logic [1:0]            bc_param_sel,
  output logic [FREQ_W-1:0]     bc_param_data,
  output logic                  bc_unload,

  // Peaks of the upper (even) and lower (odd) tile
  input  logic                  upper_peak_valid,
  input  logic [MAG_W-1:0]      upper_peak_mag,
  input  logic [HYP_W-1:0]      upper_peak_hyp,
  input  logic                  lower_peak_valid,
  input  logic [MAG_W-1:0]      lower_peak_mag,
  input  logic [HYP_W-1:0]      lower_peak_hyp,

  // Compare chain, not read at the east end
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  east_peak_valid,
  input  logic [MAG_W-1:0]      east_peak_mag,
  input  logic [HYP_W-1:0]      east_peak_hyp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  west_peak_valid,
  output logic [MAG_W-1:0]      west_peak_mag,
  output logic [HYP_W-1:0]      west_peak_hyp,

  // Result words of the upper and lower tile
  input  logic                  upper_res_valid,
  input  logic [HYP_W-1:0]      upper_res_hyp,
  input  logic [MAG_W-1:0]      upper_res_mag,
  input  logic                  lower_res_valid,
  input  logic [HYP_W-1:0]      lower_res_hyp,
  input  logic [MAG_W-1:0]      lower_res_mag,

  // Return bus
  input  logic                  in_return_valid,
  input  logic                  in_return_kind,
  input  logic [HYP_W-1:0]      in_return_tag,
  input  logic [MAG_W-1:0]      in_return_data,
  output logic                  return_valid,
  output logic                  return_kind,
  output logic [HYP_W-1:0]      return_tag,
  output logic [MAG_W-1:0]      return_data,

  // Status toward the west
  input  logic [STATUS_W-1:0]   east_status,
  output logic [STATUS_W-1:0]   west_status,

  // BIST relay to the surfaces and back
  input  logic                  in_bist_select,
  input  logic                  in_bist_ce,
  input  logic                  in_bist_we,
  input  logic [7:0]            in_bist_addr,
  input  logic                  in_bist_data,
  output logic                  bist_select,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [7:0]            bist_addr,
  output logic                  bist_data,
  input  logic [1:0]            east_bist_error,
  output logic [1:0]            west_bist_error
);

  // ===================================================================
  // Reset pipeline and scan enable
  // ===================================================================

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // Never registered, so that the scan enable does not shift with the chains
  assign scan_en_out = scan_en_in;

  // ===================================================================
  // Broadcast register
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      bc_valid       <= 1'b0;
      bc_first       <= 1'b0;
      bc_last        <= 1'b0;
      bc_chip_valid  <= 1'b0;
      bc_param_valid <= 1'b0;
      bc_unload      <= 1'b0;
    end else begin
      bc_valid       <= in_bc_valid;
      bc_first       <= in_bc_first;
      bc_last        <= in_bc_last;
      bc_chip_valid  <= in_bc_chip_valid;
      bc_param_valid <= in_bc_param_valid;
      bc_unload      <= in_bc_unload;
    end
  end

  always_ff @(posedge clk) begin
    bc_sample     <= in_bc_sample;
    bc_chip       <= in_bc_chip;
    bc_param_sel  <= in_bc_param_sel;
    bc_param_data <= in_bc_param_data;
  end

  // ===================================================================
  // Compare node
  // ===================================================================

  logic               upper_held;
  logic               lower_held;
  logic [MAG_W-1:0]   upper_held_mag;
  logic [HYP_W-1:0]   upper_held_hyp;
  logic [MAG_W-1:0]   lower_held_mag;
  logic [HYP_W-1:0]   lower_held_hyp;

  logic               upper_present;
  logic               lower_present;
  logic [MAG_W-1:0]   upper_mag;
  logic [HYP_W-1:0]   upper_hyp;
  logic [MAG_W-1:0]   lower_mag;
  logic [HYP_W-1:0]   lower_hyp;
  logic               pair_fire;
  logic               lower_wins;

  logic               local_valid;
  logic [MAG_W-1:0]   local_mag;
  logic [HYP_W-1:0]   local_hyp;

  // Local pair, compared in the cycle that its later peak arrives. Tile
  // outputs are zero while not valid and a held peak is zero while not
  // held, so an OR forms each operand and no valid lies on the path.
`ifdef TFO_GRADE_FAST
  // The fast grade registers the tiles' peaks as they arrive, which takes
  // the wire from each tile off the compare. Zero while not valid, as the
  // tiles send them.
  logic             upper_peak_valid_q;
  logic             lower_peak_valid_q;
  logic [MAG_W-1:0] upper_peak_mag_q;
  logic [HYP_W-1:0] upper_peak_hyp_q;
  logic [MAG_W-1:0] lower_peak_mag_q;
  logic [HYP_W-1:0] lower_peak_hyp_q;

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      upper_peak_valid_q <= 1'b0;
      lower_peak_valid_q <= 1'b0;
      upper_peak_mag_q   <= '0;
      upper_peak_hyp_q   <= '0;
      lower_peak_mag_q   <= '0;
      lower_peak_hyp_q   <= '0;
    end else begin
      upper_peak_valid_q <= upper_peak_valid;
      lower_peak_valid_q <= lower_peak_valid;
      upper_peak_mag_q   <= upper_peak_mag;
      upper_peak_hyp_q   <= upper_peak_hyp;
      lower_peak_mag_q   <= lower_peak_mag;
      lower_peak_hyp_q   <= lower_peak_hyp;
    end
  end

  assign upper_present = upper_peak_valid_q | upper_held;
  assign lower_present = lower_peak_valid_q | lower_held;
  assign upper_mag     = upper_peak_mag_q | upper_held_mag;
  assign upper_hyp     = upper_peak_hyp_q | upper_held_hyp;
  assign lower_mag     = lower_peak_mag_q | lower_held_mag;
  assign lower_hyp     = lower_peak_hyp_q | lower_held_hyp;
`else
  assign upper_present = upper_peak_valid | upper_held;
  assign lower_present = lower_peak_valid | lower_held;
  assign upper_mag     = upper_peak_mag | upper_held_mag;
  assign upper_hyp     = upper_peak_hyp | upper_held_hyp;
  assign lower_mag     = lower_peak_mag | lower_held_mag;
  assign lower_hyp     = lower_peak_hyp | lower_held_hyp;
`endif
  assign pair_fire     = upper_present & lower_present;

  // Ties go to the lower h, held by the upper tile and then by this column
  assign lower_wins = lower_mag > upper_mag;

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      upper_held  <= 1'b0;
      lower_held  <= 1'b0;
      local_valid <= 1'b0;
    end else begin
      upper_held  <= upper_present & ~pair_fire;
      lower_held  <= lower_present & ~pair_fire;
      local_valid <= pair_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n || pair_fire) begin
      upper_held_mag <= '0;
      upper_held_hyp <= '0;
      lower_held_mag <= '0;
      lower_held_hyp <= '0;
    end else begin
      upper_held_mag <= upper_mag;
      upper_held_hyp <= upper_hyp;
      lower_held_mag <= lower_mag;
      lower_held_hyp <= lower_hyp;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_fire) begin
      local_mag <= lower_wins ? lower_mag : upper_mag;
      local_hyp <= lower_wins ? lower_hyp : upper_hyp;
    end
  end

  // East value against the local winner. The east value reaches a column
  // at least one cycle after its own tiles' peaks, so the registered local
  // winner adds no cycle to the chain. The east end has nothing to
  // compare and sends its winner on at once.
  if (EAST_END) begin : g_east_end

    assign west_peak_valid = local_valid;
    assign west_peak_mag   = local_mag;
    assign west_peak_hyp   = local_hyp;

  end else begin : g_chain

    logic               local_held;
    logic               east_held;
    logic [MAG_W-1:0]   east_held_mag;
    logic [HYP_W-1:0]   east_held_hyp;
    logic               local_present;
    logic               east_present;
    logic [MAG_W-1:0]   east_mag;
    logic [HYP_W-1:0]   east_hyp;
    logic               chain_fire;
    logic               arriving_wins;
    logic               held_wins;
    logic               east_wins;

    assign local_present = local_valid | local_held;
    assign east_present  = east_peak_valid | east_held;
    assign east_mag      = east_peak_valid ? east_peak_mag : east_held_mag;
    assign east_hyp      = east_peak_valid ? east_peak_hyp : east_held_hyp;
    assign chain_fire    = local_present & east_present;

    // Both east values are compared, so that the valid from the next
    // column selects a result bit and not the comparator's inputs
    assign arriving_wins = east_peak_mag > local_mag;
    assign held_wins     = east_held_mag > local_mag;
    assign east_wins     = east_peak_valid ? arriving_wins : held_wins;

    always_ff @(posedge clk) begin
      if (!rst_out_n) begin
        local_held      <= 1'b0;
        east_held       <= 1'b0;
        west_peak_valid <= 1'b0;
      end else begin
        local_held      <= local_present & ~chain_fire;
        east_held       <= east_present & ~chain_fire;
        west_peak_valid <= chain_fire;
      end
    end

    always_ff @(posedge clk) begin
      east_held_mag <= east_mag;
      east_held_hyp <= east_hyp;
    end

    always_ff @(posedge clk) begin
      if (chain_fire) begin
        west_peak_mag <= east_wins ? east_mag : local_mag;
        west_peak_hyp <= east_wins ? east_hyp : local_hyp;
      end
    end

  end

  // ===================================================================
  // Return bus merge
  // ===================================================================

  // Tile outputs are zero while not valid and the unload timing keeps
  // them apart, so a plain OR merges them
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      return_valid <= 1'b0;
      return_kind  <= 1'b0;
      return_tag   <= '0;
      return_data  <= '0;
    end else begin
      return_valid <= in_return_valid | upper_res_valid | lower_res_valid;
      return_kind  <= in_return_kind;
      return_tag   <= in_return_tag | upper_res_hyp | lower_res_hyp;
      return_data  <= in_return_data | upper_res_mag | lower_res_mag;
    end
  end

  // ===================================================================
  // Status toward the west
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      west_status <= '0;
    end else begin
      west_status <= east_status;
    end
  end

  // ===================================================================
  // BIST relay
  // ===================================================================

  // The functional reset is held during BIST, so the relay has none. It
  // follows the controller's own reset within four cycles.
  always_ff @(posedge clk) begin
    bist_select     <= in_bist_select;
    bist_ce         <= in_bist_ce;
    bist_we         <= in_bist_we;
    bist_addr       <= in_bist_addr;
    bist_data       <= in_bist_data;
    west_bist_error <= east_bist_error;
  end

endmodule
