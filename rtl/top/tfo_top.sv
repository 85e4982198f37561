// =====================================================================
// tfo_top.sv
// TFO estimator top level
// =====================================================================

module tfo_top
  import tfo_pkg::*;
(
  // Ingress stream
  input  logic                   s_axis_aclk,
  input  logic                   s_axis_aresetn,
  input  logic [31:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,

  // Clock, reset and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [4:0]             mbist_fail,

  // Result stream
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast
);

  localparam int COLUMNS = TILES / 2;

  // The m_axis stall flag is registered once in the result transmitter
  // and once in every spine stage on its way west
  localparam int STALL_DELAY = COLUMNS + 1;

  // ===================================================================
  // Resets
  // ===================================================================

  logic clk_port_rst_n;
  logic ingress_port_rst_n;
  logic mbist_enable_clk;
  logic mbist_enable_ingress;
  logic func_rst_n;
  logic ingress_rst_n;

  tfo_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (clk_port_rst_n)
  );

  tfo_reset_sync u_ingress_reset_sync (
    .clk         (s_axis_aclk),
    .async_rst_n (s_axis_aresetn),
    .sync_rst_n  (ingress_port_rst_n)
  );

  tfo_sync u_mbist_sync (
    .clk      (clk),
    .async_in (mbist_en),
    .sync_out (mbist_enable_clk)
  );

  tfo_sync u_ingress_mbist_sync (
    .clk      (s_axis_aclk),
    .async_in (mbist_en),
    .sync_out (mbist_enable_ingress)
  );

  // BIST holds the functional logic of both domains in reset
  assign func_rst_n    = clk_port_rst_n & ~mbist_enable_clk;
  assign ingress_rst_n = ingress_port_rst_n & ~mbist_enable_ingress;

  // ===================================================================
  // Signals
  // ===================================================================

  // Ingress FIFO to decoder
  logic                  fifo_valid;
  logic [31:0]           fifo_data;
  logic                  fifo_last;
  logic                  fifo_first;
  logic                  fifo_hold;
  logic [1:0]            fifo_cut_starts;
  logic [2:0]            fifo_queued_starts;
  logic                  fifo_pop;

  // Timestamp and stall count
  logic [31:0]           timestamp;
  logic [31:0]           stall_count;

  // Capture buffer fill
  logic                  fill_buffer;
  logic                  fill_free;
  logic                  window_write_valid;
  logic [10:0]           window_write_index;
  logic [2*SAMPLE_W-1:0] window_write_sample;
  logic                  window_accept;

  // Job descriptor
  logic                  job_buffer;
  logic                  job_valid;
  logic [1:0]            job_user;
  logic [2:0]            job_coarse_m1;
  logic [1:0]            job_fine;
  logic [1:0]            job_coarse_step;
  logic [1:0]            job_fine_step;
  logic                  job_dump;
  logic [10:0]           job_tau_base;
  logic [FREQ_W-1:0]     job_f_base;
  logic [FREQ_W-1:0]     job_f_step;
  logic [FREQ_W-1:0]     job_f_step_fine;
  logic [31:0]           job_write_ts;
  logic [31:0]           job_write_stalls;

  // Reference writes
  logic                  ref_write_valid;
  logic [7:0]            ref_write_addr;
  logic [127:0]          ref_write_data;
  logic                  ref_write_ready;

  // Dropped packets
  logic [7:0]            dropped_count;
  logic                  dropped_take;

  // Pass reads
  logic                  read_valid;
  logic                  read_first;
  logic                  read_last;
  logic                  read_release;
  logic [10:0]           read_index;
  logic [1:0]            pass_user;
  logic [TAU_W-1:0]      pass_tau0;
  logic [3:0]            chip;
  logic                  chip_valid;
  logic                  param_valid;
  logic [1:0]            param_sel;
  logic [FREQ_W-1:0]     param_data;
  logic                  unload;

  // Broadcast source
  logic                  source_bc_valid;
  logic                  source_bc_first;
  logic                  source_bc_last;
  logic [2*SAMPLE_W-1:0] source_bc_sample;
  logic [3:0]            source_bc_chip;
  logic                  source_bc_chip_valid;
  logic                  source_bc_param_valid;
  logic [1:0]            source_bc_param_sel;
  logic [FREQ_W-1:0]     source_bc_param_data;
  logic                  source_bc_unload;

  // Return bus, west end
  logic                  inject_valid;
  logic                  inject_kind;
  logic [HYP_W-1:0]      inject_tag;
  logic [MAG_W-1:0]      inject_data;

  // Spine columns
  logic                  column_rst_n          [COLUMNS];
  logic                  column_scan_en        [COLUMNS];
  logic                  column_bc_valid       [COLUMNS];
  logic                  column_bc_first       [COLUMNS];
  logic                  column_bc_last        [COLUMNS];
  logic [2*SAMPLE_W-1:0] column_bc_sample      [COLUMNS];
  logic [3:0]            column_bc_chip        [COLUMNS];
  logic                  column_bc_chip_valid  [COLUMNS];
  logic                  column_bc_param_valid [COLUMNS];
  logic [1:0]            column_bc_param_sel   [COLUMNS];
  logic [FREQ_W-1:0]     column_bc_param_data  [COLUMNS];
  logic                  column_bc_unload      [COLUMNS];
  logic                  column_peak_valid     [COLUMNS];
  logic [MAG_W-1:0]      column_peak_mag       [COLUMNS];
  logic [HYP_W-1:0]      column_peak_hyp       [COLUMNS];
  logic                  column_return_valid      [COLUMNS];
  logic                  column_return_kind       [COLUMNS];
  logic [HYP_W-1:0]      column_return_tag        [COLUMNS];
  logic [MAG_W-1:0]      column_return_data       [COLUMNS];
  logic [2:0]            column_status         [COLUMNS];
  logic                  column_bist_select    [COLUMNS];
  logic                  column_bist_ce        [COLUMNS];
  logic                  column_bist_we        [COLUMNS];
  logic [7:0]            column_bist_addr      [COLUMNS];
  logic                  column_bist_data      [COLUMNS];
  logic [1:0]            column_bist_error     [COLUMNS];

  // Tiles
  logic                  tile_peak_valid [TILES];
  logic [MAG_W-1:0]      tile_peak_mag   [TILES];
  logic [HYP_W-1:0]      tile_peak_hyp   [TILES];
  logic                  tile_res_valid  [TILES];
  logic [HYP_W-1:0]      tile_res_hyp    [TILES];
  logic [MAG_W-1:0]      tile_res_mag    [TILES];

  // Surface and results
  logic                  east_rst_n;
  logic                  summary_valid;
  logic                  summary_bank;
  logic                  summary_dump;
  logic [3:0]            summary_index;
  logic [MAG_W-1:0]      summary_data;
  logic                  dump_read;
  logic                  dump_bank;
  logic [7:0]            dump_addr;
  logic [2:0]            result_status;

  // Macro ports
  logic [1:0]            capture_ce;
  logic [1:0]            capture_we;
  logic [1:0][10:0]      capture_addr;
  logic [1:0][38:0]      capture_write_data;
  logic [1:0][38:0]      capture_read_data;
  logic                  reference_ce;
  logic                  reference_we;
  logic [7:0]            reference_addr;
  logic [127:0]          reference_write_data;
  logic [127:0]          reference_read_data;
  logic [1:0]            surface_ce;
  logic [1:0]            surface_we;
  logic [1:0][7:0]       surface_addr;
  logic [1:0][127:0]     surface_write_data;
  logic [1:0][127:0]     surface_read_data;

  // BIST
  logic                  bist_select;
  logic                  bist_ce;
  logic                  bist_ce_small;
  logic                  bist_we;
  logic [10:0]           bist_addr;
  logic                  bist_data;
  logic [4:0]            bist_error;
  logic [4:0]            sram_bist_error;

  // ===================================================================
  // Ingress
  // ===================================================================

  tfo_ingress_fifo u_ingress_fifo (
    .s_axis_aclk        (s_axis_aclk),
    .port_rst_n         (ingress_port_rst_n),
    .ingress_rst_n      (ingress_rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .clk                (clk),
    .rst_n              (func_rst_n),
    .read_valid         (fifo_valid),
    .read_data          (fifo_data),
    .read_last          (fifo_last),
    .read_first         (fifo_first),
    .read_hold          (fifo_hold),
    .read_cut_starts    (fifo_cut_starts),
    .read_queued_starts (fifo_queued_starts),
    .read_pop           (fifo_pop)
  );

  tfo_packet_decoder #(
    .STALL_DELAY (STALL_DELAY)
  ) u_packet_decoder (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .in_valid            (fifo_valid),
    .in_data             (fifo_data),
    .in_last             (fifo_last),
    .in_first            (fifo_first),
    .in_restart          (fifo_hold),
    .in_cut_starts       (fifo_cut_starts),
    .in_queued_starts    (fifo_queued_starts),
    .in_pop              (fifo_pop),
    .timestamp           (timestamp),
    .stall_count         (stall_count),
    .fill_buffer         (fill_buffer),
    .fill_free           (fill_free),
    .window_write_valid  (window_write_valid),
    .window_write_index  (window_write_index),
    .window_write_sample (window_write_sample),
    .window_accept       (window_accept),
    .job_buffer          (job_buffer),
    .job_user            (job_user),
    .job_coarse_m1       (job_coarse_m1),
    .job_fine            (job_fine),
    .job_coarse_step     (job_coarse_step),
    .job_fine_step       (job_fine_step),
    .job_dump            (job_dump),
    .job_tau_base        (job_tau_base),
    .job_f_base          (job_f_base),
    .job_f_step          (job_f_step),
    .job_f_step_fine     (job_f_step_fine),
    .job_write_ts        (job_write_ts),
    .job_write_stalls    (job_write_stalls),
    .ref_write_valid     (ref_write_valid),
    .ref_write_addr      (ref_write_addr),
    .ref_write_data      (ref_write_data),
    .ref_write_ready     (ref_write_ready),
    .dropped_count       (dropped_count),
    .dropped_take        (dropped_take)
  );

  // ===================================================================
  // Capture, reference and pass sequence
  // ===================================================================

  tfo_capture_ctrl u_capture_ctrl (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .fill_buffer     (fill_buffer),
    .fill_free       (fill_free),
    .write_valid     (window_write_valid),
    .write_index     (window_write_index),
    .write_sample    (window_write_sample),
    .window_accept   (window_accept),
    .job_buffer      (job_buffer),
    .job_valid       (job_valid),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_release    (read_release),
    .read_index      (read_index),
    .sram_ce         (capture_ce),
    .sram_we         (capture_we),
    .sram_addr       (capture_addr),
    .sram_write_data (capture_write_data),
    .sram_read_data  (capture_read_data),
    .chip            (chip),
    .chip_valid      (chip_valid),
    .param_valid     (param_valid),
    .param_sel       (param_sel),
    .param_data      (param_data),
    .unload          (unload),
    .bc_valid        (source_bc_valid),
    .bc_first        (source_bc_first),
    .bc_last         (source_bc_last),
    .bc_sample       (source_bc_sample),
    .bc_chip         (source_bc_chip),
    .bc_chip_valid   (source_bc_chip_valid),
    .bc_param_valid  (source_bc_param_valid),
    .bc_param_sel    (source_bc_param_sel),
    .bc_param_data   (source_bc_param_data),
    .bc_unload       (source_bc_unload)
  );

  tfo_reference_ctrl u_reference_ctrl (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .pass_user       (pass_user),
    .pass_tau0       (pass_tau0),
    .chip            (chip),
    .chip_valid      (chip_valid),
    .write_valid     (ref_write_valid),
    .write_addr      (ref_write_addr),
    .write_data      (ref_write_data),
    .write_ready     (ref_write_ready),
    .sram_ce         (reference_ce),
    .sram_we         (reference_we),
    .sram_addr       (reference_addr),
    .sram_write_data (reference_write_data),
    .sram_read_data  (reference_read_data)
  );

  tfo_refine_ctrl #(
    .STALL_DELAY (STALL_DELAY)
  ) u_refine_ctrl (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .timestamp        (timestamp),
    .stall_count      (stall_count),
    .stall_in         (column_status[0][0]),
    .job_valid        (job_valid),
    .job_user         (job_user),
    .job_coarse_m1    (job_coarse_m1),
    .job_fine         (job_fine),
    .job_coarse_step  (job_coarse_step),
    .job_fine_step    (job_fine_step),
    .job_dump         (job_dump),
    .job_tau_base     (job_tau_base),
    .job_f_base       (job_f_base),
    .job_f_step       (job_f_step),
    .job_f_step_fine  (job_f_step_fine),
    .job_write_ts     (job_write_ts),
    .job_write_stalls (job_write_stalls),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_release     (read_release),
    .read_index       (read_index),
    .pass_user        (pass_user),
    .pass_tau0        (pass_tau0),
    .param_valid      (param_valid),
    .param_sel        (param_sel),
    .param_data       (param_data),
    .unload           (unload),
    .peak_valid       (column_peak_valid[0]),
    .peak_mag         (column_peak_mag[0]),
    .peak_hyp         (column_peak_hyp[0]),
    .inject_valid     (inject_valid),
    .inject_kind      (inject_kind),
    .inject_tag       (inject_tag),
    .inject_data      (inject_data),
    .bank_release     (column_status[0][2:1]),
    .dropped_count    (dropped_count),
    .dropped_take     (dropped_take)
  );

  // ===================================================================
  // Spine, west to east
  // ===================================================================

  tfo_spine_stage u_spine_0 (
    .clk               (clk),
    .rst_in_n          (func_rst_n),
    .rst_out_n         (column_rst_n[0]),
    .scan_en_in        (scan_en),
    .scan_en_out       (column_scan_en[0]),
    .in_bc_valid       (source_bc_valid),
    .in_bc_first       (source_bc_first),
    .in_bc_last        (source_bc_last),
    .in_bc_sample      (source_bc_sample),
    .in_bc_chip        (source_bc_chip),
    .in_bc_chip_valid  (source_bc_chip_valid),
    .in_bc_param_valid (source_bc_param_valid),
    .in_bc_param_sel   (source_bc_param_sel),
    .in_bc_param_data  (source_bc_param_data),
    .in_bc_unload      (source_bc_unload),
    .bc_valid          (column_bc_valid[0]),
    .bc_first          (column_bc_first[0]),
    .bc_last           (column_bc_last[0]),
    .bc_sample         (column_bc_sample[0]),
    .bc_chip           (column_bc_chip[0]),
    .bc_chip_valid     (column_bc_chip_valid[0]),
    .bc_param_valid    (column_bc_param_valid[0]),
    .bc_param_sel      (column_bc_param_sel[0]),
    .bc_param_data     (column_bc_param_data[0]),
    .bc_unload         (column_bc_unload[0]),
    .upper_peak_valid  (tile_peak_valid[0]),
    .upper_peak_mag    (tile_peak_mag[0]),
    .upper_peak_hyp    (tile_peak_hyp[0]),
    .lower_peak_valid  (tile_peak_valid[1]),
    .lower_peak_mag    (tile_peak_mag[1]),
    .lower_peak_hyp    (tile_peak_hyp[1]),
    .east_peak_valid   (column_peak_valid[1]),
    .east_peak_mag     (column_peak_mag[1]),
    .east_peak_hyp     (column_peak_hyp[1]),
    .west_peak_valid   (column_peak_valid[0]),
    .west_peak_mag     (column_peak_mag[0]),
    .west_peak_hyp     (column_peak_hyp[0]),
    .upper_res_valid   (tile_res_valid[0]),
    .upper_res_hyp     (tile_res_hyp[0]),
    .upper_res_mag     (tile_res_mag[0]),
    .lower_res_valid   (tile_res_valid[1]),
    .lower_res_hyp     (tile_res_hyp[1]),
    .lower_res_mag     (tile_res_mag[1]),
    .in_return_valid   (inject_valid),
    .in_return_kind    (inject_kind),
    .in_return_tag     (inject_tag),
    .in_return_data    (inject_data),
    .return_valid      (column_return_valid[0]),
    .return_kind       (column_return_kind[0]),
    .return_tag        (column_return_tag[0]),
    .return_data       (column_return_data[0]),
    .east_status       (column_status[1]),
    .west_status       (column_status[0]),
    .in_bist_select    (bist_select),
    .in_bist_ce        (bist_ce_small),
    .in_bist_we        (bist_we),
    .in_bist_addr      (bist_addr[7:0]),
    .in_bist_data      (bist_data),
    .bist_select       (column_bist_select[0]),
    .bist_ce           (column_bist_ce[0]),
    .bist_we           (column_bist_we[0]),
    .bist_addr         (column_bist_addr[0]),
    .bist_data         (column_bist_data[0]),
    .east_bist_error   (column_bist_error[1]),
    .west_bist_error   (column_bist_error[0])
  );

  tfo_spine_stage u_spine_1 (
    .clk               (clk),
    .rst_in_n          (column_rst_n[0]),
    .rst_out_n         (column_rst_n[1]),
    .scan_en_in        (column_scan_en[0]),
    .scan_en_out       (column_scan_en[1]),
    .in_bc_valid       (column_bc_valid[0]),
    .in_bc_first       (column_bc_first[0]),
    .in_bc_last        (column_bc_last[0]),
    .in_bc_sample      (column_bc_sample[0]),
    .in_bc_chip        (column_bc_chip[0]),
    .in_bc_chip_valid  (column_bc_chip_valid[0]),
    .in_bc_param_valid (column_bc_param_valid[0]),
    .in_bc_param_sel   (column_bc_param_sel[0]),
    .in_bc_param_data  (column_bc_param_data[0]),
    .in_bc_unload      (column_bc_unload[0]),
    .bc_valid          (column_bc_valid[1]),
    .bc_first          (column_bc_first[1]),
    .bc_last           (column_bc_last[1]),
    .bc_sample         (column_bc_sample[1]),
    .bc_chip           (column_bc_chip[1]),
    .bc_chip_valid     (column_bc_chip_valid[1]),
    .bc_param_valid    (column_bc_param_valid[1]),
    .bc_param_sel      (column_bc_param_sel[1]),
    .bc_param_data     (column_bc_param_data[1]),
    .bc_unload         (column_bc_unload[1]),
    .upper_peak_valid  (tile_peak_valid[2]),
    .upper_peak_mag    (tile_peak_mag[2]),
    .upper_peak_hyp    (tile_peak_hyp[2]),
    .lower_peak_valid  (tile_peak_valid[3]),
    .lower_peak_mag    (tile_peak_mag[3]),
    .lower_peak_hyp    (tile_peak_hyp[3]),
    .east_peak_valid   (column_peak_valid[2]),
    .east_peak_mag     (column_peak_mag[2]),
    .east_peak_hyp     (column_peak_hyp[2]),
    .west_peak_valid   (column_peak_valid[1]),
    .west_peak_mag     (column_peak_mag[1]),
    .west_peak_hyp     (column_peak_hyp[1]),
    .upper_res_valid   (tile_res_valid[2]),
    .upper_res_hyp     (tile_res_hyp[2]),
    .upper_res_mag     (tile_res_mag[2]),
    .lower_res_valid   (tile_res_valid[3]),
    .lower_res_hyp     (tile_res_hyp[3]),
    .lower_res_mag     (tile_res_mag[3]),
    .in_return_valid   (column_return_valid[0]),
    .in_return_kind    (column_return_kind[0]),
    .in_return_tag     (column_return_tag[0]),
    .in_return_data    (column_return_data[0]),
    .return_valid      (column_return_valid[1]),
    .return_kind       (column_return_kind[1]),
    .return_tag        (column_return_tag[1]),
    .return_data       (column_return_data[1]),
    .east_status       (column_status[2]),
    .west_status       (column_status[1]),
    .in_bist_select    (column_bist_select[0]),
    .in_bist_ce        (column_bist_ce[0]),
    .in_bist_we        (column_bist_we[0]),
    .in_bist_addr      (column_bist_addr[0]),
    .in_bist_data      (column_bist_data[0]),
    .bist_select       (column_bist_select[1]),
    .bist_ce           (column_bist_ce[1]),
    .bist_we           (column_bist_we[1]),
    .bist_addr         (column_bist_addr[1]),
    .bist_data         (column_bist_data[1]),
    .east_bist_error   (column_bist_error[2]),
    .west_bist_error   (column_bist_error[1])
  );

  tfo_spine_stage u_spine_2 (
    .clk               (clk),
    .rst_in_n          (column_rst_n[1]),
    .rst_out_n         (column_rst_n[2]),
    .scan_en_in        (column_scan_en[1]),
    .scan_en_out       (column_scan_en[2]),
    .in_bc_valid       (column_bc_valid[1]),
    .in_bc_first       (column_bc_first[1]),
    .in_bc_last        (column_bc_last[1]),
    .in_bc_sample      (column_bc_sample[1]),
    .in_bc_chip        (column_bc_chip[1]),
    .in_bc_chip_valid  (column_bc_chip_valid[1]),
    .in_bc_param_valid (column_bc_param_valid[1]),
    .in_bc_param_sel   (column_bc_param_sel[1]),
    .in_bc_param_data  (column_bc_param_data[1]),
    .in_bc_unload      (column_bc_unload[1]),
    .bc_valid          (column_bc_valid[2]),
    .bc_first          (column_bc_first[2]),
    .bc_last           (column_bc_last[2]),
    .bc_sample         (column_bc_sample[2]),
    .bc_chip           (column_bc_chip[2]),
    .bc_chip_valid     (column_bc_chip_valid[2]),
    .bc_param_valid    (column_bc_param_valid[2]),
    .bc_param_sel      (column_bc_param_sel[2]),
    .bc_param_data     (column_bc_param_data[2]),
    .bc_unload         (column_bc_unload[2]),
    .upper_peak_valid  (tile_peak_valid[4]),
    .upper_peak_mag    (tile_peak_mag[4]),
    .upper_peak_hyp    (tile_peak_hyp[4]),
    .lower_peak_valid  (tile_peak_valid[5]),
    .lower_peak_mag    (tile_peak_mag[5]),
    .lower_peak_hyp    (tile_peak_hyp[5]),
    .east_peak_valid   (column_peak_valid[3]),
    .east_peak_mag     (column_peak_mag[3]),
    .east_peak_hyp     (column_peak_hyp[3]),
    .west_peak_valid   (column_peak_valid[2]),
    .west_peak_mag     (column_peak_mag[2]),
    .west_peak_hyp     (column_peak_hyp[2]),
    .upper_res_valid   (tile_res_valid[4]),
    .upper_res_hyp     (tile_res_hyp[4]),
    .upper_res_mag     (tile_res_mag[4]),
    .lower_res_valid   (tile_res_valid[5]),
    .lower_res_hyp     (tile_res_hyp[5]),
    .lower_res_mag     (tile_res_mag[5]),
    .in_return_valid   (column_return_valid[1]),
    .in_return_kind    (column_return_kind[1]),
    .in_return_tag     (column_return_tag[1]),
    .in_return_data    (column_return_data[1]),
    .return_valid      (column_return_valid[2]),
    .return_kind       (column_return_kind[2]),
    .return_tag        (column_return_tag[2]),
    .return_data       (column_return_data[2]),
    .east_status       (column_status[3]),
    .west_status       (column_status[2]),
    .in_bist_select    (column_bist_select[1]),
    .in_bist_ce        (column_bist_ce[1]),
    .in_bist_we        (column_bist_we[1]),
    .in_bist_addr      (column_bist_addr[1]),
    .in_bist_data      (column_bist_data[1]),
    .bist_select       (column_bist_select[2]),
    .bist_ce           (column_bist_ce[2]),
    .bist_we           (column_bist_we[2]),
    .bist_addr         (column_bist_addr[2]),
    .bist_data         (column_bist_data[2]),
    .east_bist_error   (column_bist_error[3]),
    .west_bist_error   (column_bist_error[2])
  );

  // The east end has no compare input, so its own two tiles decide and
  // its east peak ports are tied off
  tfo_spine_stage #(
    .EAST_END (1'b1)
  ) u_spine_3 (
    .clk               (clk),
    .rst_in_n          (column_rst_n[2]),
    .rst_out_n         (column_rst_n[3]),
    .scan_en_in        (column_scan_en[2]),
    .scan_en_out       (column_scan_en[3]),
    .in_bc_valid       (column_bc_valid[2]),
    .in_bc_first       (column_bc_first[2]),
    .in_bc_last        (column_bc_last[2]),
    .in_bc_sample      (column_bc_sample[2]),
    .in_bc_chip        (column_bc_chip[2]),
    .in_bc_chip_valid  (column_bc_chip_valid[2]),
    .in_bc_param_valid (column_bc_param_valid[2]),
    .in_bc_param_sel   (column_bc_param_sel[2]),
    .in_bc_param_data  (column_bc_param_data[2]),
    .in_bc_unload      (column_bc_unload[2]),
    .bc_valid          (column_bc_valid[3]),
    .bc_first          (column_bc_first[3]),
    .bc_last           (column_bc_last[3]),
    .bc_sample         (column_bc_sample[3]),
    .bc_chip           (column_bc_chip[3]),
    .bc_chip_valid     (column_bc_chip_valid[3]),
    .bc_param_valid    (column_bc_param_valid[3]),
    .bc_param_sel      (column_bc_param_sel[3]),
    .bc_param_data     (column_bc_param_data[3]),
    .bc_unload         (column_bc_unload[3]),
    .upper_peak_valid  (tile_peak_valid[6]),
    .upper_peak_mag    (tile_peak_mag[6]),
    .upper_peak_hyp    (tile_peak_hyp[6]),
    .lower_peak_valid  (tile_peak_valid[7]),
    .lower_peak_mag    (tile_peak_mag[7]),
    .lower_peak_hyp    (tile_peak_hyp[7]),
    .east_peak_valid   (1'b1),
    .east_peak_mag     ('0),
    .east_peak_hyp     ('0),
    .west_peak_valid   (column_peak_valid[3]),
    .west_peak_mag     (column_peak_mag[3]),
    .west_peak_hyp     (column_peak_hyp[3]),
    .upper_res_valid   (tile_res_valid[6]),
    .upper_res_hyp     (tile_res_hyp[6]),
    .upper_res_mag     (tile_res_mag[6]),
    .lower_res_valid   (tile_res_valid[7]),
    .lower_res_hyp     (tile_res_hyp[7]),
    .lower_res_mag     (tile_res_mag[7]),
    .in_return_valid   (column_return_valid[2]),
    .in_return_kind    (column_return_kind[2]),
    .in_return_tag     (column_return_tag[2]),
    .in_return_data    (column_return_data[2]),
    .return_valid      (column_return_valid[3]),
    .return_kind       (column_return_kind[3]),
    .return_tag        (column_return_tag[3]),
    .return_data       (column_return_data[3]),
    .east_status       (result_status),
    .west_status       (column_status[3]),
    .in_bist_select    (column_bist_select[2]),
    .in_bist_ce        (column_bist_ce[2]),
    .in_bist_we        (column_bist_we[2]),
    .in_bist_addr      (column_bist_addr[2]),
    .in_bist_data      (column_bist_data[2]),
    .bist_select       (column_bist_select[3]),
    .bist_ce           (column_bist_ce[3]),
    .bist_we           (column_bist_we[3]),
    .bist_addr         (column_bist_addr[3]),
    .bist_data         (column_bist_data[3]),
    .east_bist_error   (sram_bist_error[4:3]),
    .west_bist_error   (column_bist_error[3])
  );

  // ===================================================================
  // Tiles, column t/2, upper row for even t
  // ===================================================================

  tfo_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .tile_id        (3'd0),
    .scan_en        (column_scan_en[0]),
    .scan_in        (scan_in[2:0]),
    .bc_valid       (column_bc_valid[0]),
    .bc_first       (column_bc_first[0]),
    .bc_last        (column_bc_last[0]),
    .bc_sample      (column_bc_sample[0]),
    .bc_chip        (column_bc_chip[0]),
    .bc_chip_valid  (column_bc_chip_valid[0]),
    .bc_param_valid (column_bc_param_valid[0]),
    .bc_param_sel   (column_bc_param_sel[0]),
    .bc_param_data  (column_bc_param_data[0]),
    .bc_unload      (column_bc_unload[0]),
    .rt_peak_valid  (tile_peak_valid[0]),
    .rt_peak_mag    (tile_peak_mag[0]),
    .rt_peak_hyp    (tile_peak_hyp[0]),
    .rt_res_valid   (tile_res_valid[0]),
    .rt_res_hyp     (tile_res_hyp[0]),
    .rt_res_mag     (tile_res_mag[0]),
    .scan_out       (scan_out[2:0])
  );

  tfo_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (column_rst_n[0]),
    .tile_id        (3'd1),
    .scan_en        (column_scan_en[0]),
    .scan_in        (scan_in[5:3]),
    .bc_valid       (column_bc_valid[0]),
    .bc_first       (column_bc_first[0]),
    .bc_last        (column_bc_last[0]),
    .bc_sample      (column_bc_sample[0]),
    .bc_chip        (column_bc_chip[0]),
    .bc_chip_valid  (column_bc_chip_valid[0]),
    .bc_param_valid (column_bc_param_valid[0]),
    .bc_param_sel   (column_bc_param_sel[0]),
    .bc_param_data  (column_bc_param_data[0]),
    .bc_unload      (column_bc_unload[0]),
    .rt_peak_valid  (tile_peak_valid[1]),
    .rt_peak_mag    (tile_peak_mag[1]),
    .rt_peak_hyp    (tile_peak_hyp[1]),
    .rt_res_valid   (tile_res_valid[1]),
    .rt_res_hyp     (tile_res_hyp[1]),
    .rt_res_mag     (tile_res_mag[1]),
    .scan_out       (scan_out[5:3])
  );

  tfo_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .tile_id        (3'd2),
    .scan_en        (column_scan_en[1]),
    .scan_in        (scan_in[8:6]),
    .bc_valid       (column_bc_valid[1]),
    .bc_first       (column_bc_first[1]),
    .bc_last        (column_bc_last[1]),
    .bc_sample      (column_bc_sample[1]),
    .bc_chip        (column_bc_chip[1]),
    .bc_chip_valid  (column_bc_chip_valid[1]),
    .bc_param_valid (column_bc_param_valid[1]),
    .bc_param_sel   (column_bc_param_sel[1]),
    .bc_param_data  (column_bc_param_data[1]),
    .bc_unload      (column_bc_unload[1]),
    .rt_peak_valid  (tile_peak_valid[2]),
    .rt_peak_mag    (tile_peak_mag[2]),
    .rt_peak_hyp    (tile_peak_hyp[2]),
    .rt_res_valid   (tile_res_valid[2]),
    .rt_res_hyp     (tile_res_hyp[2]),
    .rt_res_mag     (tile_res_mag[2]),
    .scan_out       (scan_out[8:6])
  );

  tfo_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (column_rst_n[1]),
    .tile_id        (3'd3),
    .scan_en        (column_scan_en[1]),
    .scan_in        (scan_in[11:9]),
    .bc_valid       (column_bc_valid[1]),
    .bc_first       (column_bc_first[1]),
    .bc_last        (column_bc_last[1]),
    .bc_sample      (column_bc_sample[1]),
    .bc_chip        (column_bc_chip[1]),
    .bc_chip_valid  (column_bc_chip_valid[1]),
    .bc_param_valid (column_bc_param_valid[1]),
    .bc_param_sel   (column_bc_param_sel[1]),
    .bc_param_data  (column_bc_param_data[1]),
    .bc_unload      (column_bc_unload[1]),
    .rt_peak_valid  (tile_peak_valid[3]),
    .rt_peak_mag    (tile_peak_mag[3]),
    .rt_peak_hyp    (tile_peak_hyp[3]),
    .rt_res_valid   (tile_res_valid[3]),
    .rt_res_hyp     (tile_res_hyp[3]),
    .rt_res_mag     (tile_res_mag[3]),
    .scan_out       (scan_out[11:9])
  );

  tfo_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .tile_id        (3'd4),
    .scan_en        (column_scan_en[2]),
    .scan_in        (scan_in[14:12]),
    .bc_valid       (column_bc_valid[2]),
    .bc_first       (column_bc_first[2]),
    .bc_last        (column_bc_last[2]),
    .bc_sample      (column_bc_sample[2]),
    .bc_chip        (column_bc_chip[2]),
    .bc_chip_valid  (column_bc_chip_valid[2]),
    .bc_param_valid (column_bc_param_valid[2]),
    .bc_param_sel   (column_bc_param_sel[2]),
    .bc_param_data  (column_bc_param_data[2]),
    .bc_unload      (column_bc_unload[2]),
    .rt_peak_valid  (tile_peak_valid[4]),
    .rt_peak_mag    (tile_peak_mag[4]),
    .rt_peak_hyp    (tile_peak_hyp[4]),
    .rt_res_valid   (tile_res_valid[4]),
    .rt_res_hyp     (tile_res_hyp[4]),
    .rt_res_mag     (tile_res_mag[4]),
    .scan_out       (scan_out[14:12])
  );

  tfo_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (column_rst_n[2]),
    .tile_id        (3'd5),
    .scan_en        (column_scan_en[2]),
    .scan_in        (scan_in[17:15]),
    .bc_valid       (column_bc_valid[2]),
    .bc_first       (column_bc_first[2]),
    .bc_last        (column_bc_last[2]),
    .bc_sample      (column_bc_sample[2]),
    .bc_chip        (column_bc_chip[2]),
    .bc_chip_valid  (column_bc_chip_valid[2]),
    .bc_param_valid (column_bc_param_valid[2]),
    .bc_param_sel   (column_bc_param_sel[2]),
    .bc_param_data  (column_bc_param_data[2]),
    .bc_unload      (column_bc_unload[2]),
    .rt_peak_valid  (tile_peak_valid[5]),
    .rt_peak_mag    (tile_peak_mag[5]),
    .rt_peak_hyp    (tile_peak_hyp[5]),
    .rt_res_valid   (tile_res_valid[5]),
    .rt_res_hyp     (tile_res_hyp[5]),
    .rt_res_mag     (tile_res_mag[5]),
    .scan_out       (scan_out[17:15])
  );

  tfo_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .tile_id        (3'd6),
    .scan_en        (column_scan_en[3]),
    .scan_in        (scan_in[20:18]),
    .bc_valid       (column_bc_valid[3]),
    .bc_first       (column_bc_first[3]),
    .bc_last        (column_bc_last[3]),
    .bc_sample      (column_bc_sample[3]),
    .bc_chip        (column_bc_chip[3]),
    .bc_chip_valid  (column_bc_chip_valid[3]),
    .bc_param_valid (column_bc_param_valid[3]),
    .bc_param_sel   (column_bc_param_sel[3]),
    .bc_param_data  (column_bc_param_data[3]),
    .bc_unload      (column_bc_unload[3]),
    .rt_peak_valid  (tile_peak_valid[6]),
    .rt_peak_mag    (tile_peak_mag[6]),
    .rt_peak_hyp    (tile_peak_hyp[6]),
    .rt_res_valid   (tile_res_valid[6]),
    .rt_res_hyp     (tile_res_hyp[6]),
    .rt_res_mag     (tile_res_mag[6]),
    .scan_out       (scan_out[20:18])
  );

  tfo_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (column_rst_n[3]),
    .tile_id        (3'd7),
    .scan_en        (column_scan_en[3]),
    .scan_in        (scan_in[23:21]),
    .bc_valid       (column_bc_valid[3]),
    .bc_first       (column_bc_first[3]),
    .bc_last        (column_bc_last[3]),
    .bc_sample      (column_bc_sample[3]),
    .bc_chip        (column_bc_chip[3]),
    .bc_chip_valid  (column_bc_chip_valid[3]),
    .bc_param_valid (column_bc_param_valid[3]),
    .bc_param_sel   (column_bc_param_sel[3]),
    .bc_param_data  (column_bc_param_data[3]),
    .bc_unload      (column_bc_unload[3]),
    .rt_peak_valid  (tile_peak_valid[7]),
    .rt_peak_mag    (tile_peak_mag[7]),
    .rt_peak_hyp    (tile_peak_hyp[7]),
    .rt_res_valid   (tile_res_valid[7]),
    .rt_res_hyp     (tile_res_hyp[7]),
    .rt_res_mag     (tile_res_mag[7]),
    .scan_out       (scan_out[23:21])
  );

  // ===================================================================
  // Surface and results
  // ===================================================================

  // The east logic lies about 550 um from the reset synchronizer. It takes
  // its reset one register after the spine's last stage, which stands
  // beside it, so that no reset wire crosses the die in one cycle.
  always_ff @(posedge clk) begin
    east_rst_n <= column_rst_n[COLUMNS-1];
  end

  tfo_surface_ctrl u_surface_ctrl (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .return_valid    (column_return_valid[COLUMNS-1]),
    .return_kind     (column_return_kind[COLUMNS-1]),
    .return_tag      (column_return_tag[COLUMNS-1]),
    .return_data     (column_return_data[COLUMNS-1]),
    .summary_valid   (summary_valid),
    .summary_bank    (summary_bank),
    .summary_dump    (summary_dump),
    .summary_index   (summary_index),
    .summary_data    (summary_data),
    .dump_read       (dump_read),
    .dump_bank       (dump_bank),
    .dump_addr       (dump_addr),
    .sram_ce         (surface_ce),
    .sram_we         (surface_we),
    .sram_addr       (surface_addr),
    .sram_write_data (surface_write_data)
  );

  tfo_result_tx u_result_tx (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .summary_valid     (summary_valid),
    .summary_bank      (summary_bank),
    .summary_dump      (summary_dump),
    .summary_index     (summary_index),
    .summary_data      (summary_data),
    .dump_read         (dump_read),
    .dump_bank         (dump_bank),
    .dump_addr         (dump_addr),
    .surface_read_data (surface_read_data),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .status            (result_status)
  );

  // ===================================================================
  // Memory BIST
  // ===================================================================

  // Commands and errors of the surfaces travel along the spine
  assign bist_error = {column_bist_error[0], sram_bist_error[2:0]};

  tfo_mbist u_mbist (
    .clk           (clk),
    .rst_n         (clk_port_rst_n),
    .mbist_enable  (mbist_enable_clk),
    .mbist_start   (mbist_start),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_ce_small (bist_ce_small),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_error    (bist_error),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ===================================================================
  // SRAMs, in the order of the BIST fail bits
  // ===================================================================

  tfo_sram_2048x39 u_capture_0 (
    .clk         (clk),
    .ce          (capture_ce[0]),
    .we          (capture_we[0]),
    .addr        (capture_addr[0]),
    .write_data  (capture_write_data[0]),
    .read_data   (capture_read_data[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_error  (sram_bist_error[0])
  );

  tfo_sram_2048x39 u_capture_1 (
    .clk         (clk),
    .ce          (capture_ce[1]),
    .we          (capture_we[1]),
    .addr        (capture_addr[1]),
    .write_data  (capture_write_data[1]),
    .read_data   (capture_read_data[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_error  (sram_bist_error[1])
  );

  tfo_sram_256x128 u_reference (
    .clk         (clk),
    .ce          (reference_ce),
    .we          (reference_we),
    .addr        (reference_addr),
    .write_data  (reference_write_data),
    .read_data   (reference_read_data),
    .bist_select (bist_select),
    .bist_ce     (bist_ce_small),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[7:0]),
    .bist_data   (bist_data),
    .bist_error  (sram_bist_error[2])
  );

  tfo_sram_256x128 u_surface_0 (
    .clk         (clk),
    .ce          (surface_ce[0]),
    .we          (surface_we[0]),
    .addr        (surface_addr[0]),
    .write_data  (surface_write_data[0]),
    .read_data   (surface_read_data[0]),
    .bist_select (column_bist_select[COLUMNS-1]),
    .bist_ce     (column_bist_ce[COLUMNS-1]),
    .bist_we     (column_bist_we[COLUMNS-1]),
    .bist_addr   (column_bist_addr[COLUMNS-1]),
    .bist_data   (column_bist_data[COLUMNS-1]),
    .bist_error  (sram_bist_error[3])
  );

  tfo_sram_256x128 u_surface_1 (
    .clk         (clk),
    .ce          (surface_ce[1]),
    .we          (surface_we[1]),
    .addr        (surface_addr[1]),
    .write_data  (surface_write_data[1]),
    .read_data   (surface_read_data[1]),
    .bist_select (column_bist_select[COLUMNS-1]),
    .bist_ce     (column_bist_ce[COLUMNS-1]),
    .bist_we     (column_bist_we[COLUMNS-1]),
    .bist_addr   (column_bist_addr[COLUMNS-1]),
    .bist_data   (column_bist_data[COLUMNS-1]),
    .bist_error  (sram_bist_error[4])
  );

  // ===================================================================
  // Scan
  // ===================================================================

  // Tile chains 0 to 23 pass straight through. The top's own chains are
  // driven low until scan is stitched.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
