// =====================================================================
// tfo_chip_delay.sv
// Reference chip delay line with lane taps
// =====================================================================

module tfo_chip_delay #(
  parameter int LANES = tfo_pkg::LANES
) (
  input  logic                   clk,

  // Stage flags from the tile control
  input  logic [3:0]             stage_valid,
  input  logic [2:0]             stage_first,

  input  logic [1:0]             code_next,
  input  logic [3:0]             chip,
  input  logic                   chip_present,

  output logic [LANES-1:0][3:0]  tap_level,
  output logic [LANES-1:0]       tap_present
`ifdef TFO_GRADE_FAST
  ,
  // Copies of the taps for the lanes of the second frequency
  output logic [LANES-1:0][3:0]  tap_level_copy,
  output logic [LANES-1:0]       tap_present_copy
`endif
);

  // The longest tap is (LANES - 1) x 8 samples back
  localparam int DEPTH = (LANES - 1) * 8 + 1;

  // Chip levels
  // Codes 0 to 3 stand for -3, -1, +1 and +3. Each of I and Q is carried
  // as {negative, triple} from here on, which is what the lanes select by.
  function automatic logic [1:0] level_of(input logic [1:0] code);
    return {!code[1], code[1] == code[0]};
  endfunction

  // Chip stages aligned with the rotator
  logic [3:0] level1;
  logic [3:0] level2;
  logic       present1;
  logic       present2;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      level1   <= {level_of(chip[3:2]), level_of(chip[1:0])};
      present1 <= chip_present;
    end
    if (stage_valid[1]) begin
      level2   <= level1;
      present2 <= present1;
    end
  end

  // Step code, carried with the first sample of each pass
  logic [1:0] code1;
  logic [1:0] code2;
  logic [1:0] code3;

  always_ff @(posedge clk) begin
    if (stage_first[0]) begin
      code1 <= code_next;
    end
    if (stage_first[1]) begin
      code2 <= code1;
    end
    if (stage_first[2]) begin
      code3 <= code2;
    end
  end

  // Delay line
  // The first sample of a pass marks every older entry absent, so that no
  // chip of the previous pass reaches a lane.
  logic [DEPTH-1:0][3:0] line_level;
  logic [DEPTH-1:0]      line_present;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      line_level[0]   <= level2;
      line_present[0] <= present2;
      for (int j = 1; j < DEPTH; j++) begin
        line_level[j]   <= line_level[j-1];
        line_present[j] <= line_present[j-1] && !stage_first[2];
      end
    end
  end

  // Lane taps at d x s
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      for (int d = 0; d < LANES; d++) begin
        case (code3)
          2'd0: begin
            tap_level[d]   <= line_level[d];
            tap_present[d] <= line_present[d];
          end
          2'd1: begin
            tap_level[d]   <= line_level[2*d];
            tap_present[d] <= line_present[2*d];
          end
          2'd2: begin
            tap_level[d]   <= line_level[4*d];
            tap_present[d] <= line_present[4*d];
          end
          default: begin
            tap_level[d]   <= line_level[8*d];
            tap_present[d] <= line_present[8*d];
          end
        endcase
      end
    end
  end

`ifdef TFO_GRADE_FAST
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      for (int d = 0; d < LANES; d++) begin
        case (code3)
          2'd0: begin
            tap_level_copy[d]   <= line_level[d];
            tap_present_copy[d] <= line_present[d];
          end
          2'd1: begin
            tap_level_copy[d]   <= line_level[2*d];
            tap_present_copy[d] <= line_present[2*d];
          end
          2'd2: begin
            tap_level_copy[d]   <= line_level[4*d];
            tap_present_copy[d] <= line_present[4*d];
          end
          default: begin
            tap_level_copy[d]   <= line_level[8*d];
            tap_present_copy[d] <= line_present[8*d];
          end
        endcase
      end
    end
  end
`endif

endmodule
