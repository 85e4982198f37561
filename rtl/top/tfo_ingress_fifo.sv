// =====================================================================
// tfo_ingress_fifo.sv
// Ingress FIFO between s_axis_aclk and clk
// =====================================================================

module tfo_ingress_fifo #(
  parameter int DEPTH_LOG2 = 3
) (
  // Ingress side
  input  logic        s_axis_aclk,
  input  logic        port_rst_n,
  input  logic        ingress_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Decoder side
  input  logic        clk,
  input  logic        rst_n,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_last,
  output logic        read_first,
  output logic        read_hold,
  output logic [1:0]  read_cut_starts,
  output logic [2:0]  read_queued_starts,
  input  logic        read_pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;
  localparam int WORD_W = 34;

  // ===================================================================
  // Ingress side
  // ===================================================================

  logic [WORD_W-1:0] storage [DEPTH];
  logic              packet_start;
  logic              write_reset_active;
  logic              read_reset_seen;
  logic              read_ack_seen;
  logic              write_hold;
  logic              write_full;
  logic              write_accept;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  write_ptr_next;
  logic [PTR_W-1:0]  write_gray_local;
  logic [PTR_W-1:0]  write_gray_delay;
  logic [PTR_W-1:0]  write_gray;
  logic [PTR_W-1:0]  read_gray_seen;
  logic [1:0]        start_recent;
  logic [1:0]        cut_starts;

  logic              read_reset_active;
  logic              read_ack;
  logic [PTR_W-1:0]  read_gray;

  // Reset handshake
  always_ff @(posedge s_axis_aclk) begin
    write_reset_active <= ~ingress_rst_n;
  end

  tfo_sync u_read_reset_sync (
    .clk      (s_axis_aclk),
    .async_in (read_reset_active),
    .sync_out (read_reset_seen)
  );

  tfo_sync u_read_ack_sync (
    .clk      (s_axis_aclk),
    .async_in (read_ack),
    .sync_out (read_ack_seen)
  );

  // The write side stays empty until the read side has seen its reset
  // and left it, so neither side keeps a pointer from before
  assign write_hold = ~ingress_rst_n | read_reset_seen | read_ack_seen;

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_read_gray_sync
    tfo_sync u_sync (
      .clk      (s_axis_aclk),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_seen[bit_index])
    );
  end

  assign write_full    = write_gray_local == {~read_gray_seen[PTR_W-1:PTR_W-2], read_gray_seen[PTR_W-3:0]};
  assign s_axis_tready = ~write_hold & ~write_full;
  assign write_accept  = s_axis_tvalid & s_axis_tready;

  // Write pointer
  assign write_ptr_next = write_ptr + PTR_W'(1);

  always_ff @(posedge s_axis_aclk) begin
    if (write_hold) begin
      write_ptr        <= '0;
      write_gray_local <= '0;
    end else if (write_accept) begin
      write_ptr        <= write_ptr_next;
      write_gray_local <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Published pointer
  // A word is published two edges after it is taken, and publishing stops
  // while the synchronized s_axis_aresetn is low, so the words taken at
  // the two edges after the reset is first sampled never reach the
  // decoder. The pointer is cleared only while the read side is known to
  // be held, so that the clear cannot be read as new words.
  always_ff @(posedge s_axis_aclk) begin
    write_gray_delay <= write_gray_local;
  end

  always_ff @(posedge s_axis_aclk) begin
    if (read_reset_seen || read_ack_seen) begin
      write_gray <= '0;
    end else if (ingress_rst_n) begin
      write_gray <= write_gray_delay;
    end
  end

  // Packet starts among the words not yet published, kept while the
  // reset is seen, so that the decoder counts the packets whose header
  // was taken after the fall
  always_ff @(posedge s_axis_aclk) begin
    start_recent <= {start_recent[0], write_accept & packet_start};
  end

  always_ff @(posedge s_axis_aclk) begin
    if (!write_reset_active) begin
      cut_starts <= {1'b0, start_recent[0]} + {1'b0, start_recent[1]};
    end
  end

  always_ff @(posedge s_axis_aclk) begin
    if (write_accept) begin
      storage[write_ptr[DEPTH_LOG2-1:0]] <= {s_axis_tlast, packet_start, s_axis_tdata};
    end
  end

  // Packet position, cleared only by the port reset because no word is
  // accepted during the other resets or BIST
  always_ff @(posedge s_axis_aclk) begin
    if (!port_rst_n) begin
      packet_start <= 1'b1;
    end else if (write_accept) begin
      packet_start <= s_axis_tlast;
    end
  end

  // ===================================================================
  // Decoder side
  // ===================================================================

  logic              write_reset_seen;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  read_ptr_next;
  logic [PTR_W-1:0]  write_gray_seen;
  logic [PTR_W-1:0]  write_seen_ptr;
  logic [PTR_W-1:0]  read_fill;
  logic [DEPTH-1:0]  queued_start;
  logic [2:0]        queued_sum;
  logic              read_empty;

  always_ff @(posedge clk) begin
    read_reset_active <= ~rst_n;
  end

  tfo_sync u_write_reset_sync (
    .clk      (clk),
    .async_in (write_reset_active),
    .sync_out (write_reset_seen)
  );

  always_ff @(posedge clk) begin
    read_ack <= write_reset_seen;
  end

  assign read_hold       = ~rst_n | write_reset_seen;
  assign read_cut_starts = cut_starts;

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_write_gray_sync
    tfo_sync u_sync (
      .clk      (clk),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_seen[bit_index])
    );
  end

  assign read_empty = read_gray == write_gray_seen;
  assign read_valid = ~read_hold & ~read_empty;

  // Read pointer
  assign read_ptr_next = read_ptr + PTR_W'(1);

  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // A word is read only after its pointer has crossed, so it is stable
  assign {read_last, read_first, read_data} = storage[read_ptr[DEPTH_LOG2-1:0]];

  // Packet starts queued behind the word being read
  // Only published words are counted, and their entries are stable. The
  // decoder takes the count of the cycle before a restart, because the
  // restart discards these packets unread.
  always_comb begin
    write_seen_ptr = write_gray_seen;
    for (int shift = 1; shift < PTR_W; shift++) begin
      write_seen_ptr = write_seen_ptr ^ (write_gray_seen >> shift);
    end
  end

  assign read_fill = write_seen_ptr - read_ptr;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [DEPTH_LOG2-1:0] offset;
      offset = DEPTH_LOG2'(index) - read_ptr[DEPTH_LOG2-1:0];
      queued_start[index] = storage[index][32] && offset != '0 && PTR_W'(offset) < read_fill;
    end
  end

  always_comb begin
    queued_sum = '0;
    for (int index = 0; index < DEPTH; index++) begin
      queued_sum = queued_sum + 3'(queued_start[index]);
    end
  end

  always_ff @(posedge clk) begin
    read_queued_starts <= queued_sum;
  end

endmodule
