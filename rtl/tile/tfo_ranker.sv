// =====================================================================
// tfo_ranker.sv
// Best result of the pass and result register file
// =====================================================================

module tfo_ranker #(
  parameter  int LANES   = tfo_pkg::LANES,
  localparam int RESULTS = 2 * LANES,
  localparam int GROUPS  = (RESULTS + 3) / 4,
  localparam int INDEX_W = (GROUPS > 4) ? 5 : 4
) (
  input  logic                clk,

  // Steps from the tile control
  input  logic [GROUPS-1:0]   rank_select,
  input  logic                rank_merge,
  input  logic                rank_update,
  input  logic                rank_restart,

  input  logic [3:0][31:0]    magnitude,

  output logic [31:0]         best_magnitude,
  output logic [INDEX_W-1:0]  best_index,

  input  logic [INDEX_W-1:0]  read_index,
  output logic [31:0]         read_magnitude
);

  // Group being written, as a number
  logic [INDEX_W-3:0] group;

  always_comb begin
    group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (rank_select[g]) begin
        group = (INDEX_W-2)'(g);
      end
    end
  end

  // Result register file
  logic [RESULTS-1:0][31:0] results;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 4; p++) begin
        if (rank_select[g] && 4 * g + p < RESULTS) begin
          results[4*g+p] <= magnitude[p];
        end
      end
    end
  end

  assign read_magnitude = results[read_index];

  // In every compare below a later candidate replaces an earlier one only
  // when strictly larger, so ties keep the lower index.

`ifdef TFO_GRADE_FAST
  // Best of the group in one step
  // A candidate wins when it is larger than every earlier one and no
  // later one is larger, so exactly one wins and ties keep the lower index.
  logic [3:0][3:0]    larger;
  logic [3:0]         wins;
  logic [31:0]        winner_magnitude;
  logic [1:0]         winner;
  logic [31:0]        group_magnitude;
  logic [INDEX_W-1:0] group_index;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        larger[p][q] = magnitude[p] > magnitude[q];
      end
    end
    for (int p = 0; p < 4; p++) begin
      wins[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (q < p) begin
          wins[p] = wins[p] & larger[p][q];
        end else if (q > p) begin
          wins[p] = wins[p] & !larger[q][p];
        end
      end
    end
    winner_magnitude = '0;
    for (int p = 0; p < 4; p++) begin
      winner_magnitude = winner_magnitude | (magnitude[p] & {32{wins[p]}});
    end
    winner = {wins[3] | wins[2], wins[3] | wins[1]};
  end

  always_ff @(posedge clk) begin
    if (|rank_select) begin
      group_magnitude <= winner_magnitude;
      group_index     <= {group, winner};
    end
  end

`else
  // Pairs within the group
  logic               lower_second;
  logic               upper_second;
  logic [31:0]        lower_magnitude;
  logic [31:0]        upper_magnitude;
  logic               lower_choice;
  logic               upper_choice;
  logic [INDEX_W-3:0] pair_group;

  assign lower_second = magnitude[1] > magnitude[0];
  assign upper_second = magnitude[3] > magnitude[2];

  always_ff @(posedge clk) begin
    if (|rank_select) begin
      lower_magnitude <= lower_second ? magnitude[1] : magnitude[0];
      upper_magnitude <= upper_second ? magnitude[3] : magnitude[2];
      lower_choice    <= lower_second;
      upper_choice    <= upper_second;
      pair_group      <= group;
    end
  end

  // Best of the group
  logic               upper_wins;
  logic [31:0]        group_magnitude;
  logic [INDEX_W-1:0] group_index;

  assign upper_wins = upper_magnitude > lower_magnitude;

  always_ff @(posedge clk) begin
    if (rank_merge) begin
      group_magnitude <= upper_wins ? upper_magnitude : lower_magnitude;
      group_index     <= {pair_group, upper_wins, upper_wins ? upper_choice : lower_choice};
    end
  end

`endif

  // Best of the pass
  always_ff @(posedge clk) begin
    if (rank_update && (rank_restart || group_magnitude > best_magnitude)) begin
      best_magnitude <= group_magnitude;
      best_index     <= group_index;
    end
  end

endmodule
