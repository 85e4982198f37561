// =====================================================================
// tfo_rotator.sv
// Phase accumulator, sine table and complex multiply
// =====================================================================

module tfo_rotator #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic [2:0]         tile_id,

  // Stage flags from the tile control
  input  logic [3:0]         stage_valid,
  input  logic               start,

  input  logic [15:0]        f0_next,
  input  logic [15:0]        fs_next,
`ifdef TFO_GRADE_FAST
  input  logic [15:0]        fs_scaled,
`endif
  input  logic [23:0]        sample,

  output logic signed [12:0] rotated_i,
  output logic signed [12:0] rotated_q,
  output logic signed [14:0] tripled_i,
  output logic signed [14:0] tripled_q
);

  // Quarter wave: round(2047 x sin(2 pi a / 256)) for a of 0 to 64
  function automatic logic [10:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:    return 11'd0;
      7'd1:    return 11'd50;
      7'd2:    return 11'd100;
      7'd3:    return 11'd151;
      7'd4:    return 11'd201;
      7'd5:    return 11'd251;
      7'd6:    return 11'd300;
      7'd7:    return 11'd350;
      7'd8:    return 11'd399;
      7'd9:    return 11'd449;
      7'd10:   return 11'd497;
      7'd11:   return 11'd546;
      7'd12:   return 11'd594;
      7'd13:   return 11'd642;
      7'd14:   return 11'd690;
      7'd15:   return 11'd737;
      7'd16:   return 11'd783;
      7'd17:   return 11'd830;
      7'd18:   return 11'd875;
      7'd19:   return 11'd920;
      7'd20:   return 11'd965;
      7'd21:   return 11'd1009;
      7'd22:   return 11'd1052;
      7'd23:   return 11'd1095;
      7'd24:   return 11'd1137;
      7'd25:   return 11'd1179;
      7'd26:   return 11'd1219;
      7'd27:   return 11'd1259;
      7'd28:   return 11'd1299;
      7'd29:   return 11'd1337;
      7'd30:   return 11'd1375;
      7'd31:   return 11'd1411;
      7'd32:   return 11'd1447;
      7'd33:   return 11'd1483;
      7'd34:   return 11'd1517;
      7'd35:   return 11'd1550;
      7'd36:   return 11'd1582;
      7'd37:   return 11'd1614;
      7'd38:   return 11'd1644;
      7'd39:   return 11'd1674;
      7'd40:   return 11'd1702;
      7'd41:   return 11'd1729;
      7'd42:   return 11'd1756;
      7'd43:   return 11'd1781;
      7'd44:   return 11'd1805;
      7'd45:   return 11'd1828;
      7'd46:   return 11'd1850;
      7'd47:   return 11'd1871;
      7'd48:   return 11'd1891;
      7'd49:   return 11'd1910;
      7'd50:   return 11'd1927;
      7'd51:   return 11'd1944;
      7'd52:   return 11'd1959;
      7'd53:   return 11'd1973;
      7'd54:   return 11'd1986;
      7'd55:   return 11'd1997;
      7'd56:   return 11'd2008;
      7'd57:   return 11'd2017;
      7'd58:   return 11'd2025;
      7'd59:   return 11'd2032;
      7'd60:   return 11'd2037;
      7'd61:   return 11'd2041;
      7'd62:   return 11'd2045;
      7'd63:   return 11'd2046;
      default: return 11'd2047;
    endcase
  endfunction

  // Full wave from the quarter table
  function automatic logic signed [11:0] sine_of(input logic [7:0] angle);
    logic [6:0]  index;
    logic [11:0] magnitude;
    index = angle[6] ? (7'd64 - {1'b0, angle[5:0]}) : {1'b0, angle[5:0]};
    magnitude = {1'b0, quarter_sine(index)};
    return angle[7] ? -magnitude : magnitude;
  endfunction

`ifdef TFO_GRADE_FAST
  // Frequency f0 + (2t + k) fs
  // The control forms (2t + k) fs when the word arrives, which the fast
  // grade's interface requires at least one cycle ahead of bc_first.
  logic [15:0] frequency;

  always_ff @(posedge clk) begin
    if (start) begin
      frequency <= f0_next + fs_scaled;
    end
  end

  // Stage 1: phase
  logic [15:0]        phase;
  logic signed [11:0] sample1_i;
  logic signed [11:0] sample1_q;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      phase     <= start ? 16'd0 : phase + frequency;
      sample1_i <= sample[11:0];
      sample1_q <= sample[23:12];
    end
  end

  // Stage 2: sine and cosine as magnitude and sign
  // Both halves of the quarter wave are looked up at once, so that no
  // subtraction stands ahead of the table.
  function automatic logic [10:0] wave_magnitude(input logic [7:0] angle);
    logic [10:0] rising;
    logic [10:0] falling;
    rising  = quarter_sine({1'b0, angle[5:0]});
    falling = quarter_sine(7'd64 - {1'b0, angle[5:0]});
    return angle[6] ? falling : rising;
  endfunction

  logic [7:0]         cosine_angle;
  logic [10:0]        cosine_magnitude;
  logic [10:0]        sine_magnitude;
  logic               cosine_negative;
  logic               sine_negative;
  logic signed [11:0] sample2_i;
  logic signed [11:0] sample2_q;

  assign cosine_angle = phase[15:8] + 8'd64;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      cosine_magnitude <= wave_magnitude(cosine_angle);
      sine_magnitude   <= wave_magnitude(phase[15:8]);
      cosine_negative  <= cosine_angle[7];
      sine_negative    <= phase[15];
      sample2_i        <= sample1_i;
      sample2_q        <= sample1_q;
    end
  end

  // Stage 3: the four products of the complex multiply
  // A product s x (-m) is formed as (~s) x m + m. The product I sin is
  // taken negated, so that both sums of stage 4 are additions.
  function automatic logic signed [22:0] signed_product(
    input logic signed [11:0] sample_value,
    input logic [10:0]        magnitude,
    input logic               negative
  );
    logic signed [11:0] operand;
    logic signed [11:0] factor;
    logic signed [22:0] product;
    operand = negative ? ~sample_value : sample_value;
    factor  = {1'b0, magnitude};
    product = operand * factor;
    return product + (negative ? 23'(magnitude) : 23'd0);
  endfunction

  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_qc;
  logic signed [22:0] product_is;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      product_ic <= signed_product(sample2_i, cosine_magnitude, cosine_negative);
      product_qs <= signed_product(sample2_q, sine_magnitude, sine_negative);
      product_qc <= signed_product(sample2_q, cosine_magnitude, cosine_negative);
      product_is <= signed_product(sample2_i, sine_magnitude, !sine_negative);
    end
  end

  // Stage 4: rotated sample and three times it for the lanes
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [14:0] wide_i;
  logic signed [14:0] wide_q;

  assign sum_i  = 24'(product_ic) + 24'(product_qs);
  assign sum_q  = 24'(product_qc) + 24'(product_is);
  assign wide_i = 15'(sum_i >>> 11);
  assign wide_q = 15'(sum_q >>> 11);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      rotated_i <= 13'(wide_i);
      rotated_q <= 13'(wide_q);
      tripled_i <= wide_i + (wide_i <<< 1);
      tripled_q <= wide_q + (wide_q <<< 1);
    end
  end

`else
  // Frequency f0 + (2t + k) fs
  // It is loaded with the first sample of a pass and first used by the
  // second, so the previous pass's samples still in the stages keep theirs.
  logic [3:0]  frequency_index;
  logic [15:0] frequency;

  assign frequency_index = {tile_id, 1'b0} + 4'(INDEX);

  always_ff @(posedge clk) begin
    if (start) begin
      frequency <= f0_next + 16'(frequency_index) * fs_next;
    end
  end

  // Stage 1: phase
  logic [15:0]        phase;
  logic signed [11:0] sample1_i;
  logic signed [11:0] sample1_q;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      phase     <= start ? 16'd0 : phase + frequency;
      sample1_i <= sample[11:0];
      sample1_q <= sample[23:12];
    end
  end

  // Stage 2: sine and cosine
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] sample2_i;
  logic signed [11:0] sample2_q;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      cosine    <= sine_of(phase[15:8] + 8'd64);
      sine      <= sine_of(phase[15:8]);
      sample2_i <= sample1_i;
      sample2_q <= sample1_q;
    end
  end

  // Stage 3: the four products of the complex multiply
  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_qc;
  logic signed [22:0] product_is;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      product_ic <= sample2_i * cosine;
      product_qs <= sample2_q * sine;
      product_qc <= sample2_q * cosine;
      product_is <= sample2_i * sine;
    end
  end

  // Stage 4: rotated sample and three times it for the lanes
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [14:0] wide_i;
  logic signed [14:0] wide_q;

  assign sum_i  = 24'(product_ic) + 24'(product_qs);
  assign sum_q  = 24'(product_qc) - 24'(product_is);
  assign wide_i = 15'(sum_i >>> 11);
  assign wide_q = 15'(sum_q >>> 11);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      rotated_i <= 13'(wide_i);
      rotated_q <= 13'(wide_q);
      tripled_i <= wide_i + (wide_i <<< 1);
      tripled_q <= wide_q + (wide_q <<< 1);
    end
  end

`endif

endmodule
