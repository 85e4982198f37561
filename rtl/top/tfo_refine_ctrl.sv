// =====================================================================
// tfo_refine_ctrl.sv
// Pass sequencer, running best and job summary
// =====================================================================

module tfo_refine_ctrl
  import tfo_pkg::*;
#(
  parameter int STALL_DELAY  = 5,
  parameter int UNLOAD_GUARD = HYPS + 16
) (
  input  logic              clk,
  input  logic              rst_n,

  // Timestamp and m_axis stall count
  output logic [31:0]       timestamp,
  output logic [31:0]       stall_count,
  input  logic              stall_in,

  // Job of the next capture buffer
  input  logic              job_valid,
  input  logic [1:0]        job_user,
  input  logic [2:0]        job_coarse_m1,
  input  logic [1:0]        job_fine,
  input  logic [1:0]        job_coarse_step,
  input  logic [1:0]        job_fine_step,
  input  logic              job_dump,
  input  logic [10:0]       job_tau_base,
  input  logic [FREQ_W-1:0] job_f_base,
  input  logic [FREQ_W-1:0] job_f_step,
  input  logic [FREQ_W-1:0] job_f_step_fine,
  input  logic [31:0]       job_write_ts,
  input  logic [31:0]       job_write_stalls,

  // Pass reads
  output logic              read_valid,
  output logic              read_first,
  output logic              read_last,
  output logic              read_release,
  output logic [10:0]       read_index,
  output logic [1:0]        pass_user,
  output logic [TAU_W-1:0]  pass_tau0,

  // Parameter words and unload request, into the broadcast source
  output logic              param_valid,
  output logic [1:0]        param_sel,
  output logic [FREQ_W-1:0] param_data,
  output logic              unload,

  // Peak of each pass from the compare chain
  input  logic              peak_valid,
  input  logic [MAG_W-1:0]  peak_mag,
  input  logic [HYP_W-1:0]  peak_hyp,

  // Return bus, west end
  output logic              inject_valid,
  output logic              inject_kind,
  output logic [HYP_W-1:0]  inject_tag,
  output logic [MAG_W-1:0]  inject_data,

  // Surface banks freed by the result transmitter
  input  logic [1:0]        bank_release,

  // Dropped packets
  input  logic [7:0]        dropped_count,
  output logic              dropped_take
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    READ,
    WAIT_PEAK,
    SUMMARY,
    INJECT
  } state_t;

  localparam logic [1:0] PARAM_F0 = 2'd0;
  localparam logic [1:0] PARAM_FS = 2'd1;
  localparam logic [1:0] PARAM_S  = 2'd2;

  localparam logic [7:0] ESTIMATE_TYPE = 8'hE5;

  state_t state;

  logic [1:0]        user;
  logic [3:0]        coarse_count;
  logic [1:0]        fine_count;
  logic [1:0]        coarse_step;
  logic [1:0]        fine_step;
  logic              dump;
  logic [10:0]       tau_base;
  logic [FREQ_W-1:0] f_base;
  logic [FREQ_W-1:0] f_step;
  logic [FREQ_W-1:0] f_step_fine;
  logic [31:0]       write_ts;
  logic [31:0]       write_stalls;
  logic [7:0]        job_seq;
  logic [7:0]        next_seq;
  logic              bank;
  logic              next_bank;
  logic [1:0]        bank_busy;
  logic              job_start;

  logic [3:0]        pass_index;
  logic [3:0]        pass_total;
  logic              pass_fine;
  logic              next_fine;
  logic              more_passes;
  logic [10:0]       sample_count;
  logic              last_read;
  logic [FREQ_W-1:0] pass_f0;
  logic [FREQ_W-1:0] pass_fs;
  logic [1:0]        pass_step;
  logic [TAU_W-1:0]  coarse_tau_step;
  logic [TAU_W-1:0]  fine_tau_step;
  logic [TAU_W-1:0]  fine_tau_back;
  logic [TAU_W-1:0]  fine_tau_start;
  logic [FREQ_W-1:0] fine_f_start;
  logic              peak_arrived;

  logic [3:0]        peak_frequency;
  logic [3:0]        peak_delay;
  logic [HYP_W-1:0]  peak_h;
  logic [FREQ_W-1:0] peak_f;
  logic [TAU_W-1:0]  peak_tau;
  logic              grid_first;

  logic [MAG_W-1:0]  coarse_best_mag;
  logic [FREQ_W-1:0] coarse_best_f;
  logic [TAU_W-1:0]  coarse_best_tau;
  logic [HYP_W-1:0]  coarse_best_h;
  logic [3:0]        coarse_best_pass;
  logic [MAG_W-1:0]  fine_best_mag;
  logic [FREQ_W-1:0] fine_best_f;
  logic [TAU_W-1:0]  fine_best_tau;
  logic [HYP_W-1:0]  fine_best_h;
  logic [3:0]        fine_best_pass;

  logic [31:0]       start_ts;
  logic [31:0]       end_ts;
  logic [31:0]       pass_first_ts;
  logic [31:0]       pass_last_ts;
  logic [31:0]       pass_cycles;
  logic [31:0]       turnaround_cycles;
  logic [31:0]       pass_length;
  logic [31:0]       pass_gap;
  logic [STALL_DELAY-1:0] end_delay;
  logic [31:0]       end_stalls;
  logic [31:0]       window_span;
  logic [31:0]       window_stalls;
  logic [31:0]       window_cycles;

  logic [7:0]        since_unload;
  logic              summary_clear;
  logic [3:0]        summary_index;
  logic [MAG_W-1:0]  summary_word;
  logic [MAG_W-1:0]  estimate_mag;
  logic [FREQ_W-1:0] estimate_f;
  logic [TAU_W-1:0]  estimate_tau;
  logic [HYP_W-1:0]  estimate_h;
  logic [3:0]        estimate_pass;
  logic [15:0]       pass_cycles_field;
  logic [15:0]       turnaround_field;

  // ===================================================================
  // Timestamp and stall count
  // ===================================================================

  // The stall flag arrives STALL_DELAY cycles late, so a count read in
  // cycle t + STALL_DELAY holds the stalls before cycle t
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp   <= '0;
      stall_count <= '0;
    end else begin
      timestamp   <= timestamp + 32'd1;
      stall_count <= stall_count + {31'd0, stall_in};
    end
  end

  // ===================================================================
  // Job registers
  // ===================================================================

  assign job_start = state == IDLE && job_valid && !bank_busy[next_bank];

  always_ff @(posedge clk) begin
    if (job_start) begin
      user         <= job_user;
      coarse_count <= {1'b0, job_coarse_m1} + 4'd1;
      fine_count   <= job_fine;
      coarse_step  <= job_coarse_step;
      fine_step    <= job_fine_step;
      dump         <= job_dump;
      tau_base     <= job_tau_base;
      f_base       <= job_f_base;
      f_step       <= job_f_step;
      f_step_fine  <= job_f_step_fine;
      write_ts     <= job_write_ts;
      write_stalls <= job_write_stalls;
      job_seq      <= next_seq;
      bank         <= next_bank;
    end
  end

  // Surface banks alternate by job, and a bank stays busy until its
  // estimate and dump have left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq  <= '0;
      next_bank <= 1'b0;
      bank_busy <= '0;
    end else begin
      if (job_start) begin
        next_seq  <= next_seq + 8'd1;
        next_bank <= ~next_bank;
      end
      for (int index = 0; index < 2; index++) begin
        if (job_start && next_bank == index[0]) begin
          bank_busy[index] <= 1'b1;
        end else if (bank_release[index]) begin
          bank_busy[index] <= 1'b0;
        end
      end
    end
  end

  // ===================================================================
  // Pass sequence
  // ===================================================================

  assign pass_total   = coarse_count + {2'd0, fine_count};
  assign pass_fine    = pass_index >= coarse_count;
  assign next_fine    = (pass_index + 4'd1) >= coarse_count;
  assign more_passes  = (pass_index + 4'd1) < pass_total;
  assign last_read    = sample_count == 11'd2047;
  assign peak_arrived = state == WAIT_PEAK && peak_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (job_start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= READ;
        end
        READ: begin
          if (last_read) begin
            state <= WAIT_PEAK;
          end
        end
        WAIT_PEAK: begin
          if (peak_valid) begin
            state <= more_passes ? SETUP : SUMMARY;
          end
        end
        SUMMARY: begin
          if (summary_clear) begin
            state <= INJECT;
          end
        end
        INJECT: begin
          if (summary_index == 4'd9) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      pass_index <= '0;
    end else if (peak_arrived) begin
      pass_index <= pass_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      sample_count <= '0;
    end else if (state == READ) begin
      sample_count <= sample_count + 11'd1;
    end
  end

  // Grid arithmetic of the next pass
  assign coarse_tau_step = TAU_W'(LANES) << coarse_step;
  assign fine_tau_step   = TAU_W'(LANES) << fine_step;
  assign fine_tau_back   = TAU_W'((LANES * fine_count) >> 1) << fine_step;
  assign fine_f_start    = coarse_best_f - (f_step_fine << 3);
  assign fine_tau_start  = (coarse_best_tau > fine_tau_back) ? coarse_best_tau - fine_tau_back : '0;

  // Pass parameters, set up in the cycle before the first read
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      if (!pass_fine) begin
        pass_f0   <= f_base;
        pass_fs   <= f_step;
        pass_step <= coarse_step;
        pass_tau0 <= (pass_index == 4'd0) ? TAU_W'(tau_base) : pass_tau0 + coarse_tau_step;
      end else begin
        pass_f0   <= fine_f_start;
        pass_fs   <= f_step_fine;
        pass_step <= fine_step;
        pass_tau0 <= (pass_index == coarse_count) ? fine_tau_start : pass_tau0 + fine_tau_step;
      end
    end
  end

  assign pass_user = user;

  // ===================================================================
  // Reads and parameter words
  // ===================================================================

  assign read_valid   = state == READ;
  assign read_first   = state == READ && sample_count == 11'd0;
  assign read_last    = state == READ && last_read;
  assign read_release = read_last && !more_passes;
  assign read_index   = sample_count;

  // The step code goes out with the job start or the peak, the frequency
  // step in the setup cycle and f0 with the first read. All three reach
  // the tiles ahead of the pass's first sample.
  always_comb begin
    param_valid = 1'b0;
    param_sel   = PARAM_S;
    param_data  = '0;
    if (job_start) begin
      param_valid = 1'b1;
      param_sel   = PARAM_S;
      param_data  = {14'd0, job_coarse_step};
    end else if (peak_arrived && more_passes) begin
      param_valid = 1'b1;
      param_sel   = PARAM_S;
      param_data  = {14'd0, next_fine ? fine_step : coarse_step};
    end else if (state == SETUP) begin
      param_valid = 1'b1;
      param_sel   = PARAM_FS;
      param_data  = pass_fine ? f_step_fine : f_step;
    end else if (read_first) begin
      param_valid = 1'b1;
      param_sel   = PARAM_F0;
      param_data  = pass_f0;
    end
  end

  // Coarse results are unloaded as soon as every tile has its peak
  assign unload = peak_arrived && !pass_fine;

  // ===================================================================
  // Running best
  // ===================================================================

  // The frequency index of a hypothesis {tile, k, d} is {tile, k}
  assign peak_frequency = peak_hyp[7:4];
  assign peak_delay     = peak_hyp[3:0];
  assign peak_h         = HYP_W'(peak_frequency * LANES) + HYP_W'(peak_delay);
  assign peak_f         = pass_f0 + FREQ_W'(peak_frequency * pass_fs);
  assign peak_tau       = pass_tau0 + (TAU_W'(peak_delay) << pass_step);
  assign grid_first     = pass_index == 4'd0 || pass_index == coarse_count;

  // A later pass wins only on a larger magnitude, so ties keep the lower pass
  always_ff @(posedge clk) begin
    if (peak_arrived && !pass_fine && (grid_first || peak_mag > coarse_best_mag)) begin
      coarse_best_mag  <= peak_mag;
      coarse_best_f    <= peak_f;
      coarse_best_tau  <= peak_tau;
      coarse_best_h    <= peak_h;
      coarse_best_pass <= pass_index;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_arrived && pass_fine && (grid_first || peak_mag > fine_best_mag)) begin
      fine_best_mag  <= peak_mag;
      fine_best_f    <= peak_f;
      fine_best_tau  <= peak_tau;
      fine_best_h    <= peak_h;
      fine_best_pass <= pass_index;
    end
  end

  // ===================================================================
  // Job figures
  // ===================================================================

  assign pass_length = timestamp - pass_first_ts + 32'd1;
  assign pass_gap    = timestamp - pass_last_ts - 32'd1;

  always_ff @(posedge clk) begin
    if (read_first) begin
      pass_first_ts <= timestamp;
    end
    if (read_last) begin
      pass_last_ts <= timestamp;
    end
  end

  always_ff @(posedge clk) begin
    if (read_first && pass_index == 4'd0) begin
      start_ts <= timestamp;
    end
    if (read_release) begin
      end_ts <= timestamp;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      pass_cycles       <= '0;
      turnaround_cycles <= '0;
    end else begin
      if (read_last && pass_length > pass_cycles) begin
        pass_cycles <= pass_length;
      end
      if (read_first && pass_index != 4'd0 && pass_gap > turnaround_cycles) begin
        turnaround_cycles <= pass_gap;
      end
    end
  end

  // The stall count is read STALL_DELAY cycles after the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay <= '0;
    end else begin
      end_delay <= {end_delay[STALL_DELAY-2:0], read_release};
    end
  end

  always_ff @(posedge clk) begin
    if (end_delay[STALL_DELAY-1]) begin
      end_stalls <= stall_count;
    end
  end

  // Settles long before the summary leaves, which waits for the last peak
  always_ff @(posedge clk) begin
    window_span   <= end_ts - write_ts;
    window_stalls <= end_stalls - write_stalls;
    window_cycles <= window_span - window_stalls;
  end

  // ===================================================================
  // Job summary
  // ===================================================================

  // The summary joins the return bus only after the last coarse result
  // of the job has entered it, whatever the pass counts. Tile t puts
  // result i on the bus 16t + i + 2 cycles after the unload reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_unload <= '0;
    end else if (unload) begin
      since_unload <= '0;
    end else if (since_unload != 8'hFF) begin
      since_unload <= since_unload + 8'd1;
    end
  end

  assign summary_clear = since_unload >= 8'(UNLOAD_GUARD);

  always_ff @(posedge clk) begin
    if (state == INJECT) begin
      summary_index <= summary_index + 4'd1;
    end else begin
      summary_index <= '0;
    end
  end

  assign estimate_mag      = (fine_count != 2'd0) ? fine_best_mag : coarse_best_mag;
  assign estimate_f        = (fine_count != 2'd0) ? fine_best_f : coarse_best_f;
  assign estimate_tau      = (fine_count != 2'd0) ? fine_best_tau : coarse_best_tau;
  assign estimate_h        = (fine_count != 2'd0) ? fine_best_h : coarse_best_h;
  assign estimate_pass     = (fine_count != 2'd0) ? fine_best_pass : coarse_best_pass;
  assign pass_cycles_field = (pass_cycles[31:16] != '0) ? 16'hFFFF : pass_cycles[15:0];
  assign turnaround_field  = (turnaround_cycles[31:16] != '0) ? 16'hFFFF : turnaround_cycles[15:0];

  // Word 2w is bits 31:0 of estimate word w and word 2w+1 bits 63:32
  always_comb begin
    case (summary_index)
      4'd0:    summary_word = estimate_mag;
      4'd1:    summary_word = {ESTIMATE_TYPE, job_seq, user, coarse_count, fine_count, dropped_count};
      4'd2:    summary_word = coarse_best_mag;
      4'd3:    summary_word = {estimate_f, 4'd0, estimate_tau};
      4'd4:    summary_word = window_cycles;
      4'd5:    summary_word = {coarse_best_f, 4'd0, coarse_best_tau};
      4'd6:    summary_word = {20'd0, estimate_pass, estimate_h};
      4'd7:    summary_word = {pass_cycles_field, turnaround_field};
      4'd8:    summary_word = end_ts;
      4'd9:    summary_word = start_ts;
      default: summary_word = '0;
    endcase
  end

  assign dropped_take = state == INJECT && summary_index == 4'd1;

  // ===================================================================
  // Return bus injection
  // ===================================================================

  // A pass marker (kind 1, tag {0, bank, 00, pass}) goes ahead of the
  // pass's results. Summary words have kind 1 and tag {1, bank, dump, 0, index}.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
      inject_kind  <= 1'b0;
      inject_tag   <= '0;
      inject_data  <= '0;
    end else if (unload) begin
      inject_valid <= 1'b1;
      inject_kind  <= 1'b1;
      inject_tag   <= {1'b0, bank, 2'd0, pass_index};
      inject_data  <= '0;
    end else if (state == INJECT) begin
      inject_valid <= 1'b1;
      inject_kind  <= 1'b1;
      inject_tag   <= {1'b1, bank, dump, 1'b0, summary_index};
      inject_data  <= summary_word;
    end else begin
      inject_valid <= 1'b0;
      inject_kind  <= 1'b0;
      inject_tag   <= '0;
      inject_data  <= '0;
    end
  end

endmodule
