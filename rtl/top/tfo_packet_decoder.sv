// =====================================================================
// tfo_packet_decoder.sv
// Ingress packet decoder and job descriptors
// =====================================================================

module tfo_packet_decoder
  import tfo_pkg::*;
#(
  parameter int STALL_DELAY = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Ingress FIFO
  input  logic                  in_valid,
  input  logic [31:0]           in_data,
  input  logic                  in_last,
  input  logic                  in_first,
  input  logic                  in_restart,
  input  logic [1:0]            in_cut_starts,
  input  logic [2:0]            in_queued_starts,
  output logic                  in_pop,

  // Job figures
  input  logic [31:0]           timestamp,
  input  logic [31:0]           stall_count,

  // Capture buffer fill
  input  logic                  fill_buffer,
  input  logic                  fill_free,
  output logic                  window_write_valid,
  output logic [10:0]           window_write_index,
  output logic [2*SAMPLE_W-1:0] window_write_sample,
  output logic                  window_accept,

  // Job descriptor of the buffer about to run
  input  logic                  job_buffer,
  output logic [1:0]            job_user,
  output logic [2:0]            job_coarse_m1,
  output logic [1:0]            job_fine,
  output logic [1:0]            job_coarse_step,
  output logic [1:0]            job_fine_step,
  output logic                  job_dump,
  output logic [10:0]           job_tau_base,
  output logic [FREQ_W-1:0]     job_f_base,
  output logic [FREQ_W-1:0]     job_f_step,
  output logic [FREQ_W-1:0]     job_f_step_fine,
  output logic [31:0]           job_write_ts,
  output logic [31:0]           job_write_stalls,

  // Reference writes
  output logic                  ref_write_valid,
  output logic [7:0]            ref_write_addr,
  output logic [127:0]          ref_write_data,
  input  logic                  ref_write_ready,

  // Dropped packets
  output logic [7:0]            dropped_count,
  input  logic                  dropped_take
);

  typedef enum logic [2:0] {
    HUNT,
    HEADER,
    REFERENCE,
    WINDOW_HEAD1,
    WINDOW_HEAD2,
    WINDOW_DATA,
    SKIP
  } state_t;

  localparam logic [3:0] TYPE_REFERENCE = 4'h1;
  localparam logic [3:0] TYPE_WINDOW    = 4'h2;

  state_t       state;
  logic         word_taken;
  logic         drop_event;
  logic         header_waiting;
  logic         restart_seen;
  logic         restart_first;
  logic         packet_cut;
  logic [3:0]   restart_drops;
  logic [3:0]   drop_add;
  logic [8:0]   dropped_sum;
  logic         header_window;
  logic         header_known;
  logic         window_open;
  logic         buffer_open;

  // Reference packet
  logic [1:0]   ref_user;
  logic [5:0]   ref_first_word;
  logic [5:0]   ref_last_index;
  logic [5:0]   ref_word_index;
  logic [1:0]   ref_quarter;
  logic [95:0]  ref_gather;
  logic         ref_word_done;
  logic         ref_packet_done;

  // Window packet
  logic [1:0]   group_phase;
  logic [10:0]  sample_index;
  logic [23:0]  sample_carry;
  logic         last_group;
  logic         sample_ready;
  logic [23:0]  sample_value;
  logic         accept_now;

  // Descriptors, one per capture buffer
  logic [1:0]        descriptor_user         [2];
  logic [2:0]        descriptor_coarse_m1    [2];
  logic [1:0]        descriptor_fine         [2];
  logic [1:0]        descriptor_coarse_step  [2];
  logic [1:0]        descriptor_fine_step    [2];
  logic              descriptor_dump         [2];
  logic [10:0]       descriptor_tau_base     [2];
  logic [FREQ_W-1:0] descriptor_f_base       [2];
  logic [FREQ_W-1:0] descriptor_f_step       [2];
  logic [FREQ_W-1:0] descriptor_f_step_fine  [2];
  logic [31:0]       descriptor_write_ts     [2];
  logic [31:0]       descriptor_write_stalls [2];

  logic [STALL_DELAY:0] accept_delay;

  // ===================================================================
  // Word handshake
  // ===================================================================

  always_comb begin
    in_pop = 1'b0;
    case (state)
      HUNT:         in_pop = in_valid & ~in_first;
      HEADER:       in_pop = in_valid & (header_window ? (in_last | buffer_open) : 1'b1);
      REFERENCE:    in_pop = in_valid & ~ref_write_valid;
      WINDOW_HEAD1: in_pop = in_valid;
      WINDOW_HEAD2: in_pop = in_valid;
      WINDOW_DATA:  in_pop = in_valid & (group_phase != 2'd3);
      SKIP:         in_pop = in_valid;
      default:      in_pop = 1'b0;
    endcase
  end

  assign header_window   = in_data[31:28] == TYPE_WINDOW;
  assign header_known    = header_window | (in_data[31:28] == TYPE_REFERENCE);
  assign word_taken      = in_pop & ~in_restart;
  assign window_open     = state == HEADER && word_taken && header_window && !in_last;
  assign ref_word_done   = ref_quarter == 2'd3;
  assign ref_packet_done = ref_word_done & (ref_word_index == ref_last_index);
  assign last_group      = sample_index[10:2] == 9'h1FF;

  // ===================================================================
  // Packet state
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
    end else if (in_restart) begin
      state <= HUNT;
    end else begin
      case (state)
        HUNT: begin
          if (in_valid && in_first) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (word_taken && !in_last) begin
            case (in_data[31:28])
              TYPE_REFERENCE: state <= REFERENCE;
              TYPE_WINDOW:    state <= WINDOW_HEAD1;
              default:        state <= SKIP;
            endcase
          end
        end
        REFERENCE: begin
          if (word_taken) begin
            if (in_last) begin
              state <= HEADER;
            end else if (ref_packet_done) begin
              state <= SKIP;
            end
          end
        end
        WINDOW_HEAD1: begin
          if (word_taken) begin
            state <= in_last ? HEADER : WINDOW_HEAD2;
          end
        end
        WINDOW_HEAD2: begin
          if (word_taken) begin
            state <= in_last ? HEADER : WINDOW_DATA;
          end
        end
        WINDOW_DATA: begin
          if (group_phase == 2'd3) begin
            if (last_group) begin
              state <= HEADER;
            end
          end else if (word_taken) begin
            if (group_phase == 2'd2 && last_group) begin
              state <= in_last ? WINDOW_DATA : SKIP;
            end else if (in_last) begin
              state <= HEADER;
            end
          end
        end
        SKIP: begin
          if (word_taken && in_last) begin
            state <= HEADER;
          end
        end
        default: state <= HUNT;
      endcase
    end
  end

  // ===================================================================
  // Dropped packets
  // ===================================================================

  // A packet counts as dropped once its header has been read and the
  // packet is then cut short, too long or of an unknown type
  always_comb begin
    drop_event = 1'b0;
    if (word_taken) begin
      case (state)
        HEADER:       drop_event = in_last | ~header_known;
        REFERENCE:    drop_event = in_last ? ~ref_packet_done : ref_packet_done;
        WINDOW_HEAD1: drop_event = in_last;
        WINDOW_HEAD2: drop_event = in_last;
        WINDOW_DATA:  drop_event = (group_phase == 2'd2 && last_group) ? ~in_last : in_last;
        default:      drop_event = 1'b0;
      endcase
    end
  end

  // A header left unread at the head of the FIFO, counted if a restart
  // discards it. The FIFO's valid is already low in the restart cycle,
  // so the header is remembered from the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting <= 1'b0;
    end else begin
      header_waiting <= in_valid && in_first && !in_pop && !in_restart;
    end
  end

  // Restart count
  // The first restart cycle counts every packet that the FIFO held: the
  // one being read, a header waiting at the head, the headers queued
  // behind it, and those among the words that the FIFO took after
  // s_axis_aresetn fell and never published. The FIFO's two counts are
  // stable from before the restart is seen until it ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_seen <= 1'b1;
    end else begin
      restart_seen <= in_restart;
    end
  end

  assign restart_first = in_restart & ~restart_seen;
  assign packet_cut    = state inside {REFERENCE, WINDOW_HEAD1, WINDOW_HEAD2, WINDOW_DATA};
  assign restart_drops = {3'd0, packet_cut} + {3'd0, header_waiting} + {1'd0, in_queued_starts}
                       + {2'd0, in_cut_starts};
  assign drop_add      = restart_first ? restart_drops : {3'd0, drop_event};
  assign dropped_sum   = (dropped_take ? 9'd0 : {1'b0, dropped_count}) + {5'd0, drop_add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (dropped_sum[8]) begin
      dropped_count <= 8'hFF;
    end else begin
      dropped_count <= dropped_sum[7:0];
    end
  end

  // ===================================================================
  // Reference load
  // ===================================================================

  always_ff @(posedge clk) begin
    if (state == HEADER && word_taken) begin
      ref_user       <= in_data[27:26];
      ref_first_word <= in_data[21:16];
      ref_last_index <= in_data[13:8];
      ref_word_index <= '0;
      ref_quarter    <= '0;
    end else if (state == REFERENCE && word_taken) begin
      ref_quarter <= ref_quarter + 2'd1;
      if (ref_word_done) begin
        ref_word_index <= ref_word_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == REFERENCE && word_taken) begin
      case (ref_quarter)
        2'd0:    ref_gather[31:0]  <= in_data;
        2'd1:    ref_gather[63:32] <= in_data;
        default: ref_gather[95:64] <= in_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_write_valid <= 1'b0;
    end else if (state == REFERENCE && word_taken && ref_word_done) begin
      ref_write_valid <= 1'b1;
    end else if (ref_write_ready) begin
      ref_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REFERENCE && word_taken && ref_word_done) begin
      ref_write_addr <= {ref_user, ref_first_word + ref_word_index};
      ref_write_data <= {in_data, ref_gather};
    end
  end

  // ===================================================================
  // Window samples
  // ===================================================================

  // Every word of a group completes one sample, and the third word also
  // completes a fourth, which is written in a cycle of its own
  always_comb begin
    sample_ready = 1'b0;
    sample_value = in_data[23:0];
    if (state == WINDOW_DATA) begin
      case (group_phase)
        2'd0: begin
          sample_ready = word_taken;
          sample_value = in_data[23:0];
        end
        2'd1: begin
          sample_ready = word_taken;
          sample_value = {in_data[15:0], sample_carry[7:0]};
        end
        2'd2: begin
          sample_ready = word_taken;
          sample_value = {in_data[7:0], sample_carry[15:0]};
        end
        default: begin
          sample_ready = ~in_restart;
          sample_value = sample_carry;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW_HEAD2) begin
      group_phase  <= '0;
      sample_index <= '0;
    end else if (sample_ready) begin
      group_phase  <= group_phase + 2'd1;
      sample_index <= sample_index + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW_DATA && word_taken) begin
      case (group_phase)
        2'd0:    sample_carry[7:0]  <= in_data[31:24];
        2'd1:    sample_carry[15:0] <= in_data[31:16];
        default: sample_carry       <= in_data[31:8];
      endcase
    end
  end

  assign accept_now = state == WINDOW_DATA && group_phase == 2'd3 && last_group && !in_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_write_valid <= 1'b0;
    end else begin
      window_write_valid <= sample_ready;
    end
  end

  always_ff @(posedge clk) begin
    window_write_index  <= sample_index;
    window_write_sample <= sample_value;
  end

  // ===================================================================
  // Window acceptance
  // ===================================================================

  // The buffer is handed over once the m_axis stall count has caught up
  // with the write of the last sample, and no header may claim it before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_delay <= '0;
    end else begin
      accept_delay <= {accept_delay[STALL_DELAY-1:0], accept_now};
    end
  end

  assign window_accept = accept_delay[STALL_DELAY];
  assign buffer_open   = fill_free & ~(|accept_delay);

  // ===================================================================
  // Job descriptors
  // ===================================================================

  always_ff @(posedge clk) begin
    if (window_open) begin
      descriptor_user[fill_buffer]        <= in_data[27:26];
      descriptor_coarse_m1[fill_buffer]   <= in_data[25:23];
      descriptor_fine[fill_buffer]        <= (in_data[22:21] == 2'd3) ? 2'd2 : in_data[22:21];
      descriptor_coarse_step[fill_buffer] <= in_data[20:19];
      descriptor_fine_step[fill_buffer]   <= in_data[18:17];
      descriptor_dump[fill_buffer]        <= in_data[16];
      descriptor_tau_base[fill_buffer]    <= in_data[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW_HEAD1 && word_taken) begin
      descriptor_f_base[fill_buffer] <= in_data[31:16];
      descriptor_f_step[fill_buffer] <= in_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW_HEAD2 && word_taken) begin
      descriptor_f_step_fine[fill_buffer] <= in_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept_delay[0]) begin
      descriptor_write_ts[fill_buffer] <= timestamp;
    end
  end

  always_ff @(posedge clk) begin
    if (window_accept) begin
      descriptor_write_stalls[fill_buffer] <= stall_count;
    end
  end

  assign job_user         = descriptor_user[job_buffer];
  assign job_coarse_m1    = descriptor_coarse_m1[job_buffer];
  assign job_fine         = descriptor_fine[job_buffer];
  assign job_coarse_step  = descriptor_coarse_step[job_buffer];
  assign job_fine_step    = descriptor_fine_step[job_buffer];
  assign job_dump         = descriptor_dump[job_buffer];
  assign job_tau_base     = descriptor_tau_base[job_buffer];
  assign job_f_base       = descriptor_f_base[job_buffer];
  assign job_f_step       = descriptor_f_step[job_buffer];
  assign job_f_step_fine  = descriptor_f_step_fine[job_buffer];
  assign job_write_ts     = descriptor_write_ts[job_buffer];
  assign job_write_stalls = descriptor_write_stalls[job_buffer];

endmodule
