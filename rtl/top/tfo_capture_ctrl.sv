// =====================================================================
// tfo_capture_ctrl.sv
// Ping-pong capture buffers and broadcast source
// =====================================================================

module tfo_capture_ctrl
  import tfo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Fill from the decoder
  output logic                       fill_buffer,
  output logic                       fill_free,
  input  logic                       write_valid,
  input  logic [10:0]                write_index,
  input  logic [2*SAMPLE_W-1:0]      write_sample,
  input  logic                       window_accept,

  // Pass reads from the refinement controller
  output logic                       job_buffer,
  output logic                       job_valid,
  input  logic                       read_valid,
  input  logic                       read_first,
  input  logic                       read_last,
  input  logic                       read_release,
  input  logic [10:0]                read_index,

  // Capture buffer macros
  output logic [1:0]                 sram_ce,
  output logic [1:0]                 sram_we,
  output logic [1:0][10:0]           sram_addr,
  output logic [1:0][38:0]           sram_write_data,
  input  logic [1:0][38:0]           sram_read_data,

  // Chip, two cycles after the read
  input  logic [3:0]                 chip,
  input  logic                       chip_valid,

  // Parameter words and unload request
  input  logic                       param_valid,
  input  logic [1:0]                 param_sel,
  input  logic [FREQ_W-1:0]          param_data,
  input  logic                       unload,

  // Broadcast source
  output logic                       bc_valid,
  output logic                       bc_first,
  output logic                       bc_last,
  output logic [2*SAMPLE_W-1:0]      bc_sample,
  output logic [3:0]                 bc_chip,
  output logic                       bc_chip_valid,
  output logic                       bc_param_valid,
  output logic [1:0]                 bc_param_sel,
  output logic [FREQ_W-1:0]          bc_param_data,
  output logic                       bc_unload
);

  // ===================================================================
  // Buffer ownership
  // ===================================================================

  // A buffer is loaded from the window's acceptance to its job's last read
  logic [1:0] loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded      <= '0;
      fill_buffer <= 1'b0;
      job_buffer  <= 1'b0;
    end else begin
      if (window_accept) begin
        loaded[fill_buffer] <= 1'b1;
        fill_buffer         <= ~fill_buffer;
      end
      if (read_release) begin
        loaded[job_buffer] <= 1'b0;
        job_buffer         <= ~job_buffer;
      end
    end
  end

  assign fill_free = ~loaded[fill_buffer];
  assign job_valid = loaded[job_buffer];

  // ===================================================================
  // Macro access
  // ===================================================================

  // The filling buffer is never the one being read, so the ports do not
  // meet. Both pointers name the same buffer when both are free or both
  // are loaded, so the address follows the read.
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_write[buffer]    = write_valid && fill_buffer == buffer[0];
      buffer_read[buffer]     = read_valid && job_buffer == buffer[0];
      sram_ce[buffer]         = buffer_write[buffer] | buffer_read[buffer];
      sram_we[buffer]         = buffer_write[buffer];
      sram_addr[buffer]       = buffer_read[buffer] ? read_index : write_index;
      sram_write_data[buffer] = {15'd0, write_sample};
    end
  end

  // ===================================================================
  // Read pipeline
  // ===================================================================

  logic [1:0] read_valid_delay;
  logic [1:0] read_first_delay;
  logic [1:0] read_last_delay;
  logic [1:0] read_buffer_delay;
  logic       read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_delay <= '0;
      read_first_delay <= '0;
      read_last_delay  <= '0;
    end else begin
      read_valid_delay <= {read_valid_delay[0], read_valid};
      read_first_delay <= {read_first_delay[0], read_valid & read_first};
      read_last_delay  <= {read_last_delay[0], read_valid & read_last};
    end
  end

  always_ff @(posedge clk) begin
    read_buffer_delay <= {read_buffer_delay[0], job_buffer};
  end

  assign read_buffer = read_buffer_delay[1];

  // ===================================================================
  // Broadcast source register
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid       <= 1'b0;
      bc_first       <= 1'b0;
      bc_last        <= 1'b0;
      bc_chip_valid  <= 1'b0;
      bc_param_valid <= 1'b0;
      bc_unload      <= 1'b0;
    end else begin
      bc_valid       <= read_valid_delay[1];
      bc_first       <= read_first_delay[1];
      bc_last        <= read_last_delay[1];
      bc_chip_valid  <= chip_valid;
      bc_param_valid <= param_valid;
      bc_unload      <= unload;
    end
  end

  always_ff @(posedge clk) begin
    bc_sample     <= sram_read_data[read_buffer][2*SAMPLE_W-1:0];
    bc_chip       <= chip;
    bc_param_sel  <= param_sel;
    bc_param_data <= param_data;
  end

endmodule
