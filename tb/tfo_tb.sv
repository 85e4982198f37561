// =====================================================================
// tfo_tb.sv
// Self-checking testbench of the TFO estimator
// =====================================================================

module tfo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===================================================================
  // Limits and sizes
  // ===================================================================

  localparam real ACLK_NS            = 8.138;
  localparam real ACLK_SKEW_NS       = 1.0;
  localparam int  SCAN_CHAINS        = 28;
  localparam int  RESET_CLK_CYCLES   = 64;
  localparam int  RESET_ACLK_CYCLES  = 8;
  localparam int  RESULT_DROP_CYCLES = 8;
  localparam int  WORDS_AFTER_RESET  = 4;
  localparam int  READY_DROP_ACLK    = 6;
  localparam int  INGRESS_READY_DROP_ACLK = 4;
  localparam int  READY_RETURN_ACLK  = 16;
  localparam int  WINDOW_WORDS       = 1539;
  localparam int  PAYLOAD_WORDS      = 1536;
  localparam int  SAMPLES            = 2048;
  localparam int  WINDOW_PERIOD_CLK  = 35333;
  localparam int  PASS_LIMIT         = 2100;
  localparam int  TURNAROUND_LIMIT   = 40;
  localparam int  WINDOW_LIMIT       = 35000;
  localparam int  WORKLOAD_LIMIT     = 20000;
  localparam int  BIST_MIN_CYCLES    = 10 * SAMPLES;
  localparam int  BIST_MAX_CYCLES    = 200000;
  localparam int  PACE_LAG_ACLK      = 4;
  localparam int  TS_OFFSET_MAX      = 8;
  localparam int  FAIL_LIMIT         = 20;
  localparam int  SWEEP_STEPS        = 12;

  localparam int  IN_STORE   = 65536;
  localparam int  OUT_STORE  = 16384;
  localparam int  FILE_WORDS = 32768;
  localparam int  CASES      = 16;

  localparam logic [7:0] ESTIMATE_TYPE = 8'hE5;
  localparam logic [7:0] DUMP_TYPE     = 8'hD5;

  // Data words of one coarse pass in a surface dump, from the cases
  int dump_pass_words = 0;

  // ===================================================================
  // Design
  // ===================================================================

  logic                   s_axis_aclk;
  logic                   s_axis_aresetn;
  logic [31:0]            s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic                   s_axis_tlast;
  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_en;
  logic                   mbist_start;
  logic                   mbist_done;
  logic [4:0]             mbist_fail;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;

  tfo_top dut (
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (s_axis_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast)
  );

  // ===================================================================
  // Run settings
  // ===================================================================

  string       test_name;
  string       case_dir;
  real         period_ns;
  real         aclk_phase_ns;
  logic [31:0] seed;
  int          watchdog_cycles;
  bit          clocks_on   = 0;
  bit          watchdog_on = 0;

  // ===================================================================
  // Random numbers
  // ===================================================================

  // Own generator, so that both simulators draw the same sequence
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] main_random;
  logic [31:0] ingress_random;
  logic [31:0] result_random;

  function automatic int draw(input int range);
    main_random = next_random(main_random);
    return int'(main_random % range);
  endfunction

  // ===================================================================
  // Failures and figures
  // ===================================================================

  int          fail_count;
  int          estimates_seen;
  int          pass_cycles_max;
  int          turnaround_max;
  int          window_cycles_max;
  int          run_cycles;
  bit          run_started;
  real         zero_edge_ns;
  logic [31:0] last_start_ts;
  logic [31:0] last_end_ts;

  task automatic finish_run();
    if (estimates_seen > 0) begin
      $display("FIGURE pass_cycles %0d", pass_cycles_max);
      $display("FIGURE turnaround_cycles %0d", turnaround_max);
      $display("FIGURE window_cycles %0d", window_cycles_max);
      $display("FIGURE run_cycles %0d", run_cycles);
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", fail_count, test_name);
    end
    $finish;
  endtask

  task automatic note(input string message);
    $display("%t: %s", $realtime, message);
  endtask

  // Checks that fail in the same step as the last one are dropped, so
  // that the verdict is printed once
  task automatic fail(input string message);
    fail_count++;
    if (fail_count > FAIL_LIMIT) begin
      return;
    end
    $display("BENCH FAIL at %t: %s", $realtime, message);
    if (fail_count == FAIL_LIMIT) begin
      finish_run();
    end
  endtask

  // ===================================================================
  // Case files
  // ===================================================================

  logic [32:0] in_store   [0:IN_STORE-1];
  logic [64:0] out_store  [0:OUT_STORE-1];
  logic [63:0] mask_store [0:OUT_STORE-1];
  int          in_used;
  int          out_used;

  logic [35:0] file_in   [0:FILE_WORDS];
  logic [67:0] file_out  [0:FILE_WORDS];
  logic [67:0] file_mask [0:FILE_WORDS];

  int          case_in_base   [0:CASES-1];
  int          case_in_count  [0:CASES-1];
  int          case_out_base  [0:CASES-1];
  int          case_out_count [0:CASES-1];
  int          cases_loaded;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Compare bits that every expected packet must keep: all but the
  // timing fields, with seq and dropped checked by the bench itself
  function automatic logic [63:0] required_mask(input logic [7:0] kind, input int index);
    if (kind == ESTIMATE_TYPE) begin
      case (index)
        0:       return 64'hFF00_FF00_FFFF_FFFF;
        1:       return 64'hFFFF_FFFF_FFFF_FFFF;
        2:       return 64'hFFFF_FFFF_0000_0000;
        3:       return 64'h0000_0000_FFFF_FFFF;
        default: return 64'h0;
      endcase
    end
    if (index == 0) begin
      return 64'hFF00_FFFF_FFFF_FFFF;
    end
    return 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic read_inputs(input string name, input int slot);
    string path;
    int    count;
    path = {case_dir, "/", name, ".in.hex"};
    case_in_base[slot]  = in_used;
    case_in_count[slot] = 0;
    if (!file_exists(path)) begin
      fail({"case file missing: ", path});
      return;
    end
    for (int index = 0; index <= FILE_WORDS; index++) begin
      file_in[index] = '1;
    end
    $readmemh(path, file_in);
    count = int'(file_in[0]);
    if (count <= 0 || count >= FILE_WORDS || in_used + count > IN_STORE) begin
      fail($sformatf("%s: bad word count %0d", path, count));
      return;
    end
    if (file_in[count] === '1 || file_in[count + 1] !== '1) begin
      fail($sformatf("%s: word count %0d disagrees with the file", path, count));
      return;
    end
    for (int index = 1; index <= count; index++) begin
      if (file_in[index][35:33] !== 3'b000) begin
        fail($sformatf("%s: word %0d has bits above tlast", path, index));
      end
      in_store[in_used + index - 1] = file_in[index][32:0];
    end
    case_in_count[slot] = count;
    in_used = in_used + count;
  endtask

  task automatic read_results(input string name, input int slot);
    string       out_path;
    string       mask_path;
    int          count;
    int          position;
    int          length;
    logic [7:0]  kind;
    logic [63:0] missing;
    out_path  = {case_dir, "/", name, ".out.hex"};
    mask_path = {case_dir, "/", name, ".mask.hex"};
    case_out_base[slot]  = out_used;
    case_out_count[slot] = 0;
    if (!file_exists(out_path) || !file_exists(mask_path)) begin
      fail({"case file missing: ", out_path, " or ", mask_path});
      return;
    end
    for (int index = 0; index <= FILE_WORDS; index++) begin
      file_out[index]  = '1;
      file_mask[index] = '1;
    end
    $readmemh(out_path, file_out);
    $readmemh(mask_path, file_mask);
    count = int'(file_out[0]);
    if (count < 0 || count >= FILE_WORDS || out_used + count > OUT_STORE) begin
      fail($sformatf("%s: bad word count %0d", out_path, count));
      return;
    end
    if (int'(file_mask[0]) != count) begin
      fail($sformatf("%s: %0d masks for %0d words", mask_path, int'(file_mask[0]), count));
      return;
    end
    if ((count > 0 && file_out[count] === '1) || file_out[count + 1] !== '1) begin
      fail($sformatf("%s: word count %0d disagrees with the file", out_path, count));
      return;
    end
    if (file_mask[count + 1] !== '1) begin
      fail($sformatf("%s: longer than its count", mask_path));
      return;
    end
    for (int index = 1; index <= count; index++) begin
      if (file_out[index][67:65] !== 3'b000) begin
        fail($sformatf("%s: word %0d has bits above tlast", out_path, index));
      end
      out_store[out_used + index - 1]  = file_out[index][64:0];
      if (file_mask[index][67:64] !== 4'h0) begin
        fail($sformatf("%s: word %0d is wider than 64 bits", mask_path, index));
      end
      mask_store[out_used + index - 1] = file_mask[index][63:0];
    end

    // Expected packets framed as the interface defines them
    position = 0;
    while (position < count) begin
      kind = out_store[out_used + position][63:56];
      if (kind == ESTIMATE_TYPE) begin
        length = 5;
      end else if (kind == DUMP_TYPE) begin
        // The dump's size follows the lane count, so it is taken from the
        // first expected dump and held for every later one
        length = 1;
        while (position + length < count && !out_store[out_used + position + length - 1][64]) begin
          length++;
        end
        if (dump_pass_words == 0 && out_store[out_used + position][45:42] != 4'd0) begin
          dump_pass_words = (length - 1) / int'(out_store[out_used + position][45:42]);
        end
        if (length != 1 + dump_pass_words * int'(out_store[out_used + position][45:42])) begin
          fail($sformatf("%s: dump at word %0d has %0d words, not %0d a pass", out_path, position + 1,
                         length, dump_pass_words));
        end
      end else begin
        fail($sformatf("%s: word %0d is no packet header", out_path, position + 1));
        return;
      end
      for (int index = 0; index < length; index++) begin
        if (position + index >= count) begin
          fail($sformatf("%s: packet at word %0d is cut short", out_path, position + 1));
          return;
        end
        if (out_store[out_used + position + index][64] != (index == length - 1)) begin
          fail($sformatf("%s: tlast misplaced at word %0d", out_path, position + index + 1));
        end
        missing = required_mask(kind, index) & ~mask_store[out_used + position + index];
        if (missing != 64'h0) begin
          fail($sformatf("%s: word %0d leaves result bits %h out of the compare",
                         mask_path, position + index + 1, missing));
        end
      end
      position = position + length;
    end
    case_out_count[slot] = count;
    out_used = out_used + count;
  endtask

  task automatic load_case(input string name, input bit with_results, output int slot);
    slot = cases_loaded;
    cases_loaded++;
    read_inputs(name, slot);
    case_out_base[slot]  = out_used;
    case_out_count[slot] = 0;
    if (with_results) begin
      read_results(name, slot);
    end
  endtask

  task automatic load_results(input string name, output int slot);
    slot = cases_loaded;
    cases_loaded++;
    case_in_base[slot]  = in_used;
    case_in_count[slot] = 0;
    read_results(name, slot);
  endtask

  // Full reference of one user with random chips, as a bench-made case
  task automatic make_reference(input logic [1:0] user, output int slot);
    slot = cases_loaded;
    cases_loaded++;
    case_in_base[slot]   = in_used;
    case_in_count[slot]  = 257;
    case_out_base[slot]  = out_used;
    case_out_count[slot] = 0;
    in_store[in_used] = {1'b0, 4'h1, user, 4'h0, 6'd0, 2'b00, 6'd63, 8'h00};
    for (int index = 1; index <= 256; index++) begin
      main_random = next_random(main_random);
      in_store[in_used + index] = {index == 256, main_random};
    end
    in_used = in_used + 257;
  endtask

  function automatic int packet_length(input int position, input int stop);
    int length;
    length = 0;
    while (position + length < stop) begin
      length++;
      if (in_store[position + length - 1][32]) begin
        break;
      end
    end
    return length;
  endfunction

  function automatic bit has_window(input int slot);
    int position;
    int stop;
    position = case_in_base[slot];
    stop     = position + case_in_count[slot];
    while (position < stop) begin
      if (in_store[position][31:28] == 4'h2) begin
        return 1;
      end
      position = position + packet_length(position, stop);
    end
    return 0;
  endfunction

  // ===================================================================
  // Clocks and bench timestamp
  // ===================================================================

  // bench_ts counts clk edges since the clk domain left reset or BIST
  int unsigned bench_ts;

  always @(posedge clk) begin
    if (!rst_n || mbist_en) begin
      bench_ts <= 0;
    end else begin
      if (bench_ts == 0) begin
        zero_edge_ns = $realtime;
      end
      bench_ts <= bench_ts + 1;
    end
    if (rst_n && !mbist_en) begin
      run_started = 1;
    end
    if (run_started) begin
      run_cycles++;
    end
  end

  // ===================================================================
  // Ingress source
  // ===================================================================

  bit          reset_acted;
  bit          ingress_reset_seen;
  int          ingress_reset_edges;
  bit          ready_fault_shown;
  int          block_edges;
  int          block_words;
  bit          recovering;
  int          recover_edges;
  int          gap_percent;
  bit          source_reset;
  int          tx_total;
  int          tx_packet_words;
  bit          packet_open;
  bit          packet_cut;
  logic [3:0]  packet_type;
  real         pace_lag_max_ns;
  int          pace_lag_word;
  int          ready_wait_max;
  int unsigned window_ts_queue [$];

  task automatic accept_word(input logic [32:0] word);
    tx_total++;
    if (!packet_open) begin
      packet_open     = 1;
      packet_cut      = 0;
      packet_type     = word[31:28];
      tx_packet_words = 0;
    end
    tx_packet_words++;
    if (!rst_n || mbist_en) begin
      packet_cut = 1;
      if (reset_acted) begin
        block_words++;
        if (block_words > WORDS_AFTER_RESET) begin
          fail($sformatf("ingress word %0d accepted after rst_n fell or BIST began", block_words));
        end
      end
    end
    if (word[32]) begin
      if (packet_type == 4'h2 && tx_packet_words == WINDOW_WORDS && !packet_cut) begin
        window_ts_queue.push_back(bench_ts);
      end
      packet_open = 0;
    end
  endtask

  // A packet open when the clk domain is reset or enters BIST is lost
  always @(negedge rst_n or posedge mbist_en) begin
    if (packet_open) begin
      packet_cut = 1;
    end
  end

  // Inputs change a little after the rising edge and outputs are read
  // at the falling edge, so that neither races the design's own edge
  task automatic ingress_edge();
    @(posedge s_axis_aclk);
    #(ACLK_SKEW_NS);
  endtask

  // Offer words one by one. With origin_ns not negative, payload word
  // j of a window is offered no earlier than origin_ns plus j sample
  // groups, and the three header words go as soon as the stream allows.
  // An ingress reset ends the packet, as it would for a real source.
  task automatic send_words(input int base, input int count, input real origin_ns,
                            output bit aborted);
    real release_ns;
    real lag_ns;
    bit  taken;
    int  waited;
    aborted = 0;
    for (int index = 0; index < count; index++) begin
      if (gap_percent > 0) begin
        ingress_random = next_random(ingress_random);
        while (int'(ingress_random % 100) < gap_percent) begin
          s_axis_tvalid = 1'b0;
          ingress_edge();
          if (source_reset) begin
            aborted     = 1;
            packet_open = 0;
            return;
          end
          ingress_random = next_random(ingress_random);
        end
      end

      release_ns = origin_ns + (index - 3) * (WINDOW_PERIOD_CLK * period_ns / PAYLOAD_WORDS);
      if (origin_ns >= 0.0 && index >= 3) begin
        while ($realtime < release_ns) begin
          s_axis_tvalid = 1'b0;
          ingress_edge();
        end
      end

      s_axis_tvalid = 1'b1;
      s_axis_tdata  = in_store[base + index][31:0];
      s_axis_tlast  = in_store[base + index][32];
      waited        = 0;
      do begin
        // Read ready in the low half of the clock, where it is steady
        if (s_axis_aclk === 1'b0) begin
          #0.01;
        end else begin
          @(negedge s_axis_aclk);
        end
        taken = s_axis_tready === 1'b1;
        ingress_edge();
        if (source_reset) begin
          aborted     = 1;
          packet_open = 0;
          return;
        end
        waited++;
      end while (!taken);
      if (waited - 1 > ready_wait_max) begin
        ready_wait_max = waited - 1;
      end
      accept_word(in_store[base + index]);
      if (origin_ns >= 0.0 && index >= 3) begin
        lag_ns = $realtime - ACLK_SKEW_NS - release_ns;
        if (lag_ns > pace_lag_max_ns) begin
          pace_lag_max_ns = lag_ns;
          pace_lag_word   = index;
        end
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // Send a case's packets, all or only its windows
  task automatic send_case(input int slot, input bit windows_only, input real origin_ns,
                           output bit aborted);
    int position;
    int stop;
    int length;
    position = case_in_base[slot];
    stop     = position + case_in_count[slot];
    aborted  = 0;
    while (position < stop) begin
      length = packet_length(position, stop);
      if (!windows_only || in_store[position][31:28] == 4'h2) begin
        if (in_store[position][31:28] == 4'h2) begin
          send_words(position, length, origin_ns, aborted);
        end else begin
          send_words(position, length, -1.0, aborted);
        end
        if (aborted) begin
          return;
        end
      end
      position = position + length;
    end
  endtask

  task automatic send(input int slot);
    bit aborted;
    send_case(slot, 0, -1.0, aborted);
  endtask

  // Send one packet of a case, counted from 0
  task automatic send_packet(input int slot, input int index);
    int position;
    int stop;
    bit aborted;
    position = case_in_base[slot];
    stop     = position + case_in_count[slot];
    for (int skip = 0; skip < index && position < stop; skip++) begin
      position = position + packet_length(position, stop);
    end
    if (position >= stop) begin
      fail($sformatf("case slot %0d has no packet %0d", slot, index));
      return;
    end
    send_words(position, packet_length(position, stop), -1.0, aborted);
  endtask

  function automatic int packet_count(input int slot);
    int position;
    int stop;
    int count;
    position = case_in_base[slot];
    stop     = position + case_in_count[slot];
    count    = 0;
    while (position < stop) begin
      position = position + packet_length(position, stop);
      count++;
    end
    return count;
  endfunction

  // ===================================================================
  // Ingress checks
  // ===================================================================

  always @(posedge s_axis_aclk) begin
    ingress_reset_seen = !s_axis_aresetn;
    if (ingress_reset_seen) begin
      ingress_reset_edges++;
    end else begin
      ingress_reset_edges = 0;
      ready_fault_shown   = 0;
    end
  end

  always @(negedge s_axis_aclk) begin
    // Ingress reset: ready falls within three edges of the first that sees it
    if (reset_acted && ingress_reset_seen && ingress_reset_edges >= INGRESS_READY_DROP_ACLK &&
        s_axis_tready !== 1'b0 && !ready_fault_shown) begin
      fail($sformatf("s_axis_tready %b after %0d s_axis_aclk edges that saw s_axis_aresetn low",
                     s_axis_tready, ingress_reset_edges));
      ready_fault_shown = 1;
    end

    // Main reset and BIST: a few words may still pass, then ready falls
    if (reset_acted && (!rst_n || mbist_en)) begin
      block_edges++;
      if (block_edges > READY_DROP_ACLK && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready high %0d s_axis_aclk edges into a reset or BIST", block_edges));
      end
    end else begin
      block_edges = 0;
      block_words = 0;
    end

    // Ready returns after the last reset ends
    if (!s_axis_aresetn || !rst_n || mbist_en) begin
      recovering    = 1;
      recover_edges = 0;
    end else if (recovering) begin
      recover_edges++;
      if (s_axis_tready === 1'b1) begin
        recovering = 0;
      end else if (recover_edges > READY_RETURN_ACLK + 1) begin
        fail($sformatf("s_axis_tready still low %0d s_axis_aclk cycles after reset", recover_edges - 1));
        recovering = 0;
      end
    end

    if (run_started && s_axis_aresetn && rst_n && !mbist_en && $isunknown(s_axis_tready)) begin
      fail("s_axis_tready unknown");
    end
  end

  // ===================================================================
  // Result sink
  // ===================================================================

  int stall_percent;
  int stall_longest;
  int stall_left;
  bit result_hold;
  int hold_after_words;
  bit last_word_stall;
  bit last_word_stalled;

  // With last_word_stall, the last word of every packet waits one cycle,
  // so that the word behind it is offered against a full output register
  initial begin
    wait (clocks_on);
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (result_hold) begin
        m_axis_tready = 1'b0;
      end else if (stall_left > 0) begin
        stall_left--;
        m_axis_tready = 1'b0;
      end else if (last_word_stall && !last_word_stalled && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
        last_word_stalled = 1;
        m_axis_tready     = 1'b0;
      end else begin
        last_word_stalled = 0;
        result_random = next_random(result_random);
        if (stall_percent > 0 && int'(result_random % 100) < stall_percent) begin
          result_random = next_random(result_random);
          stall_left    = int'(result_random % stall_longest);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
    end
  end

  // ===================================================================
  // Result checks
  // ===================================================================

  typedef struct packed {
    logic        last;
    logic [63:0] data;
    logic [63:0] mask;
    logic [7:0]  dropped_low;
    logic [7:0]  dropped_high;
  } expected_t;

  expected_t   expected_queue [$];
  int          result_blocked_edges;
  int          function_edges;
  int          stall_cycles;
  bit          held;
  logic [64:0] held_word;
  int          rx_index;
  int          rx_length;
  logic [7:0]  rx_type;
  logic [63:0] rx_estimate [0:4];
  int          expected_index;
  int unsigned job_seq;
  logic [7:0]  dump_seq;
  logic [7:0]  last_dropped;
  bit          end_known;
  logic [31:0] previous_end_ts;

  // Expectations of one case. Its first estimate counts dropped_low to
  // dropped_high more packets than the model, for packets cut by resets
  // before it.
  task automatic expect_case_dropped(input int slot, input int dropped_low, input int dropped_high);
    expected_t entry;
    int        index;
    bit        first;
    int        low;
    int        high;
    index = 0;
    first = 1;
    for (int position = 0; position < case_out_count[slot]; position++) begin
      entry.last = out_store[case_out_base[slot] + position][64];
      entry.data = out_store[case_out_base[slot] + position][63:0];
      entry.mask = mask_store[case_out_base[slot] + position];
      entry.dropped_low  = entry.data[39:32];
      entry.dropped_high = entry.data[39:32];
      if (index == 0 && entry.data[63:56] == ESTIMATE_TYPE && first) begin
        low  = int'(entry.data[39:32]) + dropped_low;
        high = int'(entry.data[39:32]) + dropped_high;
        entry.dropped_low  = (low > 255) ? 8'd255 : 8'(low);
        entry.dropped_high = (high > 255) ? 8'd255 : 8'(high);
        first = 0;
      end
      expected_queue.push_back(entry);
      index = entry.last ? 0 : index + 1;
    end
  endtask

  task automatic expect_case(input int slot, input int dropped_slack);
    expect_case_dropped(slot, 0, dropped_slack);
  endtask

  task automatic check_estimate();
    int          coarse;
    int          fine;
    int          passes;
    longint      window_cycles;
    longint      pass_cycles;
    longint      turnaround;
    longint      start_ts;
    longint      end_ts;
    longint      span;
    longint      written_ts;
    coarse        = int'(rx_estimate[0][45:42]);
    fine          = int'(rx_estimate[0][41:40]);
    passes        = coarse + fine;
    window_cycles = longint'(rx_estimate[2][31:0]);
    pass_cycles   = longint'(rx_estimate[3][63:48]);
    turnaround    = longint'(rx_estimate[3][47:32]);
    start_ts      = longint'(rx_estimate[4][63:32]);
    end_ts        = longint'(rx_estimate[4][31:0]);
    span          = end_ts - start_ts + 1;
    estimates_seen++;

    // Limits of the specification
    if (pass_cycles < SAMPLES || pass_cycles > PASS_LIMIT) begin
      fail($sformatf("pass_cycles %0d outside %0d to %0d", pass_cycles, SAMPLES, PASS_LIMIT));
    end
    if (passes == 1 && turnaround != 0) begin
      fail($sformatf("turnaround_cycles %0d in a job of one pass", turnaround));
    end
    if (turnaround > TURNAROUND_LIMIT) begin
      fail($sformatf("turnaround_cycles %0d over %0d", turnaround, TURNAROUND_LIMIT));
    end
    if (window_cycles > WINDOW_LIMIT) begin
      fail($sformatf("window_cycles %0d over %0d", window_cycles, WINDOW_LIMIT));
    end

    // Timestamps against each other and against the bench's own count
    if (passes < 1 || passes > 10) begin
      fail($sformatf("estimate reports %0d coarse and %0d fine passes", coarse, fine));
    end
    if (start_ts == 0 || span < longint'(passes) * SAMPLES
        || span > longint'(passes) * pass_cycles + longint'(passes - 1) * turnaround) begin
      fail($sformatf("start_ts %0d and end_ts %0d do not fit %0d passes of at most %0d cycles",
                     start_ts, end_ts, passes, pass_cycles));
    end
    if (end_ts >= longint'(bench_ts)) begin
      fail($sformatf("end_ts %0d not before the estimate left at %0d", end_ts, bench_ts));
    end
    if (end_known && start_ts <= longint'(previous_end_ts)) begin
      fail($sformatf("start_ts %0d overlaps the previous job ending at %0d", start_ts, previous_end_ts));
    end
    if (window_cycles + stall_cycles < span) begin
      fail($sformatf("window_cycles %0d shorter than the job's reads (%0d cycles, %0d stalled)",
                     window_cycles, span, stall_cycles));
    end
    if (window_ts_queue.size() == 0) begin
      fail("estimate with no complete window sent since reset");
    end else begin
      written_ts = longint'(window_ts_queue.pop_front());
      if (start_ts + TS_OFFSET_MAX <= written_ts) begin
        fail($sformatf("job started at %0d before its window was complete at %0d", start_ts, written_ts));
      end
      if (window_cycles > end_ts - written_ts + TS_OFFSET_MAX) begin
        fail($sformatf("window_cycles %0d longer than from the window's end at %0d to end_ts %0d",
                       window_cycles, written_ts, end_ts));
      end
    end
    previous_end_ts = rx_estimate[4][31:0];
    end_known       = 1;
    last_start_ts   = rx_estimate[4][63:32];
    last_end_ts     = rx_estimate[4][31:0];

    if (int'(pass_cycles) > pass_cycles_max) begin
      pass_cycles_max = int'(pass_cycles);
    end
    if (int'(turnaround) > turnaround_max) begin
      turnaround_max = int'(turnaround);
    end
    if (int'(window_cycles) > window_cycles_max) begin
      window_cycles_max = int'(window_cycles);
    end
  endtask

  task automatic take_word(input logic [63:0] data, input logic last);
    expected_t   entry;
    logic [63:0] mask;

    // Framing from the received header
    if (rx_index == 0) begin
      rx_type = data[63:56];
      if (rx_type == ESTIMATE_TYPE) begin
        rx_length = 5;
      end else if (rx_type == DUMP_TYPE) begin
        rx_length = 1 + dump_pass_words * int'(data[45:42]);
      end else begin
        rx_length = 0;
        fail($sformatf("result packet of unknown type %h", rx_type));
      end
    end
    if (rx_type == ESTIMATE_TYPE && rx_index < 5) begin
      rx_estimate[rx_index] = data;
    end
    if (rx_length != 0 && last != (rx_index == rx_length - 1)) begin
      fail($sformatf("m_axis_tlast %0d on word %0d of a %0d-word packet", last, rx_index, rx_length));
    end

    // Compare with the model
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected result word %h", data));
    end else begin
      entry = expected_queue.pop_front();
      mask  = entry.mask;
      if (expected_index == 0 && entry.data[63:56] == ESTIMATE_TYPE) begin
        mask[55:48] = 8'h00;
        mask[39:32] = 8'h00;
        if (data[55:48] !== job_seq[7:0]) begin
          fail($sformatf("estimate seq %0d, expected %0d", data[55:48], job_seq[7:0]));
        end
        if (data[39:32] < entry.dropped_low || data[39:32] > entry.dropped_high) begin
          fail($sformatf("estimate dropped %0d, expected %0d to %0d",
                         data[39:32], entry.dropped_low, entry.dropped_high));
        end
        dump_seq     = job_seq[7:0];
        last_dropped = data[39:32];
        job_seq++;
      end
      if (expected_index == 0 && entry.data[63:56] == DUMP_TYPE) begin
        mask[55:48] = 8'h00;
        if (data[55:48] !== dump_seq) begin
          fail($sformatf("dump seq %0d, expected %0d", data[55:48], dump_seq));
        end
      end
      if (((data ^ entry.data) & mask) !== 64'h0 || last !== entry.last) begin
        fail($sformatf("result word %0d of packet %h: expected %h last %0d, seen %h last %0d, mask %h",
                       expected_index, rx_type, entry.data, entry.last, data, last, mask));
      end
      expected_index = entry.last ? 0 : expected_index + 1;
    end

    if (hold_after_words > 0) begin
      hold_after_words--;
      if (hold_after_words == 0) begin
        result_hold = 1;
      end
    end

    if (last || (rx_length != 0 && rx_index == rx_length - 1)) begin
      if (rx_type == ESTIMATE_TYPE && rx_index == 4) begin
        check_estimate();
      end
      rx_index = 0;
    end else begin
      rx_index++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n || mbist_en) begin
      // Everything in flight is lost
      result_blocked_edges++;
      function_edges = 0;
      if (reset_acted && result_blocked_edges > RESULT_DROP_CYCLES && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid not low %0d cycles into a reset or BIST", result_blocked_edges));
      end
      expected_queue.delete();
      window_ts_queue.delete();
      rx_index       = 0;
      expected_index = 0;
      job_seq        = 0;
      stall_cycles   = 0;
      held           = 0;
      end_known      = 0;
    end else begin
      result_blocked_edges = 0;
      function_edges++;
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) begin
        fail("m_axis_tvalid or m_axis_tlast unknown");
      end
      if (function_edges > 8 && (mbist_done !== 1'b0 || mbist_fail !== 5'b0)) begin
        fail($sformatf("BIST outputs %0d %b outside BIST", mbist_done, mbist_fail));
      end

      // A word offered is held until it is taken
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_word)) begin
        fail($sformatf("m_axis word %h changed before it was taken", held_word[63:0]));
      end
      held      = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tlast, m_axis_tdata};
      if (held) begin
        stall_cycles++;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if ($isunknown(m_axis_tdata)) begin
          fail("m_axis_tdata unknown while valid");
        end
        take_word(m_axis_tdata, m_axis_tlast);
      end
    end
  end

  task automatic wait_results(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (expected_queue.size() != 0 || rx_index != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%0d result words still missing after %0d cycles",
                       expected_queue.size(), limit_cycles));
        expected_queue.delete();
        return;
      end
    end
  endtask

  // ===================================================================
  // Resets and BIST
  // ===================================================================

  // Hold the chosen resets low for the minimum length of the
  // interface: 64 clk and 8 s_axis_aclk rising edges, both counted
  task automatic pulse_reset(input bit core, input bit ingress);
    if (ingress) begin
      source_reset   = 1;
      s_axis_tvalid  = 1'b0;
      s_axis_aresetn = 1'b0;
    end
    if (core) begin
      rst_n = 1'b0;
    end
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_ACLK_CYCLES) @(posedge s_axis_aclk);
    join
    #0.05;

    // Judged at the end of every reset, the one at power-up included
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready %b at the end of a reset", s_axis_tready));
    end
    if (core && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid %b at the end of rst_n", m_axis_tvalid));
    end
    reset_acted = 1;

    // Ready in the first cycle after rst_n; after an ingress reset alone
    // the sink raises it at its own time, to avoid racing a waiting word
    hold_after_words = 0;
    if (result_hold) begin
      result_hold = 0;
      if (core) begin
        m_axis_tready = 1'b1;
      end
    end
    if (core) begin
      rst_n = 1'b1;
    end
    if (ingress) begin
      s_axis_aresetn = 1'b1;
      source_reset   = 0;
    end
  endtask

  task automatic run_bist(input logic [4:0] expected_fail);
    int cycles;
    repeat (8) @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 5'b0) begin
      fail($sformatf("BIST outputs %0d %b before BIST started", mbist_done, mbist_fail));
    end
    #(draw(1000) / 1000.0 * period_ns);
    mbist_start = 1'b1;
    repeat (16) @(posedge clk);
    mbist_start = 1'b0;
    cycles = 16;
    while (mbist_done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > BIST_MAX_CYCLES) begin
        fail($sformatf("mbist_done not high after %0d cycles", cycles));
        return;
      end
    end
    $display("BIST done after %0d cycles, mbist_fail %b", cycles, mbist_fail);
    if (cycles < BIST_MIN_CYCLES) begin
      fail($sformatf("BIST ended after %0d cycles, too few for March C- on %0d words", cycles, SAMPLES));
    end
    if (mbist_fail !== expected_fail) begin
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expected_fail));
    end
    repeat (64) begin
      @(negedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== expected_fail) begin
        fail("BIST outputs did not hold");
        break;
      end
    end
  endtask

  task automatic leave_bist();
    #(draw(1000) / 1000.0 * period_ns);
    mbist_en = 1'b0;
    repeat (8) @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 5'b0) begin
      fail($sformatf("BIST outputs %0d %b after mbist_en fell", mbist_done, mbist_fail));
    end
  endtask

  // ===================================================================
  // Tile at its own ports
  // ===================================================================

  // A second tile, driven by the bench, takes what the top never sends a
  // tile: stalls within a pass, a reset within a pass while the broadcast
  // runs on, and sums that sit at the edge of the magnitude's truncation.
  localparam int  LANES             = tfo_pkg::LANES;
  localparam int  RESULTS           = 2 * LANES;
  localparam int  TILE_PASSES       = 4;
  localparam int  TILE_RESET_CYCLES = 8;
  localparam int  PEAK_WAIT_CYCLES  = 16;
  localparam int  LONGEST_DELAY     = (LANES - 1) * 8;
  localparam real PI                = 3.14159265358979323846;

  // Its clock runs only while it is tested, to keep the other runs fast
  bit          tile_clock_on;
  logic        tile_clk;
  logic        tile_rst_n;
  logic [2:0]  tile_number;
  logic        tile_bc_valid;
  logic        tile_bc_first;
  logic        tile_bc_last;
  logic [23:0] tile_bc_sample;
  logic [3:0]  tile_bc_chip;
  logic        tile_bc_chip_valid;
  logic        tile_bc_param_valid;
  logic [1:0]  tile_bc_param_sel;
  logic [15:0] tile_bc_param_data;
  logic        tile_bc_unload;
  logic        tile_peak_valid;
  logic [31:0] tile_peak_mag;
  logic [7:0]  tile_peak_hyp;
  logic        tile_res_valid;
  logic [7:0]  tile_res_hyp;
  logic [31:0] tile_res_mag;
  logic [2:0]  tile_scan_out;

  assign tile_clk = clk && tile_clock_on;

  tfo_tile direct_tile (
    .clk            (tile_clk),
    .rst_n          (tile_rst_n),
    .tile_id        (tile_number),
    .scan_en        (scan_en),
    .scan_in        (3'b000),
    .bc_valid       (tile_bc_valid),
    .bc_first       (tile_bc_first),
    .bc_last        (tile_bc_last),
    .bc_sample      (tile_bc_sample),
    .bc_chip        (tile_bc_chip),
    .bc_chip_valid  (tile_bc_chip_valid),
    .bc_param_valid (tile_bc_param_valid),
    .bc_param_sel   (tile_bc_param_sel),
    .bc_param_data  (tile_bc_param_data),
    .bc_unload      (tile_bc_unload),
    .rt_peak_valid  (tile_peak_valid),
    .rt_peak_mag    (tile_peak_mag),
    .rt_peak_hyp    (tile_peak_hyp),
    .rt_res_valid   (tile_res_valid),
    .rt_res_hyp     (tile_res_hyp),
    .rt_res_mag     (tile_res_mag),
    .scan_out       (tile_scan_out)
  );

  // Checks of the tile's outputs
  bit tile_watch;
  bit tile_done;
  bit peak_due;
  int peak_pass;
  int peak_earliest;
  int peak_latest;
  int tile_peaks;
  bit unload_due;
  int unload_pass;
  int unload_first;
  int tile_results;

  logic [31:0] tile_random;

  function automatic int tile_draw(input int range);
    tile_random = next_random(tile_random);
    return int'(tile_random % range);
  endfunction

  // Passes, each with its own window, reference and parameters
  logic [23:0] tile_sample   [0:TILE_PASSES-1][0:SAMPLES-1];
  logic [3:0]  tile_chip     [0:TILE_PASSES-1][0:SAMPLES-1];
  bit          tile_stall    [0:TILE_PASSES-1][0:SAMPLES-1];
  logic [15:0] tile_f0       [0:TILE_PASSES-1];
  logic [15:0] tile_fs       [0:TILE_PASSES-1];
  logic [1:0]  tile_code     [0:TILE_PASSES-1];
  int          tile_tau0     [0:TILE_PASSES-1];
  logic [31:0] tile_expected [0:TILE_PASSES-1][0:RESULTS-1];
  int          tile_best     [0:TILE_PASSES-1];

  // ===================================================================
  // Tile model
  // ===================================================================

  int cosine_table [0:255];
  int sine_table   [0:255];
  int rotated_i    [0:SAMPLES-1];
  int rotated_q    [0:SAMPLES-1];

  function automatic int round_away(input real value);
    if (value < 0.0) begin
      return -int'($floor(0.5 - value));
    end
    return int'($floor(value + 0.5));
  endfunction

  task automatic make_tables();
    for (int angle = 0; angle < 256; angle++) begin
      cosine_table[angle] = round_away(2047.0 * $cos(2.0 * PI * angle / 256.0));
      sine_table[angle]   = round_away(2047.0 * $sin(2.0 * PI * angle / 256.0));
    end
  endtask

  function automatic logic [7:0] tile_hyp(input int result);
    return {tile_number, result >= LANES, 4'(result % LANES)};
  endfunction

  // Magnitudes of the tile's results, by the formulas of the interface
  task automatic model_tile_pass(input int pass);
    logic [15:0] frequency;
    logic [15:0] phase;
    int          step;
    int          sample_i;
    int          sample_q;
    int          angle;
    int          index;
    int          chip_i;
    int          chip_q;
    int          sum_i;
    int          sum_q;
    int          result;
    longint      square;
    step = 1 << tile_code[pass];
    tile_best[pass] = 0;
    for (int k = 0; k < 2; k++) begin
      frequency = tile_f0[pass] + 16'(2 * int'(tile_number) + k) * tile_fs[pass];
      phase     = 16'd0;
      for (int n = 0; n < SAMPLES; n++) begin
        sample_i     = int'(signed'(tile_sample[pass][n][11:0]));
        sample_q     = int'(signed'(tile_sample[pass][n][23:12]));
        angle        = int'(phase[15:8]);
        rotated_i[n] = (sample_i * cosine_table[angle] + sample_q * sine_table[angle]) >>> 11;
        rotated_q[n] = (sample_q * cosine_table[angle] - sample_i * sine_table[angle]) >>> 11;
        phase        = phase + frequency;
      end
      for (int d = 0; d < LANES; d++) begin
        sum_i = 0;
        sum_q = 0;
        for (int n = 0; n < SAMPLES; n++) begin
          index = n - tile_tau0[pass] - d * step;
          if (index >= 0 && index < SAMPLES) begin
            chip_i = 2 * int'(tile_chip[pass][index][1:0]) - 3;
            chip_q = 2 * int'(tile_chip[pass][index][3:2]) - 3;
            sum_i  = sum_i + rotated_i[n] * chip_i + rotated_q[n] * chip_q;
            sum_q  = sum_q + rotated_q[n] * chip_i - rotated_i[n] * chip_q;
          end
        end
        result = k * LANES + d;
        square = longint'(sum_i >>> 12) * longint'(sum_i >>> 12)
               + longint'(sum_q >>> 12) * longint'(sum_q >>> 12);
        tile_expected[pass][result] = 32'(square);
        if (tile_expected[pass][result] > tile_expected[pass][tile_best[pass]]) begin
          tile_best[pass] = result;
        end
      end
    end
  endtask

  // Full-scale random window and reference, with a stall before about
  // one sample in 64
  task automatic random_tile_pass(input int pass, input bit stalls);
    tile_f0[pass]   = 16'(tile_draw(65536));
    tile_fs[pass]   = 16'(tile_draw(65536));
    tile_code[pass] = 2'(tile_draw(4));
    tile_tau0[pass] = tile_draw(1500);
    for (int n = 0; n < SAMPLES; n++) begin
      tile_random          = next_random(tile_random);
      tile_sample[pass][n] = tile_random[23:0];
      tile_chip[pass][n]   = tile_random[27:24];
      tile_stall[pass][n]  = stalls && n > 0 && tile_draw(64) == 0;
    end
    model_tile_pass(pass);
  endtask

  // Every sample is 0 but one, (-1, 0) at a frequency of 0, against chips
  // of +1 - j. Each result then has AI = AQ = -1, one unit below the step
  // of the 12-bit truncation, so a lane sum that comes out even a unit or
  // two high changes its magnitude of 2. The equal magnitudes also make
  // the first result the peak.
  task automatic edge_tile_pass(input int pass);
    int single;
    tile_f0[pass]   = 16'd0;
    tile_fs[pass]   = 16'd0;
    tile_code[pass] = 2'(tile_draw(4));
    tile_tau0[pass] = tile_draw(1000);
    single          = tile_tau0[pass] + LONGEST_DELAY + 1 + tile_draw(SAMPLES - tile_tau0[pass] - LONGEST_DELAY - 1);
    for (int n = 0; n < SAMPLES; n++) begin
      tile_sample[pass][n] = (n == single) ? {12'd0, 12'hFFF} : 24'd0;
      tile_chip[pass][n]   = {2'd1, 2'd2};
      tile_stall[pass][n]  = 0;
    end
    model_tile_pass(pass);
  endtask

  // ===================================================================
  // Tile driver
  // ===================================================================

  int tile_clock;

  always @(posedge tile_clk) begin
    tile_clock <= tile_clock + 1;
  end

  // Data inputs carry noise while their strobe is low
  task automatic tile_edge();
    @(posedge tile_clk);
    #(period_ns / 4.0);
    tile_random         = next_random(tile_random);
    tile_bc_valid       = 1'b0;
    tile_bc_first       = 1'b0;
    tile_bc_last        = 1'b0;
    tile_bc_sample      = tile_random[23:0];
    tile_bc_chip        = tile_random[27:24];
    tile_bc_chip_valid  = tile_random[28];
    tile_bc_param_valid = 1'b0;
    tile_bc_param_sel   = tile_random[30:29];
    tile_bc_param_data  = tile_random[15:0];
    tile_bc_unload      = 1'b0;
  endtask

  task automatic tile_idle(input int cycles);
    repeat (cycles) begin
      tile_edge();
    end
  endtask

  task automatic tile_reset();
    tile_edge();
    tile_rst_n = 1'b0;
    tile_idle(TILE_RESET_CYCLES - 1);
    tile_edge();
    tile_rst_n = 1'b1;
  endtask

  function automatic logic [15:0] tile_parameter(input int pass, input int word);
    case (word)
      0:       return tile_f0[pass];
      1:       return tile_fs[pass];
      default: return {14'd0, tile_code[pass]};
    endcase
  endfunction

  // The three words in consecutive cycles, the first in the current one
  task automatic tile_parameters(input int pass);
    for (int word = 0; word < 3; word++) begin
      if (word > 0) begin
        tile_edge();
      end
      tile_bc_param_valid = 1'b1;
      tile_bc_param_sel   = 2'(word);
      tile_bc_param_data  = tile_parameter(pass, word);
    end
  endtask

  // One pass. The words of pass next go out from sample next_at, and
  // bc_unload for pass unload at sample unload_at. From sample cut_at the
  // tile is held in reset while the broadcast runs on to bc_last, and the
  // words of pass next follow the reset at once.
  task automatic tile_pass(input int pass, input int next, input int next_at,
                           input int unload, input int unload_at, input int cut_at);
    int sample;
    int stall_left;
    int reset_left;
    int word;
    int index;
    bit cut;
    sample     = 0;
    stall_left = 0;
    reset_left = 0;
    word       = 3;
    cut        = 0;
    while (sample < SAMPLES) begin
      tile_edge();

      if (sample == cut_at && !cut) begin
        cut        = 1;
        reset_left = TILE_RESET_CYCLES;
      end
      if (reset_left > 0) begin
        tile_rst_n = 1'b0;
        reset_left--;
      end else if (tile_rst_n == 1'b0) begin
        tile_rst_n = 1'b1;
        word       = 0;
      end

      if (sample == next_at && !cut) begin
        word = 0;
      end
      if (word < 3 && next >= 0 && tile_rst_n) begin
        tile_bc_param_valid = 1'b1;
        tile_bc_param_sel   = 2'(word);
        tile_bc_param_data  = tile_parameter(next, word);
        word++;
      end

      if (sample == unload_at && unload >= 0) begin
        tile_bc_unload = 1'b1;
        unload_due     = 1;
        unload_pass    = unload;
        unload_first   = tile_clock + 2 * LANES * int'(tile_number) + 3;
        unload_at      = -1;
      end

      if (stall_left > 0) begin
        stall_left--;
      end else begin
        index              = sample - tile_tau0[pass];
        tile_bc_valid      = 1'b1;
        tile_bc_first      = sample == 0;
        tile_bc_last       = sample == SAMPLES - 1;
        tile_bc_sample     = tile_sample[pass][sample];
        tile_bc_chip       = (index >= 0) ? tile_chip[pass][index] : 4'h0;
        tile_bc_chip_valid = index >= 0;
        if (sample == SAMPLES - 1 && !cut) begin
          peak_due      = 1;
          peak_pass     = pass;
          peak_earliest = tile_clock + 2;
          peak_latest   = tile_clock + 1 + PEAK_WAIT_CYCLES;
        end
        sample++;
        if (sample < SAMPLES && tile_stall[pass][sample]) begin
          stall_left = 1 + tile_draw(3);
        end
      end
    end
  endtask

  // Unload once the peak is in, and wait for every result
  task automatic tile_unload(input int pass);
    while (peak_due) begin
      tile_edge();
    end
    tile_edge();
    tile_bc_unload = 1'b1;
    unload_due     = 1;
    unload_pass    = pass;
    unload_first   = tile_clock + 2 * LANES * int'(tile_number) + 3;
    while (unload_due) begin
      tile_edge();
    end
  endtask

  // ===================================================================
  // Tile checks
  // ===================================================================

  // Outputs are 0 while not valid. A peak comes once for each pass that
  // began with bc_first and ended with bc_last, within 16 cycles of
  // bc_last leaving the input register, and results come only in their
  // turn, U + 2 x LANES x tile_id + i + 2.
  always @(negedge tile_clk) begin
    int result;
    if (tile_watch) begin
      if ($isunknown({tile_peak_valid, tile_res_valid})) begin
        fail($sformatf("tile rt_peak_valid %b or rt_res_valid %b unknown", tile_peak_valid, tile_res_valid));
      end
      if (tile_peak_valid !== 1'b1 && {tile_peak_hyp, tile_peak_mag} !== 40'd0) begin
        fail($sformatf("tile rt_peak_hyp %h rt_peak_mag %h while rt_peak_valid is low", tile_peak_hyp, tile_peak_mag));
      end
      if (tile_res_valid !== 1'b1 && {tile_res_hyp, tile_res_mag} !== 40'd0) begin
        fail($sformatf("tile rt_res_hyp %h rt_res_mag %h while rt_res_valid is low", tile_res_hyp, tile_res_mag));
      end

      // Peak
      if (tile_peak_valid === 1'b1) begin
        if (!peak_due || tile_clock < peak_earliest) begin
          fail("tile rt_peak_valid with no pass ended");
        end else begin
          if (tile_peak_mag !== tile_expected[peak_pass][tile_best[peak_pass]] ||
              tile_peak_hyp !== tile_hyp(tile_best[peak_pass])) begin
            fail($sformatf("tile peak of pass %0d: expected hyp %h mag %0d, seen hyp %h mag %0d", peak_pass,
                           tile_hyp(tile_best[peak_pass]), tile_expected[peak_pass][tile_best[peak_pass]],
                           tile_peak_hyp, tile_peak_mag));
          end
          peak_due = 0;
          tile_peaks++;
        end
      end else if (peak_due && tile_clock > peak_latest) begin
        fail($sformatf("tile peak of pass %0d not out %0d cycles after bc_last", peak_pass, PEAK_WAIT_CYCLES));
        peak_due = 0;
      end

      // Results
      result = tile_clock - unload_first;
      if (unload_due && result >= 0 && result < RESULTS) begin
        if (tile_res_valid !== 1'b1 || tile_res_hyp !== tile_hyp(result) ||
            tile_res_mag !== tile_expected[unload_pass][result]) begin
          fail($sformatf("tile result %0d of pass %0d: expected hyp %h mag %0d, seen valid %b hyp %h mag %0d",
                         result, unload_pass, tile_hyp(result), tile_expected[unload_pass][result],
                         tile_res_valid, tile_res_hyp, tile_res_mag));
        end
        tile_results++;
        if (result == RESULTS - 1) begin
          unload_due = 0;
        end
      end else if (tile_res_valid === 1'b1) begin
        fail($sformatf("tile result word hyp %h out of its turn", tile_res_hyp));
      end
    end
  end

  // ===================================================================
  // Tests
  // ===================================================================

  task automatic test_estimate();
    int estimate;
    load_case("estimate", 1, estimate);
    expect_case(estimate, 0);
    send(estimate);
    wait_results(60000);
  endtask

  task automatic test_sustained();
    int  reference;
    int  window [0:2];
    real window_ns;
    real origin_ns;
    bit  aborted;
    load_case("sustained_ref", 0, reference);
    for (int index = 0; index < 3; index++) begin
      load_case($sformatf("sustained_%0d", index), 1, window[index]);
    end
    send(reference);

    // Payload of each window takes one window time
    window_ns = WINDOW_PERIOD_CLK * period_ns;
    origin_ns = $realtime + 4.0 * window_ns / PAYLOAD_WORDS;
    for (int index = 0; index < 3; index++) begin
      expect_case(window[index], 0);
    end
    for (int index = 0; index < 3; index++) begin
      send_case(window[index], 0, origin_ns + index * window_ns, aborted);
    end
    wait_results(2 * WINDOW_PERIOD_CLK);
    note($sformatf("largest lag of a paced sample word %.1f ns, at word %0d of its window",
                   pace_lag_max_ns, pace_lag_word));
    if (pace_lag_max_ns > PACE_LAG_ACLK * ACLK_NS) begin
      fail($sformatf("paced ingress held back %.1f ns at window word %0d, so windows cannot land at the sample rate",
                     pace_lag_max_ns, pace_lag_word));
    end
  endtask

  // Passes at the tile's own ports: A with stalls and the words of B
  // under it, B straight after A with A unloaded under it, C cut by a
  // reset, and D straight after the bc_last of C
  task automatic test_tile();
    random_tile_pass(0, 1);
    edge_tile_pass(1);
    random_tile_pass(2, 0);
    random_tile_pass(3, 1);

    // Reset from the start state, then again with every clock gate closed
    @(negedge clk);
    tile_clock_on = 1;
    tile_reset();
    tile_watch = 1;
    tile_idle(32);
    tile_reset();
    tile_parameters(0);

    tile_pass(0, 1, 1 + tile_draw(SAMPLES - 8), -1, -1, -1);
    tile_pass(1, -1, -1, 0, PEAK_WAIT_CYCLES + 8 + tile_draw(1000), -1);
    tile_unload(1);
    tile_pass(2, 3, -1, -1, -1, 100 + tile_draw(1500));
    tile_pass(3, -1, -1, -1, -1, -1);
    tile_unload(3);
    tile_idle(32);

    if (tile_peaks != 3 || tile_results != 3 * RESULTS) begin
      fail($sformatf("tile gave %0d peaks and %0d results, expected 3 and %0d", tile_peaks, tile_results,
                     3 * RESULTS));
    end
    note($sformatf("tile %0d at its ports: %0d peaks and %0d results checked", tile_number, tile_peaks,
                   tile_results));
    tile_done = 1;
  endtask

  task automatic test_corners();
    int         reference;
    int         window;
    int         short_results;
    int         corners;
    int         directed;
    int         other;
    logic [1:0] user;
    load_case("short_ref", 0, reference);
    load_case("short_win", 0, window);
    load_results("short", short_results);
    load_case("corners", 1, corners);
    load_case("directed", 1, directed);

    // Tile ports driven directly, beside the top's traffic
    fork
      test_tile();
    join_none

    // Reference write to another user while the job runs
    user = in_store[case_in_base[window]][27:26];
    make_reference(user + 2'd1, other);
    expect_case(short_results, 0);
    send(reference);
    send(window);
    send(other);
    wait_results(20000);

    expect_case(corners, 0);
    send(corners);
    wait_results(40000 + 4 * case_in_count[corners] * 9);

    // Drops up to saturation, then a job on the reference left by corners
    expect_case(directed, 0);
    send(directed);
    wait_results(40000);
    wait (tile_done);
  endtask

  task automatic test_backpressure();
    int estimate;
    bit aborted;
    load_case("estimate", 1, estimate);
    gap_percent     = 20;
    stall_percent   = 10;
    stall_longest   = 24;
    last_word_stall = 1;
    for (int job = 0; job < 3; job++) begin
      expect_case(estimate, 0);
    end

    // The third window's header finds both capture buffers busy
    fork
      begin
        send(estimate);
        send_case(estimate, 1, -1.0, aborted);
        send_case(estimate, 1, -1.0, aborted);
      end
      begin
        wait (m_axis_tvalid === 1'b1);
        note("first estimate held on m_axis for 6000 cycles");
        result_hold = 1;
        repeat (6000) @(posedge clk);
        result_hold = 0;
      end
    join
    wait_results(60000);
    note($sformatf("longest wait of an offered ingress word %0d s_axis_aclk cycles", ready_wait_max));
  endtask

  // Sweep the assertion point over successive clk and s_axis_aclk phases
  // of one word's crossing, starting at the edge that accepted it. Twelve
  // steps of 1.13 clk periods cover one s_axis_aclk period and the three
  // clk cycles that the word takes to reach the decoder.
  function automatic real sweep_offset(input int step);
    return 0.013 + step * 1.13 * period_ns;
  endfunction

  task automatic wait_word(input int start_total, input int words);
    wait (tx_total >= start_total + words);
  endtask

  // Cut a packet with the chosen resets at one of its words. The source
  // goes on with the packet through rst_n alone and ends it at an
  // ingress reset, so a word is on offer as the reset ends.
  task automatic reset_in_packet(input int cut_slot, input int words, input real offset_ns,
                                 input bit core, input bit ingress);
    int start_total;
    start_total = tx_total;
    fork
      send(cut_slot);
      begin
        wait_word(start_total, words);
        #(offset_ns);
        pulse_reset(core, ingress);
      end
    join
  endtask

  // After each sweep point the decoder must take the next packet, a
  // rewrite of one reference word. Every rewrite shows in the results of
  // the last job, which is checked against the model at the end.
  task automatic reset_sweep(input int cut_slot, input bit core, input bit ingress,
                             input int patch_slot, inout int patches_sent);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      note($sformatf("sweep step %0d", step));
      reset_in_packet(cut_slot, 10 + step, sweep_offset(step), core, ingress);
      send_packet(patch_slot, patches_sent);
      patches_sent++;
    end
  endtask

  task automatic finish_patches(input int patch_slot, inout int patches_sent);
    while (patches_sent < packet_count(patch_slot)) begin
      send_packet(patch_slot, patches_sent);
      patches_sent++;
    end
  endtask

  task automatic test_reset_core();
    int reference;
    int window;
    int short_results;
    int patch;
    int cut;
    int final_window;
    int patches_sent;
    load_case("short_ref", 0, reference);
    load_case("short_win", 0, window);
    load_results("short", short_results);
    load_case("reset_patch", 0, patch);
    load_case("reset_cut", 0, cut);
    load_case("reset_win", 1, final_window);
    patches_sent = 0;
    send(reference);

    // Sample words after the cut must not reach the reference, which
    // must also survive the reset
    note("rst_n at word 700 of a window");
    reset_in_packet(window, 700, draw(8138) / 1000.0, 1, 0);

    note("rst_n with the last estimate word held on m_axis and a packet open");
    expect_case(short_results, 1);
    hold_after_words = 4;
    send(window);
    wait (result_hold);
    repeat (40) @(posedge clk);
    reset_in_packet(cut, 30, draw(8138) / 1000.0, 1, 0);
    send_packet(patch, patches_sent);
    patches_sent++;

    reset_sweep(cut, 1, 0, patch, patches_sent);
    finish_patches(patch, patches_sent);
    expect_case(final_window, 1);
    send(final_window);
    wait_results(20000);
  endtask

  task automatic test_reset_ingress();
    int reference;
    int window;
    int short_results;
    int patch;
    int final_window;
    int patches_sent;
    int cut_count;
    load_case("short_ref", 0, reference);
    load_case("short_win", 0, window);
    load_results("short", short_results);
    load_case("reset_patch", 0, patch);
    load_case("reset_win", 1, final_window);
    patches_sent = 0;

    // The job running at the reset continues, and its result waits on
    // m_axis meanwhile; it may count the aborted window as dropped
    note("s_axis_aresetn at word 120 of a window while a job runs");
    result_hold = 1;
    expect_case(short_results, 1);
    send(reference);
    send(window);
    reset_in_packet(window, 120, draw(8138) / 1000.0, 0, 1);
    send_packet(patch, patches_sent);
    patches_sent++;
    wait_results(20000);

    // Every window cut by the reset counts as dropped, and the clk domain
    // carries its count on to the last estimate
    reset_sweep(window, 0, 1, patch, patches_sent);
    finish_patches(patch, patches_sent);
    cut_count = SWEEP_STEPS + 1 - int'(last_dropped);
    expect_case_dropped(final_window, cut_count, cut_count);
    send(final_window);
    wait_results(20000);
  endtask

  task automatic test_reset_both();
    int reference;
    int window;
    int short_results;
    int patch;
    int final_window;
    int patches_sent;
    load_case("short_ref", 0, reference);
    load_case("short_win", 0, window);
    load_results("short", short_results);
    load_case("reset_patch", 0, patch);
    load_case("reset_win", 1, final_window);
    patches_sent = 0;
    send(reference);

    note("both resets at word 700 of a window");
    reset_in_packet(window, 700, draw(8138) / 1000.0, 1, 1);
    expect_case(short_results, 1);
    send(window);
    wait_results(20000);

    reset_sweep(window, 1, 1, patch, patches_sent);
    finish_patches(patch, patches_sent);
    expect_case(final_window, 1);
    send(final_window);
    wait_results(20000);
  endtask

  task automatic test_mbist();
    int reference;
    int window;
    int short_results;
    load_case("short_ref", 0, reference);
    load_case("short_win", 0, window);
    load_results("short", short_results);
    mbist_en = 1'b1;
    run_bist(5'b00000);
    leave_bist();

    // References are loaded again after BIST
    expect_case(short_results, 0);
    send(reference);
    send(window);
    wait_results(20000);
  endtask

  task automatic test_mbist_fault();
    string      memory;
    logic [4:0] expected_fail;
    expected_fail = 5'b0;
    if (!$value$plusargs("sram_fault=%s", memory)) begin
      fail("mbist_fault needs +sram_fault=INSTANCE");
      return;
    end
    case (memory)
      "u_capture_0": expected_fail = 5'b00001;
      "u_capture_1": expected_fail = 5'b00010;
      "u_reference": expected_fail = 5'b00100;
      "u_surface_0": expected_fail = 5'b01000;
      "u_surface_1": expected_fail = 5'b10000;
      default: begin
        fail({"no memory named ", memory});
        return;
      end
    endcase
    mbist_en = 1'b1;
    run_bist(expected_fail);
    leave_bist();
  endtask

  task automatic test_mbist_traffic();
    int reference;
    int window;
    int short_results;
    int start_total;
    load_case("short_ref", 0, reference);
    load_case("short_win", 0, window);
    load_results("short", short_results);
    send(reference);
    send(window);

    // BIST entered in mid-packet while the first job runs
    start_total = tx_total;
    fork
      send(window);
      begin
        wait_word(start_total, 120);
        #(draw(8138) / 1000.0);
        mbist_en = 1'b1;
        run_bist(5'b00000);
        leave_bist();
      end
    join
    expect_case(short_results, 1);
    send(reference);
    send(window);
    wait_results(20000);
  endtask

  task automatic test_workload();
    int  workload;
    bit  aborted;
    real virus_start_ns;
    real virus_end_ns;
    load_case("workload", 1, workload);
    expect_case(workload, 0);

    // The next window keeps streaming while the passes run
    fork
      begin
        send(workload);
        while (has_window(workload)) begin
          send_case(workload, 1, -1.0, aborted);
        end
      end
    join_none
    wait_results(WORKLOAD_LIMIT + 5000);

    // The design's timestamp leaves reset two edges after the first edge
    // that samples rst_n high (its two-stage synchronizer), so its zero
    // is one period after zero_edge_ns, the first edge counted by bench_ts
    if (estimates_seen > 0) begin
      virus_start_ns = zero_edge_ns + (real'(last_start_ts) + 1.0) * period_ns;
      virus_end_ns   = zero_edge_ns + (real'(last_end_ts) + 1.0) * period_ns;
      $display("FIGURE virus_start_ns %.3f", virus_start_ns);
      $display("FIGURE virus_end_ns %.3f", virus_end_ns);
    end
  endtask

  // ===================================================================
  // Main sequence
  // ===================================================================

  // Clocks, s_axis_aclk on a phase that does not line up with clk
  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(aclk_phase_ns);
    forever #(ACLK_NS / 2.0) s_axis_aclk = ~s_axis_aclk;
  end

  initial begin
    wait (watchdog_on);
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  initial begin
    string period_text;
    int    tail;
    $timeformat(-9, 3, " ns", 0);

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "estimate";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    period_ns = 0.9434;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    seed = 32'h2545_F491;
    for (int index = 0; index < test_name.len(); index++) begin
      seed = seed * 31 + 32'(test_name[index]);
    end
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) begin
      seed = 1;
    end
    main_random    = seed;
    ingress_random = next_random(seed ^ 32'h5A5A_0F0F);
    result_random  = next_random(seed ^ 32'hC3C3_3C3C);
    aclk_phase_ns  = 0.0173 + draw(8000) / 1000.0;
    $display("test %s, seed %0d, clk %.4f ns, s_axis_aclk phase %.3f ns",
             test_name, seed, period_ns, aclk_phase_ns);

    // Bench state
    fail_count           = 0;
    estimates_seen       = 0;
    pass_cycles_max      = 0;
    turnaround_max       = 0;
    window_cycles_max    = 0;
    run_cycles           = 0;
    run_started          = 0;
    zero_edge_ns         = 0.0;
    last_start_ts        = 0;
    last_end_ts          = 0;
    in_used              = 0;
    out_used             = 0;
    cases_loaded         = 0;
    bench_ts             = 0;
    gap_percent          = 0;
    source_reset         = 0;
    tx_total             = 0;
    tx_packet_words      = 0;
    packet_open          = 0;
    packet_cut           = 0;
    packet_type          = 4'h0;
    pace_lag_max_ns      = 0.0;
    pace_lag_word        = 0;
    ready_wait_max       = 0;
    reset_acted          = 0;
    ingress_reset_seen   = 0;
    ingress_reset_edges  = 0;
    ready_fault_shown    = 0;
    block_edges          = 0;
    block_words          = 0;
    recovering           = 0;
    recover_edges        = 0;
    stall_percent        = 0;
    stall_longest        = 1;
    stall_left           = 0;
    result_hold          = 0;
    hold_after_words     = 0;
    last_word_stall      = 0;
    last_word_stalled    = 0;
    result_blocked_edges = 0;
    function_edges       = 0;
    stall_cycles         = 0;
    held                 = 0;
    held_word            = '0;
    rx_index             = 0;
    rx_length            = 0;
    rx_type              = 8'h00;
    expected_index       = 0;
    job_seq              = 0;
    dump_seq             = 8'h00;
    last_dropped         = 8'h00;
    end_known            = 0;
    previous_end_ts      = 0;
    tile_random          = next_random(seed ^ 32'h3C5A_96E1);
    tile_number          = 3'(tile_draw(8));
    tile_clock_on        = 0;
    tile_watch           = 0;
    tile_done            = 0;
    tile_clock           = 0;
    peak_due             = 0;
    peak_pass            = 0;
    peak_earliest        = 0;
    peak_latest          = 0;
    tile_peaks           = 0;
    unload_due           = 0;
    unload_pass          = 0;
    unload_first         = 0;
    tile_results         = 0;
    make_tables();

    // Ports
    clk            = 1'b0;
    s_axis_aclk    = 1'b0;
    rst_n          = 1'b0;
    s_axis_aresetn = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = 32'h0;
    s_axis_tlast   = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    mbist_en       = 1'b0;
    mbist_start    = 1'b0;
    m_axis_tready  = 1'b1;

    tile_rst_n          = 1'b0;
    tile_bc_valid       = 1'b0;
    tile_bc_first       = 1'b0;
    tile_bc_last        = 1'b0;
    tile_bc_sample      = 24'h0;
    tile_bc_chip        = 4'h0;
    tile_bc_chip_valid  = 1'b0;
    tile_bc_param_valid = 1'b0;
    tile_bc_param_sel   = 2'd0;
    tile_bc_param_data  = 16'h0;
    tile_bc_unload      = 1'b0;

    clocks_on = 1;

    // Watchdog
    case (test_name)
      "estimate":      watchdog_cycles = 80000;
      "sustained":     watchdog_cycles = 200000;
      "corners":       watchdog_cycles = 400000;
      "backpressure":  watchdog_cycles = 150000;
      "workload":      watchdog_cycles = WORKLOAD_LIMIT + 10000;
      "reset_core":    watchdog_cycles = 150000;
      "reset_ingress": watchdog_cycles = 150000;
      "reset_both":    watchdog_cycles = 150000;
      default:         watchdog_cycles = 400000;
    endcase
    watchdog_on = 1;

    // Both resets together from power-up, at their minimum length
    pulse_reset(1, 1);

    case (test_name)
      "estimate":      test_estimate();
      "sustained":     test_sustained();
      "corners":       test_corners();
      "backpressure":  test_backpressure();
      "reset_core":    test_reset_core();
      "reset_ingress": test_reset_ingress();
      "reset_both":    test_reset_both();
      "mbist":         test_mbist();
      "mbist_fault":   test_mbist_fault();
      "mbist_traffic": test_mbist_traffic();
      "workload":      test_workload();
      default:         fail({"unknown test ", test_name});
    endcase

    // Nothing more may leave after the last expected word
    tail = 32;
    repeat (tail) @(posedge clk);
    if (test_name == "workload" && run_cycles >= WORKLOAD_LIMIT) begin
      fail($sformatf("workload ran %0d cycles, limit %0d", run_cycles, WORKLOAD_LIMIT));
    end
    finish_run();
  end

endmodule
