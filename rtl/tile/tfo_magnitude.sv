// =====================================================================
// tfo_magnitude.sv
// Squares of the lane snapshots in four squarer pairs
// =====================================================================

module tfo_magnitude #(
  parameter  int LANES   = tfo_pkg::LANES,
  localparam int RESULTS = 2 * LANES,
  localparam int GROUPS  = (RESULTS + 3) / 4
) (
  input  logic                      clk,

  // Steps from the tile control
  input  logic [GROUPS-1:0]         square_select,
  input  logic                      sum_load,

  input  logic [RESULTS-1:0][15:0]  snapshot_i,
  input  logic [RESULTS-1:0][15:0]  snapshot_q,

  output logic [3:0][31:0]          magnitude
);

  // Snapshots padded to whole groups
  logic [4*GROUPS-1:0][15:0] padded_i;
  logic [4*GROUPS-1:0][15:0] padded_q;

  always_comb begin
    padded_i = '0;
    padded_q = '0;
    padded_i[RESULTS-1:0] = snapshot_i;
    padded_q[RESULTS-1:0] = snapshot_q;
  end

  // Group of four lanes for this step
  logic [3:0][15:0] operand_i;
  logic [3:0][15:0] operand_q;

  always_comb begin
    operand_i = '0;
    operand_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 4; p++) begin
        operand_i[p] = operand_i[p] | (padded_i[4*g+p] & {16{square_select[g]}});
        operand_q[p] = operand_q[p] | (padded_q[4*g+p] & {16{square_select[g]}});
      end
    end
  end

`ifdef TFO_GRADE_FAST
  // The group's snapshots are registered first, which keeps the select
  // and its fan-out off the squarers. The cross and lower products are
  // summed with the squares, so that the last stage adds two words.
  logic [3:0][15:0] selected_i;
  logic [3:0][15:0] selected_q;
  logic             square_load;

  always_ff @(posedge clk) begin
    square_load <= |square_select;
    if (|square_select) begin
      selected_i <= operand_i;
      selected_q <= operand_q;
    end
  end

  logic [3:0][15:0]        upper;
  logic [3:0][27:0]        lower;
  logic [3:0][17:0]        middle_sum;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      middle_sum[p] = cross_product(selected_i[p]) + cross_product(selected_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (square_load) begin
      for (int p = 0; p < 4; p++) begin
        upper[p] <= upper_square(selected_i[p][15:8]) + upper_square(selected_q[p][15:8]);
        lower[p] <= (28'(signed'(middle_sum[p])) <<< 9) + 28'(lower_square(selected_i[p][7:0]))
                    + 28'(lower_square(selected_q[p][7:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      for (int p = 0; p < 4; p++) begin
        magnitude[p] <= {upper[p], 16'd0} + 32'(signed'(lower[p]));
      end
    end
  end
`else
  // Each operand is split into a signed upper byte and an unsigned lower
  // byte, so that a square is (hh << 16) + (hl << 9) + ll over two stages.
  logic [3:0][15:0] upper;
  logic [3:0][17:0] middle;
  logic [3:0][16:0] lower;

  always_ff @(posedge clk) begin
    if (|square_select) begin
      for (int p = 0; p < 4; p++) begin
        upper[p]  <= upper_square(operand_i[p][15:8]) + upper_square(operand_q[p][15:8]);
        middle[p] <= cross_product(operand_i[p]) + cross_product(operand_q[p]);
        lower[p]  <= lower_square(operand_i[p][7:0]) + lower_square(operand_q[p][7:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      for (int p = 0; p < 4; p++) begin
        magnitude[p] <= {upper[p], 16'd0} + (32'(signed'(middle[p])) <<< 9) + 32'(lower[p]);
      end
    end
  end
`endif

  // Byte products
  function automatic logic [15:0] upper_square(input logic signed [7:0] high);
    logic signed [15:0] product;
    product = high * high;
    return product;
  endfunction

  function automatic logic signed [17:0] cross_product(input logic [15:0] value);
    logic signed [7:0]  high;
    logic signed [8:0]  low;
    logic signed [17:0] product;
    high    = value[15:8];
    low     = {1'b0, value[7:0]};
    product = high * low;
    return product;
  endfunction

  function automatic logic [16:0] lower_square(input logic [7:0] low);
    logic [16:0] product;
    product = low * low;
    return product;
  endfunction

endmodule
