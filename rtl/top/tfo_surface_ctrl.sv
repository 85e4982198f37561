// =====================================================================
// tfo_surface_ctrl.sv
// Surface writes from the return bus and dump reads
// =====================================================================

module tfo_surface_ctrl
  import tfo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Return bus, east end
  input  logic                  return_valid,
  input  logic                  return_kind,
  input  logic [HYP_W-1:0]      return_tag,
  input  logic [MAG_W-1:0]      return_data,

  // Job summaries
  output logic                  summary_valid,
  output logic                  summary_bank,
  output logic                  summary_dump,
  output logic [3:0]            summary_index,
  output logic [MAG_W-1:0]      summary_data,

  // Dump reads
  input  logic                  dump_read,
  input  logic                  dump_bank,
  input  logic [7:0]            dump_addr,

  // Surface macros
  output logic [1:0]            sram_ce,
  output logic [1:0]            sram_we,
  output logic [1:0][7:0]       sram_addr,
  output logic [1:0][127:0]     sram_write_data
);

  logic               marker;
  logic               result;
  logic               result_bank;
  logic [3:0]         result_pass;
  logic [3:0]         result_frequency;
  logic [3:0]         result_delay;
  logic [HYP_W-1:0]   result_h;
  logic [7:0]         result_word;
  logic [7:0]         result_slot;
  logic [127:0]       gather;
  logic               write_pending;
  logic               write_bank;
  logic [7:0]         write_addr;

  // ===================================================================
  // Bus words
  // ===================================================================

  assign marker = return_valid & return_kind & ~return_tag[7];
  assign result = return_valid & ~return_kind;

  // Each pass marker names the bank and pass of the results behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_bank <= 1'b0;
      result_pass <= '0;
    end else if (marker) begin
      result_bank <= return_tag[6];
      result_pass <= return_tag[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
    end else begin
      summary_valid <= return_valid & return_kind & return_tag[7];
    end
  end

  always_ff @(posedge clk) begin
    summary_bank  <= return_tag[6];
    summary_dump  <= return_tag[5];
    summary_index <= return_tag[3:0];
    summary_data  <= return_data;
  end

  // ===================================================================
  // Result packing
  // ===================================================================

  // The frequency index of a hypothesis {tile, k, d} is {tile, k}
  assign result_frequency = return_tag[7:4];
  assign result_delay     = return_tag[3:0];
  assign result_h         = HYP_W'(result_frequency * LANES) + HYP_W'(result_delay);
  assign result_word      = 8'(result_pass * SURF_WORDS) + 8'(result_h / SURF_PER_WORD);
  assign result_slot      = 8'(result_h % SURF_PER_WORD);

  // Results arrive in h order, one a cycle, so a word is written when
  // its last slot is filled
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SURF_PER_WORD; slot++) begin
      if (result && result_slot == 8'(slot)) begin
        gather[slot*SURF_MAG_W +: SURF_MAG_W] <= return_data[MAG_W-1 -: SURF_MAG_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= result && result_slot == 8'(SURF_PER_WORD - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      write_bank <= result_bank;
      write_addr <= result_word;
    end
  end

  // ===================================================================
  // Macro access
  // ===================================================================

  // A bank being dumped is never written, so the ports do not meet
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sram_ce[bank]         = (write_pending && write_bank == bank[0]) || (dump_read && dump_bank == bank[0]);
      sram_we[bank]         = write_pending && write_bank == bank[0];
      sram_addr[bank]       = sram_we[bank] ? write_addr : dump_addr;
      sram_write_data[bank] = gather;
    end
  end

endmodule
