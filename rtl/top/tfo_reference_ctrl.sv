// =====================================================================
// tfo_reference_ctrl.sv
// Reference chip stream and write arbitration
// =====================================================================

module tfo_reference_ctrl
  import tfo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Pass reads
  input  logic             read_valid,
  input  logic             read_first,
  input  logic [1:0]       pass_user,
  input  logic [TAU_W-1:0] pass_tau0,

  // Chip of each read, two cycles later
  output logic [3:0]       chip,
  output logic             chip_valid,

  // Writes from the decoder
  input  logic             write_valid,
  input  logic [7:0]       write_addr,
  input  logic [127:0]     write_data,
  output logic             write_ready,

  // Reference macro
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [127:0]     sram_write_data,
  input  logic [127:0]     sram_read_data
);

  localparam int INDEX_W = TAU_W + 1;

  logic [INDEX_W-1:0] chip_index;
  logic [INDEX_W-1:0] current_index;
  logic               chip_present;
  logic               word_read;
  logic [1:0]         present_delay;
  logic [4:0]         select_first;
  logic [4:0]         select_second;

  // ===================================================================
  // Chip index
  // ===================================================================

  // Sample n carries chip n - tau0, absent outside chips 0 to 2047
  assign current_index = read_first ? -{1'b0, pass_tau0} : chip_index;
  assign chip_present  = read_valid && current_index[INDEX_W-1:11] == '0;
  assign word_read     = chip_present && current_index[4:0] == 5'd0;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      chip_index <= current_index + INDEX_W'(1);
    end
  end

  // ===================================================================
  // Macro access
  // ===================================================================

  // A pass reads one word in 32 cycles and goes first, so a write waits
  // at most one cycle
  assign write_ready     = ~word_read;
  assign sram_ce         = word_read | write_valid;
  assign sram_we         = ~word_read & write_valid;
  assign sram_addr       = word_read ? {pass_user, current_index[10:5]} : write_addr;
  assign sram_write_data = write_data;

  // ===================================================================
  // Chip select
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_delay <= '0;
    end else begin
      present_delay <= {present_delay[0], chip_present};
    end
  end

  always_ff @(posedge clk) begin
    select_first  <= current_index[4:0];
    select_second <= select_first;
  end

  assign chip_valid = present_delay[1];
  assign chip       = present_delay[1] ? sram_read_data[4*select_second +: 4] : 4'd0;

endmodule
