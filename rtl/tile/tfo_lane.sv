// =====================================================================
// tfo_lane.sv
// One delay lane: chip term, accumulator and snapshot
// =====================================================================

module tfo_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Stage flags from the tile control
  input  logic [5:3]         stage_valid,
  input  logic               stage_first,
  input  logic               stage_last,

  // Rotated sample of this lane's frequency
  input  logic signed [12:0] rotated_i,
  input  logic signed [12:0] rotated_q,
  input  logic signed [14:0] tripled_i,
  input  logic signed [14:0] tripled_q,

  // Chip level at this lane's delay
  input  logic [3:0]         level,
  input  logic               chip_present,

  output logic signed [15:0] snapshot_i,
  output logic signed [15:0] snapshot_q
);

  // Lane clock gate
  // The term loads in stage 4 and the accumulator in stage 5, so the
  // enable is taken one stage earlier from each.
  logic clock_enable;
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= stage_valid[3] || stage_valid[4];
    end
  end

`ifdef TFO_GRADE_FAST
  // The pass flags arrive a stage early and are registered here, which
  // keeps their fan-out inside the lane
  logic pass_first;
  logic pass_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_first <= 1'b0;
      pass_last  <= 1'b0;
    end else begin
      pass_first <= stage_first;
      pass_last  <= stage_last;
    end
  end
`endif

  tfo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Sample times a chip level
  // A negative level inverts the operand here and adds its one in the
  // term sum.
  function automatic logic [15:0] level_operand(
    input logic signed [12:0] single,
    input logic signed [14:0] triple,
    input logic               use_triple,
    input logic               invert
  );
    logic [15:0] magnitude;
    magnitude = use_triple ? 16'(triple) : 16'(single);
    return invert ? ~magnitude : magnitude;
  endfunction

  logic        triple_i;
  logic        triple_q;
  logic        negative_i;
  logic        negative_q;
  logic [15:0] operand_ii;
  logic [15:0] operand_qq;
  logic [15:0] operand_qi;
  logic [15:0] operand_iq;
  logic [15:0] term_sum_i;
  logic [15:0] term_sum_q;

  assign {negative_q, triple_q, negative_i, triple_i} = level;

  // AI term rI cI + rQ cQ, AQ term rQ cI - rI cQ
  assign operand_ii = level_operand(rotated_i, tripled_i, triple_i, negative_i);
  assign operand_qq = level_operand(rotated_q, tripled_q, triple_q, negative_q);
  assign operand_qi = level_operand(rotated_q, tripled_q, triple_i, negative_i);
  assign operand_iq = level_operand(rotated_i, tripled_i, triple_q, !negative_q);

  assign term_sum_i = operand_ii + operand_qq + 16'(negative_i) + 16'(negative_q);
  assign term_sum_q = operand_qi + operand_iq + 16'(negative_i) + 16'(!negative_q);

  // Term
  logic signed [15:0] term_i;
  logic signed [15:0] term_q;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[4]) begin
      term_i <= chip_present ? term_sum_i : 16'd0;
      term_q <= chip_present ? term_sum_q : 16'd0;
    end
  end

  // Accumulator
  // The first sample of a pass loads its term and the last one's sum is
  // kept for the squarers, so that passes follow each other without a gap.
  localparam int ACC_W = tfo_pkg::ACC_W;

  logic signed [ACC_W-1:0] accumulator_i;
  logic signed [ACC_W-1:0] accumulator_q;
  logic signed [ACC_W-1:0] sum_i;
  logic signed [ACC_W-1:0] sum_q;
  logic signed [ACC_W-1:0] next_i;
  logic signed [ACC_W-1:0] next_q;

  // The first-sample select comes after the adder, to keep its wide
  // fan-out off the carry path.
  assign sum_i  = accumulator_i + ACC_W'(term_i);
  assign sum_q  = accumulator_q + ACC_W'(term_q);
`ifdef TFO_GRADE_FAST
  assign next_i = pass_first ? ACC_W'(term_i) : sum_i;
  assign next_q = pass_first ? ACC_W'(term_q) : sum_q;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[5]) begin
      accumulator_i <= next_i;
      accumulator_q <= next_q;
    end
    if (stage_valid[5] && pass_last) begin
      snapshot_i <= next_i[ACC_W-1 -: 16];
      snapshot_q <= next_q[ACC_W-1 -: 16];
    end
  end
`else
  assign next_i = stage_first ? ACC_W'(term_i) : sum_i;
  assign next_q = stage_first ? ACC_W'(term_q) : sum_q;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[5]) begin
      accumulator_i <= next_i;
      accumulator_q <= next_q;
    end
    if (stage_valid[5] && stage_last) begin
      snapshot_i <= next_i[ACC_W-1 -: 16];
      snapshot_q <= next_q[ACC_W-1 -: 16];
    end
  end
`endif

endmodule
