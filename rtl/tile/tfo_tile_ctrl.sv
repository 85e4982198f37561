// =====================================================================
// tfo_tile_ctrl.sv
// Tile pass control, parameters, ranking steps and unload
// =====================================================================

module tfo_tile_ctrl #(
  parameter  int LANES   = tfo_pkg::LANES,
  localparam int RESULTS = 2 * LANES,
  localparam int GROUPS  = (RESULTS + 3) / 4,
  localparam int INDEX_W = (GROUPS > 4) ? 5 : 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Port registers
  input  logic                    port_valid,
  input  logic                    valid,
  input  logic                    first,
  input  logic                    last,
  input  logic                    param_valid,
  input  logic [1:0]              param_sel,
  input  logic [15:0]             param_data,
  input  logic                    unload,
  input  logic [2:0]              tile_id,

  // Parameters of the pass that starts
  output logic [15:0]             f0_next,
  output logic [15:0]             fs_next,
  output logic [1:0]              code_next,
`ifdef TFO_GRADE_FAST
  output logic [1:0][15:0]        fs_scaled,
`endif

  // Sample pipeline, stage 0 is the input register
  output logic [5:0]              stage_valid,
  output logic [2:0]              stage_first,
  output logic                    lane_first,
  output logic                    lane_last,

  // Magnitude and ranking steps
  output logic [GROUPS-1:0]       square_select,
  output logic                    sum_load,
  output logic [GROUPS-1:0]       rank_select,
  output logic                    rank_merge,
  output logic                    rank_update,
  output logic                    rank_restart,
  output logic                    peak_strobe,

  // Unload
  output logic                    unload_strobe,
  output logic [INDEX_W-1:0]      unload_index,

  output logic                    tile_enable
);

  // Longest wait is 2 x LANES x 7 cycles
  localparam int WAIT_W = (RESULTS * 7 > 127) ? 8 : 7;

  // Parameter shadows
  logic [15:0] f0_shadow;
  logic [15:0] fs_shadow;
  logic [1:0]  code_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f0_shadow   <= '0;
      fs_shadow   <= '0;
      code_shadow <= '0;
    end else if (param_valid) begin
      case (param_sel)
        2'd0:    f0_shadow   <= param_data;
        2'd1:    fs_shadow   <= param_data;
        2'd2:    code_shadow <= param_data[1:0];
        default: ;
      endcase
    end
  end

`ifdef TFO_GRADE_FAST
  // Frequency step times each rotator's index 2t + k, formed as the word
  // arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_scaled <= '0;
    end else if (param_valid && param_sel == 2'd1) begin
      fs_scaled[0] <= 16'({tile_id, 1'b0}) * param_data;
      fs_scaled[1] <= 16'({tile_id, 1'b1}) * param_data;
    end
  end
`endif

  // A word that arrives with bc_first still belongs to that pass
  assign f0_next   = (param_valid && param_sel == 2'd0) ? param_data : f0_shadow;
  assign fs_next   = (param_valid && param_sel == 2'd1) ? param_data : fs_shadow;
  assign code_next = (param_valid && param_sel == 2'd2) ? param_data[1:0] : code_shadow;

  // Pass framing
  // Samples outside a pass, such as the rest of one cut by a reset, are dropped.
  logic pass_open;
  logic sample_valid;

  assign sample_valid = valid && (first || pass_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (sample_valid) begin
      pass_open <= !last;
    end
  end

  // Stage flags
  logic       start;
  logic       finish;
  logic [5:1] valid_pipe;
  logic [5:1] first_pipe;
  logic [5:1] last_pipe;

  assign start  = sample_valid && first;
  assign finish = sample_valid && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], sample_valid};
      first_pipe <= {first_pipe[4:1], start};
      last_pipe  <= {last_pipe[4:1], finish};
    end
  end

  assign stage_valid = {valid_pipe, sample_valid};
  assign stage_first = {first_pipe[2:1], start};
`ifdef TFO_GRADE_FAST
  // Each lane registers its own copy of these two
  assign lane_first  = first_pipe[4];
  assign lane_last   = last_pipe[4];
`else
  assign lane_first  = first_pipe[5];
  assign lane_last   = last_pipe[5];
`endif

  // Ranking steps
  // Bit j of the step register is set j cycles after the snapshots were
  // taken. Group g is squared at step g, summed at g + 1, written and
  // paired at g + 2, merged at g + 3 and ranked at g + 4.
  localparam int RANK_STEPS = GROUPS + 4;

  logic                snapshot_taken;
  logic [RANK_STEPS:0] rank_step;

  assign snapshot_taken = last_pipe[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_step <= '0;
    end else begin
      rank_step <= {rank_step[RANK_STEPS-1:0], snapshot_taken};
    end
  end

`ifdef TFO_GRADE_FAST
  // The fast grade selects group g at step g, squares it at g + 1, sums
  // at g + 2, and writes it and takes its best at g + 3 in one step.
  assign square_select = rank_step[GROUPS-1:0];
  assign sum_load      = |rank_step[GROUPS+1:2];
  assign rank_select   = rank_step[GROUPS+2:3];
  assign rank_merge    = 1'b0;
`else
  assign square_select = rank_step[GROUPS-1:0];
  assign sum_load      = |rank_step[GROUPS:1];
  assign rank_select   = rank_step[GROUPS+1:2];
  assign rank_merge    = |rank_step[GROUPS+2:3];
`endif
  assign rank_update   = |rank_step[GROUPS+3:4];
  assign rank_restart  = rank_step[4];
  assign peak_strobe   = rank_step[RANK_STEPS];

  // Unload turn
  // Each tile waits for the results of every tile before it.
  logic              unload_pending;
  logic [WAIT_W-1:0] unload_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_pending <= 1'b0;
      unload_wait    <= '0;
      unload_index   <= '0;
    end else if (unload) begin
      unload_pending <= 1'b1;
      unload_wait    <= WAIT_W'(RESULTS) * WAIT_W'(tile_id);
      unload_index   <= '0;
    end else if (unload_pending) begin
      if (unload_wait != '0) begin
        unload_wait <= unload_wait - WAIT_W'(1);
      end else begin
        unload_index <= unload_index + INDEX_W'(1);
        if (unload_index == INDEX_W'(RESULTS - 1)) begin
          unload_pending <= 1'b0;
        end
      end
    end
  end

  assign unload_strobe = unload_pending && unload_wait == '0;

  // Datapath clock enable
  // The enable is a register, so it takes bc_valid straight from the port
  // to have the gate open by the time the sample leaves the input register.
  // Reset opens the gate, so that no start state can keep it shut.
  logic rank_clocked;

  assign rank_clocked = |rank_step[GROUPS+2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= 1'b1;
    end else begin
      tile_enable <= port_valid || (|stage_valid[2:0]) || snapshot_taken || rank_clocked;
    end
  end

endmodule
