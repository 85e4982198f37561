// =====================================================================
// tfo_result_tx.sv
// Estimate packets and surface dumps on m_axis
// =====================================================================

module tfo_result_tx
  import tfo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Job summaries
  input  logic                  summary_valid,
  input  logic                  summary_bank,
  input  logic                  summary_dump,
  input  logic [3:0]            summary_index,
  input  logic [MAG_W-1:0]      summary_data,

  // Dump reads, data two cycles later
  output logic                  dump_read,
  output logic                  dump_bank,
  output logic [7:0]            dump_addr,
  input  logic [1:0][127:0]     surface_read_data,

  // Result stream
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tlast,

  // Bank release and stall, toward the refinement controller
  output logic [2:0]            status
);

  typedef enum logic [2:0] {
    IDLE,
    ESTIMATE,
    DUMP_HEADER,
    DUMP_READ,
    DUMP_WAIT,
    DUMP_LOW,
    DUMP_HIGH,
    FINISH
  } state_t;

  localparam logic [7:0] DUMP_TYPE = 8'hD5;

  state_t            state;
  logic [MAG_W-1:0]  slot_word [2][10];
  logic [1:0]        slot_ready;
  logic [1:0]        slot_dump;
  logic              slot;
  logic [2:0]        estimate_word;
  logic [7:0]        surface_word;
  logic [7:0]        surface_last;
  logic [3:0]        coarse_count;
  logic [127:0]      surface_data;
  logic              output_free;
  logic [1:0]        release_bank;
  logic [63:0]       estimate_data;

  // ===================================================================
  // Summary slots, one per surface bank
  // ===================================================================

  always_ff @(posedge clk) begin
    if (summary_valid) begin
      slot_word[summary_bank][summary_index] <= summary_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (summary_valid && summary_bank == bank[0] && summary_index == 4'd9) begin
          slot_ready[bank] <= 1'b1;
        end else if (state == FINISH && slot == bank[0]) begin
          slot_ready[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (summary_valid && summary_index == 4'd9) begin
      slot_dump[summary_bank] <= summary_dump;
    end
  end

  // ===================================================================
  // Packet sequence
  // ===================================================================

`ifdef TFO_GRADE_FAST
  // The fast grade takes each word into a skid register while the output
  // is stalled, so that m_axis_tready drives only the output registers
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  assign output_free  = ~skid_valid;
`else
  assign output_free  = ~m_axis_tvalid | m_axis_tready;
`endif
  assign coarse_count = slot_word[slot][1][13:10];
  assign surface_last = 8'(coarse_count * SURF_WORDS - 1);
  assign surface_data = surface_read_data[slot];

  // Estimates leave in job order, which is bank order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (slot_ready[slot]) begin
            state <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (output_free && estimate_word == 3'd4) begin
            state <= slot_dump[slot] ? DUMP_HEADER : FINISH;
          end
        end
        DUMP_HEADER: begin
          if (output_free) begin
            state <= DUMP_READ;
          end
        end
        DUMP_READ: begin
          state <= DUMP_WAIT;
        end
        DUMP_WAIT: begin
          state <= DUMP_LOW;
        end
        DUMP_LOW: begin
          if (output_free) begin
            state <= DUMP_HIGH;
          end
        end
        DUMP_HIGH: begin
          if (output_free) begin
            state <= (surface_word == surface_last) ? FINISH : DUMP_READ;
          end
        end
        FINISH: begin
          state <= IDLE;
          slot  <= ~slot;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      estimate_word <= '0;
    end else if (state == ESTIMATE && output_free) begin
      estimate_word <= estimate_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DUMP_HEADER) begin
      surface_word <= '0;
    end else if (state == DUMP_HIGH && output_free) begin
      surface_word <= surface_word + 8'd1;
    end
  end

  always_comb begin
    case (estimate_word)
      3'd0:    estimate_data = {slot_word[slot][1], slot_word[slot][0]};
      3'd1:    estimate_data = {slot_word[slot][3], slot_word[slot][2]};
      3'd2:    estimate_data = {slot_word[slot][5], slot_word[slot][4]};
      3'd3:    estimate_data = {slot_word[slot][7], slot_word[slot][6]};
      3'd4:    estimate_data = {slot_word[slot][9], slot_word[slot][8]};
      default: estimate_data = '0;
    endcase
  end

  // The read data stays in the wrapper's register until the next read,
  // which is issued only after both halves have left
  assign dump_read = state == DUMP_READ;
  assign dump_bank = slot;
  assign dump_addr = surface_word;

  // ===================================================================
  // Output register
  // ===================================================================

`ifdef TFO_GRADE_FAST
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic        output_drain;

  always_comb begin
    word_valid = 1'b1;
    word_last  = 1'b0;
    word_data  = '0;
    case (state)
      ESTIMATE: begin
        word_last = estimate_word == 3'd4;
        word_data = estimate_data;
      end
      DUMP_HEADER: begin
        word_data = {DUMP_TYPE, slot_word[slot][1][23:10], 42'd0};
      end
      DUMP_LOW: begin
        word_data = surface_data[63:0];
      end
      DUMP_HIGH: begin
        word_last = surface_word == surface_last;
        word_data = surface_data[127:64];
      end
      default: begin
        word_valid = 1'b0;
      end
    endcase
  end

  assign output_drain = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= '0;
      skid_valid    <= 1'b0;
    end else if (output_drain) begin
      m_axis_tvalid <= skid_valid | word_valid;
      m_axis_tlast  <= skid_valid ? skid_last : word_last;
      m_axis_tdata  <= skid_valid ? skid_data : (word_valid ? word_data : 64'd0);
      skid_valid    <= 1'b0;
    end else if (!skid_valid && word_valid) begin
      skid_valid    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_last <= word_last;
      skid_data <= word_data;
    end
  end

`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= '0;
    end else if (output_free) begin
      case (state)
        ESTIMATE: begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast  <= estimate_word == 3'd4;
          m_axis_tdata  <= estimate_data;
        end
        DUMP_HEADER: begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast  <= 1'b0;
          m_axis_tdata  <= {DUMP_TYPE, slot_word[slot][1][23:10], 42'd0};
        end
        DUMP_LOW: begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast  <= 1'b0;
          m_axis_tdata  <= surface_data[63:0];
        end
        DUMP_HIGH: begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast  <= surface_word == surface_last;
          m_axis_tdata  <= surface_data[127:64];
        end
        default: begin
          m_axis_tvalid <= 1'b0;
          m_axis_tlast  <= 1'b0;
          m_axis_tdata  <= '0;
        end
      endcase
    end
  end

`endif

  // ===================================================================
  // Status
  // ===================================================================

  always_comb begin
    release_bank       = '0;
    release_bank[slot] = state == FINISH;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {release_bank, m_axis_tvalid & ~m_axis_tready};
    end
  end

endmodule
