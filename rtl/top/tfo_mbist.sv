// =====================================================================
// tfo_mbist.sv
// March C- controller for the five SRAMs
// =====================================================================

module tfo_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // Mode and start
  input  logic        mbist_enable,
  input  logic        mbist_start,

  // Commands to every wrapper, through the spine to the surfaces
  output logic        bist_select,
  output logic        bist_ce,
  output logic        bist_ce_small,
  output logic        bist_we,
  output logic [10:0] bist_addr,
  output logic        bist_data,
  input  logic [4:0]  bist_error,

  // Result
  output logic        mbist_done,
  output logic [4:0]  mbist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  localparam logic [10:0] LAST_ADDRESS = 11'd2047;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;

  // A surface read passes 12 registers between the command register and
  // the fail flags (four spine stages each way, the wrapper's command,
  // the macro, the read data and the error), so the drain waits 16
  localparam logic [4:0]  DRAIN_CYCLES = 5'd16;

  state_t      state;
  logic        start_sync;
  logic        start_seen;
  logic        start_edge;
  logic [2:0]  element;
  logic [10:0] address;
  logic        second_op;
  logic        two_ops;
  logic        descending;
  logic        next_descending;
  logic        op_read;
  logic        read_value;
  logic        write_value;
  logic        element_end;
  logic [4:0]  drain_count;
  logic [4:0]  fail_flags;

  // ===================================================================
  // Start
  // ===================================================================

  tfo_sync u_start_sync (
    .clk      (clk),
    .async_in (mbist_start),
    .sync_out (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign start_edge = mbist_enable & start_sync & ~start_seen;

  // ===================================================================
  // March C- elements
  // ===================================================================

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops         = element != 3'd0 && element != LAST_ELEMENT;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign op_read         = element != 3'd0 && !second_op;
  assign read_value      = element == 3'd2 || element == 3'd4;
  assign write_value     = element == 3'd1 || element == 3'd3;
  assign element_end     = (two_ops ? second_op : 1'b1) && address == (descending ? 11'd0 : LAST_ADDRESS);

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_enable) begin
      state <= IDLE;
    end else if (start_edge) begin
      state <= RUN;
    end else if (state == RUN && element_end && element == LAST_ELEMENT) begin
      state <= DRAIN;
    end else if (state == DRAIN && drain_count == DRAIN_CYCLES) begin
      state <= DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (state != RUN || start_edge) begin
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (element_end) begin
        element <= element + 3'd1;
        address <= next_descending ? LAST_ADDRESS : 11'd0;
      end else if (descending) begin
        address <= address - 11'd1;
      end else begin
        address <= address + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // ===================================================================
  // Commands
  // ===================================================================

  // The small memories see the first 256 addresses of every element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select   <= 1'b0;
      bist_ce       <= 1'b0;
      bist_ce_small <= 1'b0;
      bist_we       <= 1'b0;
    end else begin
      bist_select   <= mbist_enable;
      bist_ce       <= state == RUN && !start_edge;
      bist_ce_small <= state == RUN && !start_edge && address[10:8] == 3'd0;
      bist_we       <= !op_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= op_read ? read_value : write_value;
  end

  // ===================================================================
  // Result
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_enable || start_edge) begin
      fail_flags <= '0;
    end else if (state == RUN || state == DRAIN) begin
      fail_flags <= fail_flags | bist_error;
    end
  end

  // Port registers, with nothing between them and the west-edge ports
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_enable || start_edge) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= state == DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= fail_flags;
    end
  end

endmodule
