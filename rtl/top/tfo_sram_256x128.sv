// =====================================================================
// tfo_sram_256x128.sv
// Reference and surface macro with BIST access
// =====================================================================

module tfo_sram_256x128 (
  input  logic         clk,

  // Functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  // BIST port
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_error
);

  localparam int BITS = 128;

  logic            bist_select_q;
  logic            bist_ce_q;
  logic            bist_we_q;
  logic [7:0]      bist_addr_q;
  logic            bist_data_q;

  logic            macro_ce;
  logic            macro_we;
  logic [7:0]      macro_addr;
  logic [BITS-1:0] macro_write_data;
  logic [BITS-1:0] macro_read_data;

  logic            read_pending;
  logic            bist_read_pending;
  logic            bist_expect_pending;
  logic            bist_check;
  logic            bist_expect;

  // BIST command register
  always_ff @(posedge clk) begin
    bist_select_q <= bist_select;
    bist_ce_q     <= bist_ce;
    bist_we_q     <= bist_we;
    bist_addr_q   <= bist_addr;
    bist_data_q   <= bist_data;
  end

  // Access mux
  assign macro_ce         = bist_select_q ? bist_ce_q : ce;
  assign macro_we         = bist_select_q ? bist_we_q : we;
  assign macro_addr       = bist_select_q ? bist_addr_q : addr;
  assign macro_write_data = bist_select_q ? {BITS{bist_data_q}} : write_data;

  fakeram_256x128 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_pending <= macro_ce & ~macro_we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

  // BIST compare
  always_ff @(posedge clk) begin
    bist_read_pending   <= bist_select_q & bist_ce_q & ~bist_we_q;
    bist_expect_pending <= bist_data_q;
    bist_check          <= bist_read_pending;
    bist_expect         <= bist_expect_pending;
    bist_error          <= bist_check & (read_data != {BITS{bist_expect}});
  end

endmodule
